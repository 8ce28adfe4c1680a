// Virtual output queues and free lists

module xbs_queue_manager #(
  parameter int CELLS = 1024
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [19:0]       sc_grant,
  input  logic              write_request,
  input  logic [3:0]        write_dest,
  output logic              write_done,
  output logic              write_bank,
  output logic [1:0][8:0]   free_index,
  output logic              read_valid,
  output logic [1:0]        read_pair,
  output logic [7:0]        read_address,
  output logic [1:0]        read_link,
  output logic [3:0]        link_start,
  output logic [15:0][10:0] voq_count,
  output logic              initializing_next
);

  // Register the grant word
  logic [3:0]      grant_valid_q;
  logic [3:0][3:0] grant_output_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q  <= 4'd0;
      grant_output_q <= '0;
    end
    else begin
      for (int l = 0; l < 4; l++) begin
        grant_valid_q[l]  <= sc_grant[5*l+4];
        grant_output_q[l] <= sc_grant[5*l+:4];
      end
    end
  end

  logic [10:0] count_q  [16];
  logic [9:0]  head_q   [16];
  logic [9:0]  second_q [16];
  logic [9:0]  tail_q   [16];
  logic [15:0] nonempty;
  logic [15:0] multiple;
  logic [15:0] deep;

  // Look up the pair of link 0's head while the grant is on its way in, so that the
  // bank choice and the macro enables do not wait for the head select. The head of a
  // granted queue never changes at the edge that registers the grant.
  logic [1:0] head_pair_q;

  always_ff @(posedge clk) begin
    head_pair_q <= head_q[sc_grant[3:0]][9:8];
  end

  // Decode queue levels
  for (genvar o = 0; o < 16; o++) begin : g_level
    assign nonempty[o]  = count_q[o] != 11'd0;
    assign multiple[o]  = count_q[o] > 11'd1;
    assign deep[o]      = count_q[o] > 11'd2;
    assign voq_count[o] = count_q[o];
  end

  // Pick the prefetched pointer from the next-pointer files
  logic        capture_valid_q;
  logic [3:0]  capture_voq_q;
  logic [1:0]  capture_lane_q;
  logic        capture_bank_q;
  logic [63:0] next_word [2];
  logic [63:0] capture_word;
  logic [9:0]  capture_pointer;

  assign capture_word    = next_word[capture_bank_q];
  assign capture_pointer = capture_word[16*capture_lane_q+:10];

  // Look up the granted queues
  logic [3:0]      prefetch_link;
  logic [3:0][9:0] head_link;
  logic [3:0][9:0] second_link;

  for (genvar l = 0; l < 4; l++) begin : g_lookup
    logic [3:0] output_number;
    logic       second_arriving;

    assign output_number    = grant_output_q[l];
    assign second_arriving  = capture_valid_q & (capture_voq_q == output_number);
    assign prefetch_link[l] = grant_valid_q[l] & deep[output_number];
    assign head_link[l]     = head_q[output_number];
    assign second_link[l]   = second_arriving ? capture_pointer : second_q[output_number];
  end

  // Hold links 1 to 3 for the three cycles after the grant
  logic       word_start;
  logic [3:1] phase_q;
  logic [3:0] granted_q;
  logic [3:1] prefetch_q;
  logic       word_clk;
  logic [9:0] link_pointer_q     [1:3];
  logic [9:0] prefetch_pointer_q [1:3];
  logic [3:0] prefetch_voq_q     [1:3];

  assign word_start = |grant_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q    <= 3'd0;
      granted_q  <= 4'd0;
      prefetch_q <= 3'd0;
    end
    else begin
      phase_q <= {phase_q[2:1], word_start};
      if (word_start) begin
        granted_q  <= grant_valid_q;
        prefetch_q <= prefetch_link[3:1];
      end
    end
  end

  xbs_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (word_start),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int l = 1; l < 4; l++) begin
      link_pointer_q[l]     <= head_link[l];
      prefetch_pointer_q[l] <= second_link[l];
      prefetch_voq_q[l]     <= grant_output_q[l];
    end
  end

  // Read link 0 straight from the grant register and links 1 to 3 from held pointers
  logic [9:0] held_pointer;

  always_comb begin
    held_pointer = link_pointer_q[1];
    read_link    = 2'd0;
    if (phase_q[2]) begin
      held_pointer = link_pointer_q[2];
    end
    if (phase_q[3]) begin
      held_pointer = link_pointer_q[3];
    end
    for (int l = 1; l < 4; l++) begin
      if (phase_q[l]) begin
        read_link = 2'(l);
      end
    end
  end

  assign read_valid   = grant_valid_q[0] | |(phase_q & granted_q[3:1]);
  assign read_pair    = grant_valid_q[0] ? head_pair_q : held_pointer[9:8];
  assign read_address = grant_valid_q[0] ? head_link[0][7:0] : held_pointer[7:0];
  assign link_start   = phase_q[3] ? granted_q : 4'd0;

  // Prefetch next pointers on the same schedule
  logic       fetch_valid;
  logic [9:0] fetch_pointer;
  logic [3:0] fetch_voq;

  always_comb begin
    fetch_valid   = word_start & prefetch_link[0];
    fetch_pointer = second_link[0];
    fetch_voq     = grant_output_q[0];
    for (int l = 1; l < 4; l++) begin
      if (phase_q[l]) begin
        fetch_valid   = prefetch_q[l];
        fetch_pointer = prefetch_pointer_q[l];
        fetch_voq     = prefetch_voq_q[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end
    else begin
      capture_valid_q <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      capture_voq_q  <= fetch_voq;
      capture_lane_q <= fetch_pointer[1:0];
      capture_bank_q <= fetch_pointer[9];
    end
  end

  // Choose the bank group of the write and take a free cell from it
  logic       initializing_q;
  logic [6:0] init_word_q;
  logic [1:0] available;
  logic [9:0] free_count [2];

  assign write_bank    = read_valid ? ~read_pair[1] : (free_count[1] > free_count[0]);
  assign write_done    = write_request & available[write_bank] & ~initializing_q;

  // Link the written cell one cycle after its write. The count rises at the edge that
  // writes the next pointer, so no prefetch can read a pointer before it is written.
  logic       link_valid_q;
  logic [3:0] link_dest_q;
  logic [9:0] link_cell_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
    end
    else begin
      link_valid_q <= write_done;
    end
  end

  always_ff @(posedge clk) begin
    if (write_done) begin
      link_dest_q <= write_dest;
      link_cell_q <= {write_bank, free_index[write_bank]};
    end
  end

  // Update every queue
  for (genvar o = 0; o < 16; o++) begin : g_queue
    logic pop;
    logic append;
    logic one_left;
    logic none_left;
    logic second_arriving;

    assign pop             = |(grant_valid_q & {grant_output_q[3] == o, grant_output_q[2] == o,
                                                grant_output_q[1] == o, grant_output_q[0] == o});
    assign append          = link_valid_q & (link_dest_q == o);
    assign one_left        = pop ? (count_q[o] == 11'd2) : (count_q[o] == 11'd1);
    assign none_left       = ~multiple[o] & (pop | ~nonempty[o]);
    assign second_arriving = capture_valid_q & (capture_voq_q == o);

    // Form both neighbours of the count bit by bit, so that each bit waits for a
    // short AND or OR of the bits below instead of a carry chain behind pop and append
    logic [10:0] count_up;
    logic [10:0] count_down;

    assign count_up[0]   = ~count_q[o][0];
    assign count_down[0] = ~count_q[o][0];

    for (genvar b = 1; b < 11; b++) begin : g_bit
      assign count_up[b]   = count_q[o][b] ^ (&count_q[o][b-1:0]);
      assign count_down[b] = count_q[o][b] ^ ~(|count_q[o][b-1:0]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[o] <= 11'd0;
      end
      else if (pop && !append) begin
        count_q[o] <= count_down;
      end
      else if (append && !pop) begin
        count_q[o] <= count_up;
      end
    end

    // A pop whose prefetch is still arriving takes the register file output
    always_ff @(posedge clk) begin
      if (pop && multiple[o]) begin
        head_q[o] <= second_arriving ? capture_pointer : second_q[o];
      end
      else if (append && none_left) begin
        head_q[o] <= link_cell_q;
      end
    end

    always_ff @(posedge clk) begin
      if (append && one_left) begin
        second_q[o] <= link_cell_q;
      end
      else if (second_arriving) begin
        second_q[o] <= capture_pointer;
      end
    end

    always_ff @(posedge clk) begin
      if (append) begin
        tail_q[o] <= link_cell_q;
      end
    end
  end

  // Write next pointers, four to a word, one file per bank group
  logic        next_write;
  logic [9:0]  next_tail;
  logic [63:0] next_write_data;
  logic [63:0] next_write_mask;

  assign next_tail  = tail_q[link_dest_q];
  assign next_write = link_valid_q & nonempty[link_dest_q];

  for (genvar k = 0; k < 4; k++) begin : g_next_lane
    assign next_write_data[16*k+:16] = {6'd0, link_cell_q};
    assign next_write_mask[16*k+:16] = {6'd0, {10{next_tail[1:0] == k}}};
  end

  for (genvar b = 0; b < 2; b++) begin : g_next
    xbs_rf_128x64 u_next_rf (
      .clk          (clk),
      .read_enable  (fetch_valid & (fetch_pointer[9] == b)),
      .read_address (fetch_pointer[8:2]),
      .read_data    (next_word[b]),
      .write_enable (next_write & (next_tail[9] == b)),
      .write_address(next_tail[8:2]),
      .write_data   (next_write_data),
      .write_mask   (next_write_mask)
    );
  end

  // Sweep the free lists after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initializing_q <= 1'b1;
      init_word_q    <= 7'd0;
    end
    else if (initializing_q) begin
      initializing_q <= initializing_next;
      init_word_q    <= init_word_q + 7'd1;
    end
  end

  assign initializing_next = initializing_q & (init_word_q != 7'd127);

  // Release a cell once its read is issued
  logic       release_valid_q;
  logic [9:0] release_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
    end
    else begin
      release_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      release_pointer_q <= {read_pair, read_address};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_free
    xbs_free_list #(
      .GROUP_CELLS(CELLS / 2)
    ) u_free_list (
      .clk          (clk),
      .rst_n        (rst_n),
      .initializing (initializing_q),
      .init_word    (init_word_q),
      .release_valid(release_valid_q & (release_pointer_q[9] == b)),
      .release_index(release_pointer_q[8:0]),
      .allocate     (write_done & (write_bank == b)),
      .available    (available[b]),
      .free_index   (free_index[b]),
      .free_count   (free_count[b])
    );
  end

  // Grant words arrive one per cell time, each output at most once
  one_word_per_cell_time: assert property (@(posedge clk) disable iff (!rst_n)
    !word_start || phase_q == 3'd0);
  grant_only_queued: assert property (@(posedge clk) disable iff (!rst_n)
    (!grant_valid_q[0] || nonempty[grant_output_q[0]])
    && (!grant_valid_q[1] || nonempty[grant_output_q[1]])
    && (!grant_valid_q[2] || nonempty[grant_output_q[2]])
    && (!grant_valid_q[3] || nonempty[grant_output_q[3]]));
  grant_outputs_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(grant_valid_q[0] && grant_valid_q[1] && grant_output_q[0] == grant_output_q[1])
    && !(grant_valid_q[0] && grant_valid_q[2] && grant_output_q[0] == grant_output_q[2])
    && !(grant_valid_q[0] && grant_valid_q[3] && grant_output_q[0] == grant_output_q[3])
    && !(grant_valid_q[1] && grant_valid_q[2] && grant_output_q[1] == grant_output_q[2])
    && !(grant_valid_q[1] && grant_valid_q[3] && grant_output_q[1] == grant_output_q[3])
    && !(grant_valid_q[2] && grant_valid_q[3] && grant_output_q[2] == grant_output_q[3]));
  // Prefetches never read a pointer that is written in the same cycle
  next_read_after_write: assert property (@(posedge clk) disable iff (!rst_n)
    !(fetch_valid && next_write) || fetch_pointer != next_tail);
  no_grant_in_sweep: assert property (@(posedge clk) disable iff (!rst_n)
    !initializing_q || grant_valid_q == 4'd0);
  head_pair_early: assert property (@(posedge clk) disable iff (!rst_n)
    !grant_valid_q[0] || head_pair_q == head_link[0][9:8]);

endmodule
