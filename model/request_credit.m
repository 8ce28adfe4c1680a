-- Request, grant and credit messages

const
  GROUPS: 2;
  OUTPUTS: 1;
  EG_CREDITS: 2;
  QUEUE_CELLS: 3;

  -- Rule choices: (OUTPUTS + 1) ^ GROUPS arrivals, (GROUPS + 1) ^ OUTPUTS
  -- grant words, 2 ^ OUTPUTS credit returns
  ARRIVAL_CODES: 4;
  GRANT_CODES: 3;
  RELEASE_CODES: 2;

  -- Edges from the grant register to the receiver's sample of beat 0
  LATENCY: 9;

  -- Set to false to keep the egress receivers running through a core reset,
  -- against the integration rule.
  RECEIVER_RESET: true;

  -- Set to false to take the snapshot from the values before the cell-time
  -- edge (grant register and credits of the previous cell time).
  SNAPSHOT_AFTER_EDGE: true;

  -- Select a deliberate fault that one check must catch (0 for none).
  -- 1 leaves credit out of the snapshot, 2 gives the receiver one cell less
  -- than EG_CREDITS, 3 drops a returned credit that meets a grant.
  MUTANT: 0;

type
  group_t: 0..GROUPS-1;
  group_choice_t: 0..GROUPS;
  output_t: 0..OUTPUTS-1;
  count_t: 0..QUEUE_CELLS;
  credit_t: 0..EG_CREDITS;
  phase_t: 0..3;
  stage_t: 0..LATENCY-1;
  flags_t: array [group_t] of array [output_t] of boolean;

var
  -- cycle within the cell time, 0 after the grant register's edge
  phase: phase_t;

  -- partition
  count: array [group_t] of array [output_t] of count_t;
  req_valid: flags_t;
  req_multi: flags_t;
  group_grant: flags_t;
  sc_credit: array [output_t] of boolean;

  -- scheduler
  snapshot: flags_t;
  grant: array [output_t] of group_choice_t;
  top_credit: array [output_t] of boolean;
  credit: array [output_t] of credit_t;

  -- egress path and receivers
  flight: array [output_t] of array [stage_t] of boolean;
  received: array [output_t] of credit_t;
  eg_credit: array [output_t] of boolean;

  -- One core reset per run, so that the deadlock check cannot lean on it
  reset_taken: boolean;

procedure reset_core();
begin
  phase := 0;
  for g: group_t do
    for o: output_t do
      count[g][o] := 0;
      req_valid[g][o] := false;
      req_multi[g][o] := false;
      group_grant[g][o] := false;
      snapshot[g][o] := false;
    end;
  end;
  for o: output_t do
    sc_credit[o] := false;
    grant[o] := GROUPS;
    top_credit[o] := false;
    credit[o] := EG_CREDITS;
    for s: stage_t do
      flight[o][s] := false;
    end;
  end;
end;

procedure reset_receivers();
begin
  for o: output_t do
    received[o] := 0;
    eg_credit[o] := false;
  end;
end;

-- Unpack one digit of a rule choice
function digit(code: 0..ARRIVAL_CODES*GRANT_CODES; position: 0..GROUPS+OUTPUTS; base: 2..GROUPS+OUTPUTS+1): 0..GROUPS+OUTPUTS;
var rest: 0..ARRIVAL_CODES*GRANT_CODES;
begin
  rest := code;
  for i: 0..GROUPS+OUTPUTS do
    if i < position then
      rest := rest / base;
    end;
  end;
  return rest % base;
end;

procedure clock(arrival: 0..ARRIVAL_CODES-1; release: 0..RELEASE_CODES-1; choice: 0..GRANT_CODES-1);
var
  new_grant: array [output_t] of group_choice_t;
  before_valid: flags_t;
  before_multi: flags_t;
  before_grant: array [output_t] of group_choice_t;
  before_credit: array [output_t] of credit_t;
