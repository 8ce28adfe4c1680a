-- Queue manager pipeline

const
  QUEUES: 2;
  CELLS: 4;
  GROUP_CELLS: 2;
  LINKS: 4;
  PORTS: 1;

  -- Arrival choices, (QUEUES + 1) ^ PORTS
  ARRIVALS: 3;

  -- Let pops of queues outside the model take the links that the modeled
  -- queues leave idle. They read a bank group and queue prefetches on the
  -- register files like any pop, but hold no modeled cell.
  OTHER_QUEUES: true;

  -- Set to 1 to link a written cell into its queue one cycle after the write,
  -- and to return a read cell to its free list one cycle after the read.
  LINK_DELAY: 1;
  RELEASE_DELAY: 1;

  -- Select a reading of the plan. 0 is the rule as decided. SECOND_RULE 1 loads
  -- the second pointer only from prefetches, which every pop starts.
  -- PREFETCH_START 1 issues a prefetch one cycle after its pop at the earliest.
  SECOND_RULE: 0;
  PREFETCH_START: 0;

  -- Select a deliberate fault that one check must catch (0 for none).
  -- 1 releases a cell at its pop, 2 writes cell data into the other bank group,
  -- 3 links a cell appended to a one-cell queue in front of the head,
  -- 4 writes only in a cycle with a read, 5 ignores the read when the write
  -- picks its bank group.
  MUTANT: 0;

type
  queue_t: 0..QUEUES-1;
  queue_entry_t: 0..QUEUES;
  cell_t: 0..CELLS-1;
  group_t: 0..1;
  link_t: 0..LINKS-1;
  link_choice_t: 0..LINKS;
  count_t: 0..CELLS;
  phase_t: 0..LINKS-1;
  port_t: 0..PORTS-1;
  prefetch_t: enum { IDLE, WAITING, ISSUED };
  link_kind_t: enum { EMPTY, OWN, OTHER };

  fifo_t: record
    entry: array [0..GROUP_CELLS-1] of cell_t;
    length: 0..GROUP_CELLS;
  end;

  read_queue_t: record
    entry: array [link_t] of queue_entry_t;
    length: 0..LINKS;
  end;

  link_read_t: record
    kind: link_kind_t;
    cell: cell_t;
    queue: queue_t;
  end;

  tag_t: record
    cell: cell_t;
    queue: queue_t;
    rank: 0..CELLS-1;
  end;

var
  -- cycle within the cell time, counted from the grant register's edge
  phase: phase_t;

  -- queue table
  head: array [queue_t] of cell_t;
  second: array [queue_t] of cell_t;
  tail: array [queue_t] of cell_t;
  count: array [queue_t] of count_t;
  prefetch: array [queue_t] of prefetch_t;

  -- next-pointer register files, one read port each
  next: array [cell_t] of cell_t;
  read_queue: array [group_t] of read_queue_t;
  read_data: array [group_t] of cell_t;

  -- free lists, cell buffer and link read registers
  free_list: array [group_t] of fifo_t;
  buffer: array [cell_t] of tag_t;
  link_read: array [link_t] of link_read_t;
  linking: link_read_t;
  releasing: cell_t;

  -- requests and grants
  snapshot: array [queue_t] of boolean;
  grant: array [queue_t] of link_choice_t;

  -- set once the queues outside the model have drained
  quiet: boolean;

  -- completed ingress cells waiting for a write slot
  ingress: array [port_t] of queue_entry_t;
  turn: port_t;

function group_of(c: cell_t): group_t;
begin
  return c / GROUP_CELLS;
end;

function read_link(): link_t;
begin
  return (phase + LINKS - 1) % LINKS;
end;

function other_link(l: link_t): boolean;
begin
  if phase = 1 then
    return OTHER_QUEUES & !quiet & grant[0] != l & grant[1] != l;
  end;
  return link_read[l].kind = OTHER;
end;

function queued_cells(q: queue_t): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if !isundefined(buffer[c].queue) then
      if buffer[c].queue = q then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure push(var f: fifo_t; c: cell_t);
begin
  assert f.length < GROUP_CELLS "free list overflow";
  f.entry[f.length] := c;
  f.length := f.length + 1;
end;

procedure pop(var f: fifo_t);
begin
  for i: 0..GROUP_CELLS-2 do
    if i + 1 < f.length then
      f.entry[i] := f.entry[i + 1];
    end;
  end;
  f.length := f.length - 1;
  undefine f.entry[f.length];
end;

