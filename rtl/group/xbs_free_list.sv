// Free cell list of one bank group

module xbs_free_list #(
  parameter int GROUP_CELLS = 512
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       initializing,
  input  logic [6:0] init_word,
  input  logic       release_valid,
  input  logic [8:0] release_index,
  input  logic       allocate,
  output logic       available,
  output logic [8:0] free_index,
  output logic [9:0] free_count
);

  logic [9:0]  write_pointer_q;
  logic [9:0]  read_pointer_q;
  logic        fetch;
  logic        fetch_pending_q;
  logic [1:0]  fetch_lane_q;
  logic [63:0] read_word;
  logic [8:0]  fetched;
  logic [1:0]  queued_q;
  logic [8:0]  queue_q [3];
  logic [1:0]  queued_after_pop;
  logic        rf_write;
  logic [6:0]  rf_write_address;
  logic [63:0] rf_write_data;
  logic [63:0] rf_write_mask;

  // Fill every word with four consecutive cells during initialization
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (initializing) begin
        rf_write_data[16*k+:16] = {7'd0, init_word, 2'(k)};
        rf_write_mask[16*k+:16] = {7'd0, {9{32'({init_word, 2'(k)}) < GROUP_CELLS}}};
      end
      else begin
        rf_write_data[16*k+:16] = {7'd0, release_index};
        rf_write_mask[16*k+:16] = {7'd0, {9{write_pointer_q[1:0] == 2'(k)}}};
      end
    end
  end

  assign rf_write         = initializing | release_valid;
  assign rf_write_address = initializing ? init_word : write_pointer_q[8:2];

  // Keep up to three free pointers queued. The fetch is decided before this cycle's
  // allocation is known, and with two entries back-to-back allocations would stall.
  assign fetch = ~initializing & (write_pointer_q != read_pointer_q)
               & ({1'b0, queued_q} + {1'b0, fetch_pending_q} < 3'd3);

  xbs_rf_128x64 u_rf (
    .clk          (clk),
    .read_enable  (fetch),
    .read_address (read_pointer_q[8:2]),
    .read_data    (read_word),
    .write_enable (rf_write),
    .write_address(rf_write_address),
    .write_data   (rf_write_data),
    .write_mask   (rf_write_mask)
  );

  assign fetched = read_word[16*fetch_lane_q+:9];

  // Start the FIFO pointers where the sweep leaves them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 10'(GROUP_CELLS);
    end
    else if (release_valid) begin
      write_pointer_q <= write_pointer_q + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q  <= 10'd0;
      fetch_pending_q <= 1'b0;
    end
    else begin
      if (fetch) begin
        read_pointer_q <= read_pointer_q + 10'd1;
      end
      fetch_pending_q <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_lane_q <= read_pointer_q[1:0];
    end
  end

  // Pop the head, then append the pointer that arrives
  assign queued_after_pop = queued_q - 2'(allocate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_q <= 2'd0;
    end
    else begin
      queued_q <= queued_after_pop + 2'(fetch_pending_q);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pending_q && queued_after_pop == 2'd0) begin
      queue_q[0] <= fetched;
    end
    else if (allocate) begin
      queue_q[0] <= queue_q[1];
    end

    if (fetch_pending_q && queued_after_pop == 2'd1) begin
      queue_q[1] <= fetched;
    end
    else if (allocate) begin
      queue_q[1] <= queue_q[2];
    end

    if (fetch_pending_q && queued_after_pop == 2'd2) begin
      queue_q[2] <= fetched;
    end
  end

  assign available  = queued_q != 2'd0;
  assign free_index = queue_q[0];

  // Count free cells, queued ones included. Both neighbours are formed bit by bit,
  // because the allocation arrives late in the cycle.
  logic [9:0] count_up;
  logic [9:0] count_down;

  assign count_up[0]   = ~free_count[0];
  assign count_down[0] = ~free_count[0];

  for (genvar b = 1; b < 10; b++) begin : g_bit
    assign count_up[b]   = free_count[b] ^ (&free_count[b-1:0]);
    assign count_down[b] = free_count[b] ^ ~(|free_count[b-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 10'(GROUP_CELLS);
    end
    else if (release_valid && !allocate) begin
      free_count <= count_up;
    end
    else if (allocate && !release_valid) begin
      free_count <= count_down;
    end
  end

  allocate_available: assert property (@(posedge clk) disable iff (!rst_n) !allocate || available);
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) free_count <= 10'(GROUP_CELLS));
  no_release_in_sweep: assert property (@(posedge clk) disable iff (!rst_n) !(initializing && release_valid));
  not_freed_twice: assert property (@(posedge clk) disable iff (!rst_n)
    !(allocate && release_valid) || free_index != release_index);

endmodule
