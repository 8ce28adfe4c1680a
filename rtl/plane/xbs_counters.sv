// Statistics counters and spill engine

module xbs_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] grant_matrix,
  input  logic [15:0] sc_ig_cell,
  input  logic        count_request,
  input  logic [6:0]  count_index,
  output logic        count_acknowledge,
  output logic [63:0] count_total,
  output logic        core_ready,
  output logic        ram0_enable,
  output logic        ram0_write,
  output logic [6:0]  ram0_address,
  output logic [63:0] ram0_write_data,
  input  logic [63:0] ram0_read_data,
  output logic        ram1_enable,
  output logic        ram1_write,
  output logic [6:0]  ram1_address,
  output logic [63:0] ram1_write_data,
  input  logic [63:0] ram1_read_data
);

  localparam int COUNTERS = 96;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = COUNTERS / GROUP_SIZE;

  logic [15:0] ingress_cell;
  logic [15:0] output_cell;
  logic [95:0] event_pulse;
  logic [63:0] queue_cell;
  logic [7:0]  count [COUNTERS];
  logic [6:0]  init_count;
  logic        clearing;
  logic        bank;
  logic [6:0]  sweep_index;
  logic        aligned;
  logic        apb_read;
  logic        sweep_read;
  logic [5:0]  read_address;
  logic        request_seen;
  logic        apb_waiting;
  logic [6:0]  apb_index;
  logic        read1_valid;
  logic        read1_apb;
  logic [6:0]  read1_index;
  logic        read2_valid;
  logic        read2_apb;
  logic [6:0]  read2_index;
  logic        write_valid;
  logic [6:0]  write_index;
  logic [63:0] read_total;
  logic [7:0]  group_count [GROUPS];
  logic [7:0]  spill_count;
  logic [63:0] sum;
  logic        total_load;
  logic        total_clk;
  logic        read0;
  logic        read1;
  logic        write0;
  logic        write1;

  // Gather the count events. The grants are registered here first, because
  // the scheduler sits at the centre of the plane and the counters at its
  // north edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_cell <= '0;
      queue_cell <= '0;
    end else begin
      ingress_cell <= sc_ig_cell;
      queue_cell <= grant_matrix;
    end
  end

  for (genvar o = 0; o < 16; o++) begin : g_output_cell
    assign output_cell[o] = queue_cell[o] | queue_cell[16 + o] | queue_cell[32 + o] | queue_cell[48 + o];
  end

  assign event_pulse = {output_cell, ingress_cell, queue_cell};

  // Clear the totals, then count out the initialization
  assign clearing = ~core_ready & ~init_count[6] & ~(init_count[5] & init_count[4]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      init_count <= init_count + 7'd1;
      core_ready <= &init_count;
    end
  end

  // Each memory alternates between read and write slots. A read of total i
  // goes to memory i mod 2, and its write follows three cycles later.
  assign aligned = ~clearing & (sweep_index[0] == bank);
  assign apb_read = aligned & apb_waiting & request_seen & (apb_index[0] == bank);
  assign sweep_read = aligned & ~apb_read;
  assign read_address = apb_read ? apb_index[6:1] : sweep_index[6:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank <= 1'b0;
      sweep_index <= '0;
    end else begin
      bank <= ~bank;
      if (sweep_read) begin
        sweep_index <= (sweep_index == 7'(COUNTERS - 1)) ? 7'd0 : sweep_index + 7'd1;
      end
    end
  end

  // Take an APB request and hold it until the read is issued
  xbs_sync u_request_sync (
    .clk (clk),
    .d   (count_request),
    .q   (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_waiting <= 1'b0;
      apb_index <= '0;
    end else if (!apb_waiting) begin
      if (request_seen && core_ready && !count_acknowledge && !read1_apb && !read2_apb) begin
        apb_waiting <= 1'b1;
        apb_index <= count_index;
      end
    end else if (apb_read || !request_seen) begin
      apb_waiting <= 1'b0;
    end
  end

  // Track the reads through the memory and the adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_apb <= 1'b0;
      read2_valid <= 1'b0;
      read2_apb <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read1_valid <= apb_read | sweep_read;
      read1_apb <= apb_read;
      read2_valid <= read1_valid;
      read2_apb <= read1_valid & read1_apb;
      write_valid <= read2_valid & ~read2_apb;
    end
  end

  always_ff @(posedge clk) begin
    read1_index <= apb_read ? apb_index : sweep_index;
    read2_index <= read1_index;
    write_index <= read2_index;
  end

  // Capture the total and the counter, and restart the counter. The counter
  // is captured in a register of its own group of eight, which stays zero in
  // every other group, so that the wide select across the north strip
  // becomes an OR of the group registers ahead of the adder.
  for (genvar k = 0; k < GROUPS; k++) begin : g_group
    always_ff @(posedge clk) begin
      if (read1_index[6:3] == 4'(k)) begin
        group_count[k] <= count[GROUP_SIZE * k + int'(read1_index[2:0])];
      end else begin
        group_count[k] <= '0;
      end
    end
  end

  always_comb begin
    spill_count = '0;
    for (int k = 0; k < GROUPS; k++) begin
      spill_count = spill_count | group_count[k];
    end
  end

  always_ff @(posedge clk) begin
    read_total <= read1_index[0] ? ram1_read_data : ram0_read_data;
    sum <= read_total + {56'd0, spill_count};
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (read1_valid && !read1_apb && read1_index == 7'(i)) begin
        count[i] <= {7'd0, event_pulse[i]};
      end else begin
        count[i] <= count[i] + {7'd0, event_pulse[i]};
      end
    end
  end

  // Drive the two memories
  assign read0 = (apb_read | sweep_read) & ~bank;
  assign read1 = (apb_read | sweep_read) & bank;
  assign write0 = write_valid & ~write_index[0];
  assign write1 = write_valid & write_index[0];

  assign ram0_enable = clearing | read0 | write0;
  assign ram0_write = clearing | write0;
  assign ram0_address = clearing ? init_count : {1'b0, write0 ? write_index[6:1] : read_address};
  assign ram0_write_data = {64{~clearing}} & sum;

  assign ram1_enable = clearing | read1 | write1;
  assign ram1_write = clearing | write1;
  assign ram1_address = clearing ? init_count : {1'b0, write1 ? write_index[6:1] : read_address};
  assign ram1_write_data = {64{~clearing}} & sum;

  // Answer the APB request
  assign total_load = read2_valid & read2_apb & request_seen;

  xbs_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_load),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    count_total <= read_total;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_acknowledge <= 1'b0;
    end else if (total_load) begin
      count_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      count_acknowledge <= 1'b0;
    end
  end

  // Check the memory schedule
  assert property (@(posedge clk) disable iff (!rst_n) !(read0 && write0) && !(read1 && write1))
    else $error("counter memory read and write in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) (apb_read || sweep_read) |-> (read_address < 6'd48))
    else $error("counter memory read beyond the totals");

endmodule