procedure append(var r: read_queue_t; e: queue_entry_t);
begin
  r.entry[r.length] := e;
  r.length := r.length + 1;
end;

procedure issue_prefetches(np_write: boolean; np_address: cell_t);
var
  e: queue_entry_t;
  a: cell_t;
begin
  for g: group_t do
    undefine read_data[g];
    if read_queue[g].length > 0 then
      e := read_queue[g].entry[0];
      for i: 0..LINKS-2 do
        if i + 1 < read_queue[g].length then
          read_queue[g].entry[i] := read_queue[g].entry[i + 1];
        end;
      end;
      read_queue[g].length := read_queue[g].length - 1;
      undefine read_queue[g].entry[read_queue[g].length];

      -- Read next[head]. A write of the same word at this edge would already
      -- be in next[] as through a bypass, but the rules never need one.
      if e != QUEUES then
        a := head[e];
        assert group_of(a) = g "prefetch on the wrong register file";
        assert SECOND_RULE = 1 | !np_write | np_address != a "prefetch needs the next-pointer bypass";
        if !isundefined(next[a]) then
          read_data[g] := next[a];
        end;
        prefetch[e] := ISSUED;
      end;
    end;
  end;
end;

procedure trim_read_queues();
begin
  -- Drop trailing prefetches of other queues, which delay no modeled one
  for g: group_t do
    for i: 0..LINKS-1 do
      if read_queue[g].length > 0 then
        if read_queue[g].entry[read_queue[g].length - 1] = QUEUES then
          read_queue[g].length := read_queue[g].length - 1;
          undefine read_queue[g].entry[read_queue[g].length];
        end;
      end;
    end;
  end;
end;

procedure clock(arrival: 0..ARRIVALS-1;
                choice0: link_choice_t; choice1: link_choice_t;
                other_read: 0..2; other_prefetch: 0..26);
var
  popped: array [queue_t] of boolean;
  popped_cell: array [queue_t] of cell_t;
  successor: array [queue_t] of cell_t;
  start: array [queue_t] of boolean;
  other: array [link_t] of boolean;
  l: link_t;
  c: cell_t;
  q: queue_t;
  read_group: 0..2;
  release: boolean;
  released: cell_t;
  write: boolean;
  writer: port_t;
  write_group: group_t;
  new_cell: cell_t;
  write_queue: queue_t;
  enqueue: boolean;
  linked: boolean;
  linked_cell: cell_t;
  linked_queue: queue_t;
  req_valid: array [queue_t] of boolean;
  req_multi: array [queue_t] of boolean;
  n: count_t;
  np_write: boolean;
  np_address: cell_t;
  rest: 0..26;
  digit: 0..2;