begin
  before_valid := req_valid;
  before_multi := req_multi;
  before_grant := grant;
  before_credit := credit;

  -- Register the requests from the counts before this edge
  for g: group_t do
    for o: output_t do
      req_valid[g][o] := count[g][o] >= 1;
      req_multi[g][o] := count[g][o] >= 2;
    end;
  end;

  -- Take a cell off each VOQ granted in the partition's register (T0+2)
  if phase = 1 then
    for g: group_t do
      for o: output_t do
        if group_grant[g][o] then
          assert count[g][o] >= 1 "grant to an empty VOQ";
          count[g][o] := count[g][o] - 1;
        end;
      end;
    end;
  end;

  -- Link newly written cells, one per partition and cycle
  for g: group_t do
    if digit(arrival, g, OUTPUTS + 1) != OUTPUTS then
      count[g][digit(arrival, g, OUTPUTS + 1)] := count[g][digit(arrival, g, OUTPUTS + 1)] + 1;
    end;
  end;

  -- Load the partition's grant register from the top's (T0+1)
  for g: group_t do
    for o: output_t do
      group_grant[g][o] := grant[o] = g;
    end;
  end;

  -- Move credits from the receiver through both registers into the counter
  for o: output_t do
    if top_credit[o] & !(MUTANT = 3 & phase = 3 & digit(choice, o, GROUPS + 1) != GROUPS) then
      assert credit[o] < EG_CREDITS "credit returned beyond the receiver's space";
      credit[o] := credit[o] + 1;
    end;
    top_credit[o] := sc_credit[o];
    sc_credit[o] := eg_credit[o];
    eg_credit[o] := false;
  end;

  -- Deliver cells to the receivers (T0+9) and let them free space
  for o: output_t do
    if flight[o][LATENCY - 1] then
      if MUTANT = 2 then
        assert received[o] < EG_CREDITS - 1 "cell arrives at a full receiver";
      else
        assert received[o] < EG_CREDITS "cell arrives at a full receiver";
      end;
      received[o] := received[o] + 1;
    end;
    for s: stage_t do
      if LATENCY - 1 - s > 0 then
        flight[o][LATENCY - 1 - s] := flight[o][LATENCY - 2 - s];
      end;
    end;
    flight[o][0] := false;
    if digit(release, o, 2) = 1 then
      received[o] := received[o] - 1;
      eg_credit[o] := true;
    end;
  end;

  -- Load the grant word at the end of round 3 (T0) and take the snapshot
  if phase = 3 then
    for o: output_t do
      new_grant[o] := digit(choice, o, GROUPS + 1);
      grant[o] := new_grant[o];
      if new_grant[o] != GROUPS then
        assert credit[o] >= 1 "grant without credit";
        credit[o] := credit[o] - 1;
        flight[o][0] := true;
      end;
    end;
    for g: group_t do
      for o: output_t do
        if SNAPSHOT_AFTER_EDGE then
          snapshot[g][o] := req_valid[g][o]
                          & (req_multi[g][o] | grant[o] != g)
                          & (credit[o] != 0 | MUTANT = 1);
        else
          snapshot[g][o] := before_valid[g][o]
                          & (before_multi[g][o] | before_grant[o] != g)
                          & before_credit[o] != 0;
        end;
      end;
    end;
  end;

  phase := (phase + 1) % 4;
end;

function arrival_allowed(arrival: 0..ARRIVAL_CODES-1): boolean;
begin
  for g: group_t do
    if digit(arrival, g, OUTPUTS + 1) != OUTPUTS then
      if count[g][digit(arrival, g, OUTPUTS + 1)] = QUEUE_CELLS then
        return false;
      end;
    end;
  end;
  return true;
end;

function release_allowed(release: 0..RELEASE_CODES-1): boolean;
begin
  for o: output_t do
    if digit(release, o, 2) = 1 & received[o] = 0 then
      return false;
    end;
  end;
  return true;
end;

function grant_allowed(choice: 0..GRANT_CODES-1): boolean;
var c: group_choice_t;
begin
  if phase != 3 then
    return choice = 0;
  end;
  for o: output_t do
    c := digit(choice, o, GROUPS + 1);
    if c != GROUPS then
      if !snapshot[c][o] then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate "after reset"
begin
  reset_core();
  reset_receivers();
  reset_taken := false;
end;

ruleset arrival: 0..ARRIVAL_CODES-1; release: 0..RELEASE_CODES-1; choice: 0..GRANT_CODES-1 do
  rule "cycle"
    arrival_allowed(arrival) & release_allowed(release) & grant_allowed(choice)
  ==>
  begin
    clock(arrival, release, choice);
  end;
end;

rule "core reset"
  !reset_taken
==>
begin
  reset_taken := true;
  reset_core();
  if RECEIVER_RESET then
    reset_receivers();
  end;
end;

-- Deadlock

liveness "every VOQ drains and every credit returns"
  forall o: output_t do
    credit[o] = EG_CREDITS
    & forall g: group_t do count[g][o] = 0 end
  end;
