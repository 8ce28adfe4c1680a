// Scheduler and cell-flow reference models

package xbs_ref_scheduler;

  localparam int GROUPS = 4;
  localparam int LINKS = 4;
  localparam int OUTPUTS = 16;
  localparam int PORTS = 16;
  localparam int EG_CREDITS = 8;

  // clock() applies one rising edge of clk to the inputs sampled there.
  // Requests are indexed 16g+o, grant fields 5(4g+l) and select fields 5(4d+e).
  class scheduler_model;

    bit [1:0]  phase;
    bit [1:0]  round;
    int        link_pointer [GROUPS][4];
    int        output_pointer [OUTPUTS];
    bit        backlog [GROUPS][OUTPUTS];
    bit        request [GROUPS][OUTPUTS];
    bit        credit_ok [OUTPUTS];
    bit        output_taken [OUTPUTS];
    bit        link_taken [GROUPS][LINKS];
    bit        next_valid [GROUPS][LINKS];
    bit [3:0]  next_output [GROUPS][LINKS];
    bit [79:0] grant;
    bit [79:0] grant_delay [4];
    bit [79:0] xsel;
    int        credit [OUTPUTS];
    bit [15:0] credit_pulse;
    bit [63:0] snapshot_valid;
    bit [63:0] snapshot_multi;
    string     error;

    function new();
      reset();
    endfunction

    function void reset();
      phase = 0;
      round = 0;
      grant = '0;
      xsel = '0;
      credit_pulse = '0;
      snapshot_valid = '0;
      snapshot_multi = '0;
      error = "";
      foreach (grant_delay[i])
        grant_delay[i] = '0;
      foreach (credit[o]) begin
        credit[o] = EG_CREDITS;
        output_pointer[o] = 0;
      end
      foreach (link_pointer[g, d])
        link_pointer[g][d] = 0;
      clear_cell_time();
    endfunction

    // Empty the request matrix and the exclusions, with credit on every output
    function void clear_cell_time();
      foreach (request[g, o]) begin
        backlog[g][o] = 0;
        request[g][o] = 0;
      end
      foreach (output_taken[o]) begin
        output_taken[o] = 0;
        credit_ok[o] = 1;
      end
      foreach (link_taken[g, l]) begin
        link_taken[g][l] = 0;
        next_valid[g][l] = 0;
        next_output[g][l] = 0;
      end
    endfunction

    // Set one queue as requesting, or as held when its output has no credit
    function void set_backlog(int g, int o, bit held = 0);
      backlog[g][o] = 1;
      credit_ok[o] = !held;
      foreach (request[k, m])
        request[k][m] = backlog[k][m] && credit_ok[m];
    endfunction

    function bit granted_last(int g, int o);
      for (int l = 0; l < LINKS; l++)
        if (grant[5 * (4 * g + l) + 4] && grant[5 * (4 * g + l) +: 4] == o)
          return 1;
      return 0;
    endfunction

    function int diagonal(int g, int l, int r);
      return (g + phase + r + l) % 4;
    endfunction

    function int block_output(int d, int j);
      return 4 * j + ((d - j + 4) % 4);
    endfunction

    // Run one round and move the pointers at its end
    function void run_round(int r);
      int pick [GROUPS][LINKS];
      int picked_by [OUTPUTS];
      bit granted [OUTPUTS];

      foreach (picked_by[o]) begin
        picked_by[o] = -1;
        granted[o] = 0;
      end

      // step 1: pick the first eligible block of each free link
      foreach (pick[g, l]) begin
        int d;
        pick[g][l] = -1;
        if (link_taken[g][l])
          continue;
        d = diagonal(g, l, r);
        for (int k = 0; k < 4; k++) begin
          int j;
          int o;
          j = (link_pointer[g][d] + k) % 4;
          o = block_output(d, j);
          if (request[g][o] && output_pointer[o] == g && !output_taken[o]) begin
            pick[g][l] = j;
            break;
          end
        end
      end

      // step 2: grant every pick, which must be the only one of its output
      foreach (pick[g, l]) begin
        int o;
        if (pick[g][l] < 0)
          continue;
        o = block_output(diagonal(g, l, r), pick[g][l]);
        if (picked_by[o] >= 0)
          error = $sformatf("round %0d: output %0d picked by links %0d and %0d", r, o, picked_by[o], 4 * g + l);
        picked_by[o] = 4 * g + l;
        granted[o] = 1;
        next_valid[g][l] = 1;
        next_output[g][l] = o[3:0];
        link_taken[g][l] = 1;
        output_taken[o] = 1;
      end

      // move the link pointers past the grants of round 0
      if (r == 0)
        foreach (pick[g, l])
          if (pick[g][l] >= 0)
            link_pointer[g][diagonal(g, l, 0)] = (pick[g][l] + 1) % 4;

      // move each output pointer to the next group with a backlogged queue
      for (int o = 0; o < OUTPUTS; o++) begin
        int start;
        start = granted[o] ? (output_pointer[o] + 1) % 4 : output_pointer[o];
        for (int k = 0; k < 4; k++) begin
          if (backlog[(start + k) % 4][o]) begin
            output_pointer[o] = (start + k) % 4;
            break;
          end
        end
      end
    endfunction

    function bit [79:0] egress_select(bit [79:0] word);
      bit [79:0] select;
      select = '0;
      for (int s = 0; s < GROUPS; s++) begin
        for (int l = 0; l < LINKS; l++) begin
          int o;
          int d;
          int e;
          if (!word[5 * (4 * s + l) + 4])
            continue;
          o = word[5 * (4 * s + l) +: 4];
          d = o / 4;
          e = o % 4;
          select[5 * (4 * d + e) +: 5] = {1'b1, 2'(s ^ d), 2'(l)};
        end
      end
      return select;
    endfunction

    // Apply one rising edge
    function void clock(bit rst_n, bit [63:0] req_valid, bit [63:0] req_multi, bit [15:0] credit_in);
      bit [79:0] grant_next;
      int        used [OUTPUTS];

      if (!rst_n) begin
        reset();
        return;
      end

      // take the request matrix from the snapshot, grant register and credits of round 0
      if (round == 0) begin
        clear_cell_time();
        for (int o = 0; o < OUTPUTS; o++)
          credit_ok[o] = credit[o] != 0;
        for (int g = 0; g < GROUPS; g++) begin
          for (int o = 0; o < OUTPUTS; o++) begin
            backlog[g][o] = snapshot_valid[16 * g + o] && (snapshot_multi[16 * g + o] || !granted_last(g, o));
            request[g][o] = backlog[g][o] && credit_ok[o];
          end
        end
      end

      run_round(round);

      // load the grant register after round 3, clear its valid bits otherwise
      grant_next = grant;
      for (int i = 0; i < GROUPS * LINKS; i++)
        grant_next[5 * i + 4] = 1'b0;
      foreach (used[o])
        used[o] = 0;
      if (round == 3) begin
        for (int g = 0; g < GROUPS; g++) begin
          for (int l = 0; l < LINKS; l++) begin
            if (next_valid[g][l]) begin
              grant_next[5 * (4 * g + l) +: 5] = {1'b1, next_output[g][l]};
              used[next_output[g][l]]++;
            end
          end
        end
      end

      // update credits from the registered pulses and the new grants
      for (int o = 0; o < OUTPUTS; o++) begin
        credit[o] = credit[o] + credit_pulse[o] - used[o];
        if (credit[o] < 0 || credit[o] > EG_CREDITS)
          error = $sformatf("credit of output %0d out of range: %0d", o, credit[o]);
      end
      credit_pulse = credit_in;

      // delay the grant to the select register at T0+5
      xsel = egress_select(grant_delay[3]);
      for (int i = 3; i > 0; i--)
        grant_delay[i] = grant_delay[i - 1];
      grant_delay[0] = grant;

      // sample the request inputs at the edge that begins the cell time
      if (round == 3) begin
        snapshot_valid = req_valid;
        snapshot_multi = req_multi;
      end

      grant = grant_next;
      if (round == 3)
        phase++;
      round++;
    endfunction

  endclass

  // Beat 0 carries the tag and the low word of beat 3 the checksum of the
  // other seven words, so a cell can be recognized wherever it turns up.
  typedef struct packed {
    bit [3:0]   source;
    bit [3:0]   destination;
    bit [31:0]  number;
    bit [255:0] data;
  } cell_t;

  localparam bit [7:0] TAG_MARK = 8'hC5;

  function automatic bit [31:0] checksum(bit [255:0] data);
    bit [31:0] sum;
    sum = 32'h1234_5678;
    for (int i = 0; i < 8; i++) begin
      if (i == 6)
        continue;
      sum = {sum[26:0], sum[31:27]} ^ data[32 * i +: 32];
      sum = sum + 32'h9E37_79B9;
    end
    return sum;
  endfunction

  // Expected cells per ingress-egress pair and receiver space per output
  class cell_flow_model;

    cell_t       expected [PORTS][OUTPUTS][$];
    int unsigned next_sequence [PORTS][OUTPUTS];
    int unsigned accepted_cells [PORTS];
    int unsigned delivered_pair [PORTS][OUTPUTS];
    int unsigned delivered_voq [GROUPS][OUTPUTS];
    int unsigned delivered_output [OUTPUTS];
    int unsigned delivered_total;
    int          receiver_held [OUTPUTS];

    function new();
      foreach (next_sequence[s, d])
        next_sequence[s][d] = 0;
      flush();
    endfunction

    // Empty everything, as a core reset does
    function void flush();
      foreach (expected[s, d])
        expected[s][d].delete();
      foreach (accepted_cells[s])
        accepted_cells[s] = 0;
      foreach (delivered_pair[s, d])
        delivered_pair[s][d] = 0;
      foreach (delivered_voq[g, o])
        delivered_voq[g][o] = 0;
      foreach (delivered_output[o]) begin
        delivered_output[o] = 0;
        receiver_held[o] = 0;
      end
      delivered_total = 0;
    endfunction

    function cell_t make_cell(int source, int destination);
      cell_t item;
      item.source = 4'(source);
      item.destination = 4'(destination);
      item.number = next_sequence[source][destination];
      next_sequence[source][destination]++;
      for (int i = 0; i < 8; i++)
        item.data[32 * i +: 32] = $urandom();
      item.data[63:0] = {TAG_MARK, item.source, item.destination, item.number, item.data[15:0]};
      item.data[223:192] = checksum(item.data);
      return item;
    endfunction

    function void accepted(cell_t item);
      expected[item.source][item.destination].push_back(item);
      accepted_cells[item.source]++;
    endfunction

    function int unsigned pending(int source, int destination);
      return expected[source][destination].size();
    endfunction

    function int unsigned pending_total();
      int unsigned total;
      total = 0;
      foreach (expected[s, d])
        total += expected[s][d].size();
      return total;
    endfunction

    function int unsigned pending_output(int destination);
      int unsigned total;
      total = 0;
      for (int s = 0; s < PORTS; s++)
        total += expected[s][destination].size();
      return total;
    endfunction

    // Take receiver space at beat 0, return it with the credit pulse
    function string receiver_take(int port);
      receiver_held[port]++;
      if (receiver_held[port] > EG_CREDITS)
        return $sformatf("egress %0d overrun: cell %0d arrived with %0d cells of space", port, receiver_held[port], EG_CREDITS);
      return "";
    endfunction

    function void receiver_release(int port);
      receiver_held[port]--;
    endfunction

    // Match a delivered cell against the head of its pair's queue
    function string delivered(int port, bit [255:0] data);
      int    source;
      int    destination;
      cell_t head;

      if (data[63:56] != TAG_MARK || data[223:192] != checksum(data))
        return $sformatf("egress %0d: cell with bad tag or checksum, beat 0 %h beat 3 %h", port, data[63:0], data[255:192]);
      source = data[55:52];
      destination = data[51:48];
      if (destination != port)
        return $sformatf("egress %0d: cell for output %0d from port %0d sequence %0d", port, destination, source, data[47:16]);
      if (expected[source][port].size() == 0)
        return $sformatf("egress %0d: unexpected cell from port %0d sequence %0d (duplicate or from before a reset)", port, source, data[47:16]);
      head = expected[source][port][0];
      if (data[47:16] != head.number)
        return $sformatf("egress %0d: from port %0d expected sequence %0d, seen %0d", port, source, head.number, data[47:16]);
      if (data != head.data)
        return $sformatf("egress %0d: from port %0d sequence %0d data differs, expected %h seen %h", port, source, head.number, head.data, data);

      void'(expected[source][port].pop_front());
      delivered_pair[source][port]++;
      delivered_voq[source / 4][port]++;
      delivered_output[port]++;
      delivered_total++;
      return "";
    endfunction

  endclass

endpackage