begin
  -- Take the cell written one cycle ago
  linked := false;
  if LINK_DELAY = 1 & linking.kind = OWN then
    linked := true;
    linked_cell := linking.cell;
    linked_queue := linking.queue;
    linking.kind := EMPTY;
    undefine linking.cell;
    undefine linking.queue;
  end;

  -- Register the requests from the counts before this edge. Only the
  -- snapshot reads them, so they are not kept between cell-time edges.
  for p: queue_t do
    req_valid[p] := count[p] >= 1;
    req_multi[p] := count[p] >= 2;
  end;

  -- Pop the granted queues (T0+2)
  for p: queue_t do
    popped[p] := false;
    undefine popped_cell[p];
    start[p] := false;
    undefine successor[p];
  end;
  for k: link_t do
    other[k] := false;
  end;
  if phase = 1 then
    for k: link_t do
      assert link_read[k].kind = EMPTY "link read register still busy at the pop";
      other[k] := other_link(k);
      if other[k] then
        link_read[k].kind := OTHER;
      end;
    end;
    for p: queue_t do
      if grant[p] != LINKS then
        assert count[p] >= 1 "grant to an empty queue";
        assert prefetch[p] != WAITING "pop before its prefetch was issued";
        cover "pop takes the head from the register file output" prefetch[p] = ISSUED;
        popped[p] := true;
        link_read[grant[p]].kind := OWN;
        link_read[grant[p]].cell := head[p];
        link_read[grant[p]].queue := p;
        if count[p] >= 2 then
          if prefetch[p] = ISSUED then
            assert !isundefined(read_data[group_of(head[p])]) "pop finds no second pointer";
            successor[p] := read_data[group_of(head[p])];
          else
            assert !isundefined(second[p]) "pop finds no second pointer";
            successor[p] := second[p];
          end;
        end;
        popped_cell[p] := head[p];
      end;
    end;
  end;

  -- Issue the read of one link (link l at T0+2+l)
  l := read_link();
  read_group := 2;
  release := false;
  if link_read[l].kind = OWN then
    c := link_read[l].cell;
    q := link_read[l].queue;
    assert !isundefined(buffer[c].queue) "read returns a free cell";
    assert buffer[c].cell = c & buffer[c].queue = q "read returns another cell";
    assert buffer[c].rank = 0 "cell leaves its queue out of arrival order";
    undefine buffer[c];
    for d: cell_t do
      if !isundefined(buffer[d].queue) then
        if buffer[d].queue = q then
          buffer[d].rank := buffer[d].rank - 1;
        end;
      end;
    end;
    read_group := group_of(c);
    release := MUTANT != 1;
    released := c;
  elsif link_read[l].kind = OTHER then
    if other_read = 0 then
      read_group := 2;
    else
      read_group := other_read - 1;
    end;
  end;
  link_read[l].kind := EMPTY;
  undefine link_read[l].cell;
  undefine link_read[l].queue;

  -- Pick the ingress port and the bank group of the write
  write := false;
  for i: port_t do
    if !write & ingress[(turn + i) % PORTS] != QUEUES then
      writer := (turn + i) % PORTS;
      write := true;
    end;
  end;
  if write then
    if read_group != 2 & MUTANT != 5 then
      write_group := 1 - read_group;
    elsif free_list[0].length >= free_list[1].length then
      write_group := 0;
    else
      write_group := 1;
    end;
    cover "write waits for the group that the read leaves" free_list[write_group].length = 0 & free_list[1 - write_group].length > 0;
    if free_list[write_group].length = 0 | (MUTANT = 4 & read_group = 2) then
      write := false;
    end;
  end;

  -- Write the cell, taking the oldest free cell of the group. A cell pushed
  -- at an edge can be taken from the next edge on.
  if write then
    assert read_group != write_group "read and write in one bank group";
    new_cell := free_list[write_group].entry[0];
    pop(free_list[write_group]);
    write_queue := ingress[writer];
    ingress[writer] := QUEUES;
    turn := (writer + 1) % PORTS;
    if MUTANT = 2 then
      c := (new_cell + GROUP_CELLS) % CELLS;
    else
      c := new_cell;
    end;
    buffer[c].rank := queued_cells(write_queue);
    buffer[c].queue := write_queue;
    buffer[c].cell := new_cell;
    if LINK_DELAY = 1 then
      linking.kind := OWN;
      linking.cell := new_cell;
      linking.queue := write_queue;
    else
      linked := true;
      linked_cell := new_cell;
      linked_queue := write_queue;
    end;
  end;

  -- Update head, tail, count and second pointer of each queue
  np_write := false;
  for p: queue_t do
    enqueue := linked & linked_queue = p;
    n := count[p];
    cover "pop and enqueue of one queue in one cycle" popped[p] & enqueue;
    if popped[p] then
      n := n - 1;
      if n >= 1 then
        head[p] := successor[p];
      else
        undefine head[p];
      end;
    end;

    -- Prefetch only when the new head already has a successor. A cell
    -- appended behind a lone head loads the second pointer directly.
    if popped[p] then
      undefine second[p];
      prefetch[p] := IDLE;
      if SECOND_RULE = 1 then
        if n >= 1 | enqueue then
          start[p] := true;
          prefetch[p] := WAITING;
        end;
      elsif n >= 2 then
        start[p] := true;
        prefetch[p] := WAITING;
      elsif n = 1 & enqueue then
        second[p] := linked_cell;
      end;
    else
      if prefetch[p] = ISSUED then
        if isundefined(read_data[group_of(head[p])]) then
          undefine second[p];
        else
          second[p] := read_data[group_of(head[p])];
        end;
        prefetch[p] := IDLE;
      end;
      if SECOND_RULE = 0 & n = 1 & enqueue & MUTANT != 3 then
        second[p] := linked_cell;
      end;
    end;

    -- Link the written cell behind the tail
    if enqueue then
      if n = 0 then
        head[p] := linked_cell;
        tail[p] := linked_cell;
      elsif MUTANT = 3 & n = 1 & !popped[p] then
        next[linked_cell] := head[p];
        second[p] := head[p];
        head[p] := linked_cell;
      else
        next[tail[p]] := linked_cell;
        np_write := true;
        np_address := tail[p];
        tail[p] := linked_cell;
      end;
      n := n + 1;
    end;
    if n = 0 then
      undefine tail[p];
    end;
    count[p] := n;
  end;

  -- Queue the prefetches in link order and issue one per register file.
  -- The first read goes out at the pop edge itself, addressed from the
  -- second pointer or the register file output, so that a fourth prefetch
  -- on one file lands at T0+6 in time for the next pop.
  if PREFETCH_START = 1 then
    issue_prefetches(np_write, np_address);
  end;
  if phase = 1 then
    rest := other_prefetch;
    for k: link_t do
      digit := rest % 3;
      rest := rest / 3;
      for p: queue_t do
        if start[p] & grant[p] = k then
          if isundefined(head[p]) then
            prefetch[p] := IDLE;
          else
            append(read_queue[group_of(head[p])], p);
          end;
        end;
      end;
      if other[k] & digit != 0 then
        append(read_queue[digit - 1], QUEUES);
      end;
    end;
  end;
  if PREFETCH_START = 0 then
    issue_prefetches(np_write, np_address);
  end;
  trim_read_queues();

  -- Return the read cell to its free list
  if MUTANT = 1 then
    for p: queue_t do
      if popped[p] then
        push(free_list[group_of(popped_cell[p])], popped_cell[p]);
      end;
    end;
  elsif RELEASE_DELAY = 1 then
    if !isundefined(releasing) then
      push(free_list[group_of(releasing)], releasing);
      undefine next[releasing];
      undefine releasing;
    end;
    if release then
      releasing := released;
    end;
  elsif release then
    push(free_list[group_of(released)], released);
    undefine next[released];
  end;

  -- Load the grant word at the end of round 3 (T0) and take the snapshot
  -- from the values after this edge, with the word just loaded as
  -- granted_last
  if phase = LINKS - 1 then
    grant[0] := choice0;
    grant[1] := choice1;
    for p: queue_t do
      snapshot[p] := req_valid[p] & (req_multi[p] | grant[p] = LINKS);
    end;
  elsif phase = 1 then
    for p: queue_t do
      grant[p] := LINKS;
    end;
  end;

  -- Accept completed cells at empty ports
  rest := arrival;
  for p: port_t do
    if rest % (QUEUES + 1) != QUEUES then
      ingress[p] := rest % (QUEUES + 1);
    end;
    rest := rest / (QUEUES + 1);
  end;

  phase := (phase + 1) % LINKS;
