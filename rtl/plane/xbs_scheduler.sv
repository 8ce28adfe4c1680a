// Cell-time scheduler

module xbs_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] sc_req_valid,
  input  logic [63:0] sc_req_multi,
  input  logic [15:0] credit_available,
  output logic [15:0] credit_take,
  output logic [79:0] sc_grant,
  output logic [79:0] sc_xsel,
  output logic [63:0] grant_matrix
);

  logic [3:0]   round;
  logic [3:0]   round_next;
  logic [1:0]   round_index_next;
  logic [1:0]   phase;
  logic [1:0]   phase_next;
  logic [1:0]   turn_next;
  logic [3:0]   rotation;
  logic [1:0]   turn;
  logic [63:0]  link_pointer;
  logic [63:0]  link_pointer_moved;
  logic [15:0]  link_update;
  logic [63:0]  output_pointer;
  logic [63:0]  output_pointer_next;
  logic [63:0]  backlog;
  logic [63:0]  backlog_frame;
  logic [7:0]   position_output;
  logic [255:0] grant_hit;
  logic [127:0] grant_link;
  logic [63:0]  earlier_grant;
  logic [63:0]  won_output;
  logic [63:0]  request_now;
  logic [63:0]  pending;
  logic [63:0]  candidate;
  logic [15:0]  link_free;
  logic [63:0]  picked;
  logic [63:0]  output_now;
  logic [63:0]  grant_output;
  logic [63:0]  won;
  logic [15:0]  taken;
  logic [15:0]  taken_output;
  logic [15:0]  link_granted;
  logic [15:0]  output_done;
  logic [79:0]  grant_word;
  logic [79:0]  xsel_now;
  logic [79:0]  xsel_hold;
  logic         xsel_clk;
  logic [63:0]  request_valid_q;
  logic [63:0]  request_multi_q;
  logic [63:0]  granted_last;
  logic         snapshot_clk;

  // Advance round and phase
  assign round_next = {round[2:0], round[3]};
  assign round_index_next = {round_next[2] | round_next[3], round_next[1] | round_next[3]};
  assign phase_next = phase + {1'b0, round[3]};
  assign turn_next = phase_next + round_index_next;

  // Register the next round's rotation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round <= 4'b0001;
      phase <= '0;
      rotation <= 4'b0001;
    end else begin
      round <= round_next;
      phase <= phase_next;
      rotation <= 4'b0001 << turn_next;
    end
  end

  assign turn = {rotation[2] | rotation[3], rotation[1] | rotation[3]};

  // Map frame positions to output numbers within a block
  for (genvar k = 0; k < 4; k++) begin : g_position
    assign position_output[2*k +: 2] = 2'(k) + turn;
  end

  // Register the requests and the last grants at the edge that begins the
  // cell time
  xbs_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (round[3] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      request_valid_q <= '0;
      request_multi_q <= '0;
      granted_last <= '0;
    end else begin
      request_valid_q <= sc_req_valid;
      request_multi_q <= sc_req_multi;
      granted_last <= earlier_grant | won_output;
    end
  end

  // Hold the backlog for the cell time, and take the requests in round 0
  assign backlog = request_valid_q & (request_multi_q | ~granted_last);
  assign request_now = {64{round[0]}} & backlog & {4{credit_available}};

  // The open requests are kept in the round's own frame, position k of block j
  // standing for output 4j + (k + p + r) mod 4. Candidates and output requests
  // then become fixed wires, and the frame moves by one position each round.
  for (genvar g = 0; g < 4; g++) begin : g_frame_group
    for (genvar j = 0; j < 4; j++) begin : g_frame_block
      for (genvar k = 0; k < 4; k++) begin : g_frame_position
        logic [3:0] rotated;

        for (genvar t = 0; t < 4; t++) begin : g_turn
          assign rotated[t] = request_now[16*g + 4*j + (k + t) % 4];
        end

        assign candidate[16*g + 4*j + k] = pending[16*g + 4*j + k] | (|(rotation & rotated));
      end
    end
  end

  // Bring the backlog into the frame for the output pointers
  for (genvar g = 0; g < 4; g++) begin : g_backlog_group
    for (genvar j = 0; j < 4; j++) begin : g_backlog_block
      for (genvar k = 0; k < 4; k++) begin : g_backlog_position
        logic [3:0] rotated;

        for (genvar t = 0; t < 4; t++) begin : g_turn
          assign rotated[t] = backlog[16*g + 4*j + (k + t) % 4];
        end

        assign backlog_frame[16*g + 4*j + k] = |(rotation & rotated);
      end
    end
  end

  // Pick one block per link. The link pointer belongs to the diagonal that
  // the link carries in this round, and a candidate counts only where its
  // output pointer names the group.
  for (genvar g = 0; g < 4; g++) begin : g_step1_group
    for (genvar l = 0; l < 4; l++) begin : g_step1_link
      logic [3:0] eligible;
      logic [3:0] choice;
      logic [3:0] number;

      for (genvar j = 0; j < 4; j++) begin : g_block
        localparam int POSITION = (g + l - j + 4) % 4;

        assign eligible[j] = candidate[16*g + 4*j + POSITION] & output_pointer[4*(4*j + POSITION) + g] & link_free[4*g + l];
      end

      xbs_round_robin u_arbiter (
        .request (eligible),
        .start   (link_pointer[4*(4*g + l) +: 4]),
        .grant   (choice)
      );

      assign picked[16*g + 4*l +: 4] = choice;

      // Grant every pick, and move the link pointer past it in round 0
      assign link_granted[4*g + l] = |choice;
      assign link_update[4*g + l] = round[0] & link_granted[4*g + l];
      assign link_pointer_moved[4*(4*g + l) +: 4] = {choice[2:0], choice[3]};

      // Encode the picked output number
      always_comb begin
        number = '0;
        for (int j = 0; j < 4; j++) begin
          if (choice[j]) begin
            number = number | {2'(j), position_output[2*((g + l - j + 4) % 4) +: 2]};
          end
        end
      end

      assign output_now[4*(4*g + l) +: 4] = number;
    end
  end

  // Grant each output to the one group that can pick it
  for (genvar j = 0; j < 4; j++) begin : g_step2_block
    for (genvar k = 0; k < 4; k++) begin : g_step2_position
      logic [3:0] request;
      logic [3:0] queued;
      logic [3:0] pointer;
      logic [3:0] after;
      logic [3:0] stay_first;
      logic [3:0] pass_first;
      logic [3:0] stay;
      logic [3:0] pass;

      for (genvar g = 0; g < 4; g++) begin : g_group
        localparam int LINK = (k + j - g + 4) % 4;

        assign request[g] = picked[16*g + 4*LINK + j];
        assign queued[g] = backlog_frame[16*g + 4*j + k];
      end

      assign won[4*(4*j + k) +: 4] = request;
      assign taken[4*j + k] = |request;

      // Move the pointer to the next backlogged group, searching from one
      // past it after a grant. Both searches start from registers, so only
      // the final choice waits for the round.
      assign pointer = output_pointer[4*(4*j + k) +: 4];
      assign after = {pointer[2:0], pointer[3]};

      xbs_round_robin u_stay (
        .request (queued),
        .start   (pointer),
        .grant   (stay_first)
      );

      xbs_round_robin u_pass (
        .request (queued),
        .start   (after),
        .grant   (pass_first)
      );

      assign stay = (|queued) ? stay_first : pointer;
      assign pass = (|queued) ? pass_first : pointer;
      assign output_pointer_next[4*(4*j + k) +: 4] = taken[4*j + k] ? pass : stay;
    end
  end

  // Return the taken outputs to natural order
  for (genvar j = 0; j < 4; j++) begin : g_natural_block
    for (genvar b = 0; b < 4; b++) begin : g_natural_output
      logic [3:0] rotated;

      for (genvar t = 0; t < 4; t++) begin : g_turn
        assign rotated[t] = taken[4*j + (b - t + 4) % 4];
      end

      assign taken_output[4*j + b] = |(rotation & rotated);
    end
  end

  assign credit_take = {16{round[3]}} & (output_done | taken_output);

  // Carry the open requests into the next round's frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      link_free <= '1;
      output_done <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        for (int j = 0; j < 4; j++) begin
          for (int k = 0; k < 4; k++) begin
            pending[16*g + 4*j + k] <= ~round[3] & candidate[16*g + 4*j + (k + 1) % 4] & ~taken[4*j + (k + 1) % 4];
          end
        end
      end
      link_free <= {16{round[3]}} | (link_free & ~link_granted);
      output_done <= {16{~round[3]}} & (output_done | taken_output);
    end
  end

  // Carry the pointers into the next round's frame. A diagonal moves down
  // one link and an output down one position each round, and two at the
  // cell-time boundary, where the phase steps while the round returns to 0.
  // A link pointer's grant of round 0 selects last, so that it passes a
  // single multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pointer <= {16{4'b0001}};
      output_pointer <= {16{4'b0001}};
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 4; k++) begin
          if (link_update[4*i + (k + 1) % 4]) begin
            link_pointer[4*(4*i + k) +: 4] <= link_pointer_moved[4*(4*i + (k + 1) % 4) +: 4];
          end else if (round[3]) begin
            link_pointer[4*(4*i + k) +: 4] <= link_pointer[4*(4*i + (k + 2) % 4) +: 4];
          end else begin
            link_pointer[4*(4*i + k) +: 4] <= link_pointer[4*(4*i + (k + 1) % 4) +: 4];
          end

          if (round[3]) begin
            output_pointer[4*(4*i + k) +: 4] <= output_pointer_next[4*(4*i + (k + 2) % 4) +: 4];
          end else begin
            output_pointer[4*(4*i + k) +: 4] <= output_pointer_next[4*(4*i + (k + 1) % 4) +: 4];
          end
        end
      end
    end
  end

  // Hold each link's granted output until the end of the cell time
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (link_granted[i]) begin
        grant_output[4*i +: 4] <= output_now[4*i +: 4];
      end
    end
  end

  // Form the grant word after round 3
  for (genvar i = 0; i < 16; i++) begin : g_word
    logic       granted;
    logic [3:0] number;

    assign granted = ~link_free[i] | link_granted[i];
    assign number = link_granted[i] ? output_now[4*i +: 4] : grant_output[4*i +: 4];
    assign grant_word[5*i +: 5] = {granted, {4{granted}} & number};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_grant <= '0;
    end else begin
      sc_grant <= {80{round[3]}} & grant_word;
    end
  end

  // Collect the grants of the cell time as a group-by-output matrix beside
  // the grant word. The snapshot reads it without decoding the word, which
  // would add four gate levels to round 0.
  for (genvar g = 0; g < 4; g++) begin : g_matrix_group
    for (genvar o = 0; o < 16; o++) begin : g_matrix_output
      logic [3:0] earlier;
      logic [3:0] rotated;

      for (genvar l = 0; l < 4; l++) begin : g_link
        assign earlier[l] = ~link_free[4*g + l] & (grant_output[4*(4*g + l) +: 4] == 4'(o));
      end

      for (genvar t = 0; t < 4; t++) begin : g_turn
        assign rotated[t] = won[4*(4*(o / 4) + (o - t + 4) % 4) + g];
      end

      assign earlier_grant[16*g + o] = |earlier;
      assign won_output[16*g + o] = |(rotation & rotated);
    end
  end

  // Show the last grants in the one cycle in which the grant word is valid
  assign grant_matrix = {64{round[0]}} & granted_last;

  // Decode the grant word for the crossbar selects
  for (genvar o = 0; o < 16; o++) begin : g_decode_output
    for (genvar g = 0; g < 4; g++) begin : g_decode_group
      for (genvar l = 0; l < 4; l++) begin : g_decode_link
        assign grant_hit[16*o + 4*g + l] = sc_grant[20*g + 5*l + 4] & (sc_grant[20*g + 5*l +: 4] == 4'(o));
      end

      assign grant_link[2*(16*g + o) +: 2] = {grant_hit[16*o + 4*g + 2] | grant_hit[16*o + 4*g + 3], grant_hit[16*o + 4*g + 1] | grant_hit[16*o + 4*g + 3]};
    end
  end

  // Form the crossbar selects from the grant register
  always_comb begin
    xsel_now = '0;
    for (int o = 0; o < 16; o++) begin
      for (int g = 0; g < 4; g++) begin
        if (grant_matrix[16*g + o]) begin
          xsel_now[5*o +: 5] = xsel_now[5*o +: 5] | {1'b1, 2'(g ^ (o / 4)), grant_link[2*(16*g + o) +: 2]};
        end
      end
    end
  end

  // The selects leave one cycle after the next grant word has loaded, so
  // they wait in a register of their own.
  xbs_clock_gate u_xsel_gate (
    .clk         (clk),
    .enable      (round[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (xsel_clk)
  );

  always_ff @(posedge xsel_clk) begin
    if (!rst_n) begin
      xsel_hold <= '0;
    end else begin
      xsel_hold <= xsel_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_xsel <= '0;
    end else begin
      sc_xsel <= {80{round[0]}} & xsel_hold;
    end
  end

  // Check the one-grant rules
  for (genvar i = 0; i < 16; i++) begin : g_check_link
    assert property (@(posedge clk) disable iff (!rst_n) link_granted[i] |-> link_free[i])
      else $error("link %0d of group %0d granted twice in one cell time", i % 4, i / 4);
  end

  for (genvar o = 0; o < 16; o++) begin : g_check_output
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant_hit[16*o +: 16]))
      else $error("output %0d granted twice in one grant word", o);
    assert property (@(posedge clk) disable iff (!rst_n) taken_output[o] |-> !output_done[o])
      else $error("output %0d granted in two rounds", o);
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(won[4*o +: 4]))
      else $error("frame position %0d granted to two groups", o);
  end

  // Check that every grant goes to the group that the output pointer names
  for (genvar i = 0; i < 16; i++) begin : g_check_owner
    for (genvar g = 0; g < 4; g++) begin : g_group
      assert property (@(posedge clk) disable iff (!rst_n) won[4*i + g] |-> output_pointer[4*i + g])
        else $error("output %0d granted to group %0d while its pointer names %b", 4*(i / 4) + (i % 4 + $sampled(turn)) % 4, g, $sampled(output_pointer[4*i +: 4]));
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_check_pointer
    assert property (@(posedge clk) disable iff (!rst_n) $onehot(link_pointer[4*i +: 4]))
      else $error("link pointer of group %0d link %0d not one-hot: %b", i / 4, i % 4, $sampled(link_pointer[4*i +: 4]));
    assert property (@(posedge clk) disable iff (!rst_n) $onehot(output_pointer[4*i +: 4]))
      else $error("output pointer at frame position %0d not one-hot: %b", i, $sampled(output_pointer[4*i +: 4]));
  end

  for (genvar i = 0; i < 64; i++) begin : g_check_request
    assert property (@(posedge clk) disable iff (!rst_n) grant_matrix[i] == |grant_hit[16*(i % 16) + 4*(i / 16) +: 4])
      else $error("grant matrix and grant word disagree for group %0d output %0d", i / 16, i % 16);
    assert property (@(posedge clk) disable iff (!rst_n) grant_matrix[i] |-> $past(request_now[i], 4))
      else $error("group %0d granted output %0d without a request", i / 16, i % 16);
  end

endmodule