end;

function arrivals_allowed(arrival: 0..ARRIVALS-1): boolean;
var rest: 0..ARRIVALS-1;
begin
  rest := arrival;
  for p: port_t do
    if rest % (QUEUES + 1) != QUEUES & ingress[p] != QUEUES then
      return false;
    end;
    rest := rest / (QUEUES + 1);
  end;
  return true;
end;

function port_waiting(): boolean;
begin
  return exists p: port_t do ingress[p] != QUEUES end;
end;

function other_read_allowed(other_read: 0..2): boolean;
begin
  return other_read = 0
       | (other_link(read_link()) & port_waiting());
end;

function other_prefetch_allowed(other_prefetch: 0..26): boolean;
var
  rest: 0..26;
  last: 0..LINKS;
  digit: 0..2;
begin
  if other_prefetch = 0 then
    return true;
  end;
  if !OTHER_QUEUES | quiet then
    return false;
  end;
  last := 0;
  for p: queue_t do
    if grant[p] != LINKS & grant[p] + 1 > last then
      last := grant[p] + 1;
    end;
  end;
  rest := other_prefetch;
  for k: link_t do
    digit := rest % 3;
    rest := rest / 3;
    if digit != 0 & (k + 1 >= last | grant[0] = k | grant[1] = k) then
      return false;
    end;
  end;
  return true;
end;

function grant_allowed(choice0: link_choice_t; choice1: link_choice_t): boolean;
begin
  return (choice0 = LINKS | snapshot[0])
       & (choice1 = LINKS | snapshot[1])
       & (choice0 = LINKS | choice0 != choice1);
end;

startstate "free lists initialized"
begin
  phase := 0;
  for p: queue_t do
    undefine head[p];
    undefine second[p];
    undefine tail[p];
    count[p] := 0;
    prefetch[p] := IDLE;
    snapshot[p] := false;
    grant[p] := LINKS;
  end;
  undefine next;
  undefine buffer;
  undefine read_data;
  for g: group_t do
    undefine read_queue[g].entry;
    read_queue[g].length := 0;
    undefine free_list[g].entry;
    free_list[g].length := 0;
    for i: 0..GROUP_CELLS-1 do
      push(free_list[g], g * GROUP_CELLS + i);
    end;
  end;
  for k: link_t do
    link_read[k].kind := EMPTY;
    undefine link_read[k].cell;
    undefine link_read[k].queue;
  end;
  linking.kind := EMPTY;
  undefine linking.cell;
  undefine linking.queue;
  undefine releasing;
  for p: port_t do
    ingress[p] := QUEUES;
  end;
  turn := 0;
  quiet := false;
end;

ruleset arrival: 0..ARRIVALS-1; other_read: 0..2 do
  rule "cycle"
    phase != 1 & phase != LINKS - 1
    & arrivals_allowed(arrival)
    & other_read_allowed(other_read)
  ==>
  begin
    clock(arrival, LINKS, LINKS, other_read, 0);
  end;
end;

ruleset arrival: 0..ARRIVALS-1; other_read: 0..2;
        other_prefetch: 0..26 do
  rule "pop cycle"
    phase = 1
    & arrivals_allowed(arrival)
    & other_read_allowed(other_read)
    & other_prefetch_allowed(other_prefetch)
  ==>
  begin
    clock(arrival, LINKS, LINKS, other_read, other_prefetch);
  end;
end;

ruleset arrival: 0..ARRIVALS-1; other_read: 0..2;
        choice0: link_choice_t; choice1: link_choice_t do
  rule "grant cycle"
    phase = LINKS - 1
    & arrivals_allowed(arrival)
    & other_read_allowed(other_read)
    & grant_allowed(choice0, choice1)
  ==>
  begin
    clock(arrival, choice0, choice1, other_read, 0);
  end;
end;

rule "queues outside the model drain"
  OTHER_QUEUES & !quiet
==>
begin
  quiet := true;
end;

-- Ownership

function cells_owned_once(): boolean;
var
  owners: array [cell_t] of 0..CELLS+LINKS+2*GROUP_CELLS;
  x: cell_t;
begin
  for c: cell_t do
    owners[c] := 0;
  end;
  for g: group_t do
    for i: 0..GROUP_CELLS-1 do
      if i < free_list[g].length then
        x := free_list[g].entry[i];
        owners[x] := owners[x] + 1;
      end;
    end;
  end;
  for k: link_t do
    if link_read[k].kind = OWN then
      x := link_read[k].cell;
      owners[x] := owners[x] + 1;
    end;
  end;
  if linking.kind = OWN then
    owners[linking.cell] := owners[linking.cell] + 1;
  end;
  if !isundefined(releasing) then
    owners[releasing] := owners[releasing] + 1;
  end;
  for p: queue_t do
    if count[p] > 0 then
      x := head[p];
      for i: 1..CELLS do
        if i <= count[p] then
          owners[x] := owners[x] + 1;
          if i < count[p] then
            if isundefined(next[x]) then
              return false;
            end;
            x := next[x];
          end;
        end;
      end;
    end;
  end;
  return forall c: cell_t do owners[c] = 1 end;
end;

invariant "every cell is free, queued once, or being linked, read or released"
  cells_owned_once();

-- Queue tables

function tables_agree(p: queue_t): boolean;
var
  x: cell_t;
  g: group_t;
begin
  if count[p] = 0 then
    return isundefined(head[p]) & isundefined(tail[p]);
  end;
  if isundefined(head[p]) | isundefined(tail[p]) then
    return false;
  end;
  x := head[p];
  for i: 1..CELLS do
    if i < count[p] then
      if isundefined(next[x]) then
        return false;
      end;
      x := next[x];
    end;
  end;
  if x != tail[p] then
    return false;
  end;
  if count[p] >= 2 then
    g := group_of(head[p]);
    if prefetch[p] = IDLE then
      if isundefined(second[p]) then
        return false;
      end;
      return second[p] = next[head[p]];
    elsif prefetch[p] = ISSUED then
      if isundefined(read_data[g]) then
        return false;
      end;
      return read_data[g] = next[head[p]];
    else
      for i: link_t do
        if i < read_queue[g].length then
          if read_queue[g].entry[i] = p then
            return true;
          end;
        end;
      end;
      return false;
    end;
  end;
  return true;
end;

invariant "queue tables agree with the next-pointer store"
  forall p: queue_t do tables_agree(p) end;

-- Deadlock

liveness "every queue and port drains once other queues are idle"
  (quiet | !OTHER_QUEUES)
  & (forall p: queue_t do count[p] = 0 end)
  & (forall p: port_t do ingress[p] = QUEUES end)
  & linking.kind = EMPTY;
