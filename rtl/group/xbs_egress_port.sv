// Egress port select and output registers

module xbs_egress_port (
  input  logic          clk,
  input  logic          port_rst_n,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [1023:0] links,
  input  logic [4:0]    xsel,
  output logic          eg_valid,
  output logic          eg_first,
  output logic [63:0]   eg_data
);

  logic        start_q;
  logic [3:0]  source_q;
  logic [1:0]  remaining_q;
  logic        load;
  logic        select_valid_q;
  logic        select_first_q;
  logic [63:0] select_data_q;
  logic        select_clk;
  logic        output_clk;

  // Register the select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end
    else begin
      start_q <= xsel[4];
    end
  end

  always_ff @(posedge clk) begin
    if (xsel[4]) begin
      source_q <= xsel[3:0];
    end
  end

  // Count the three beats that follow beat 0
  assign load = start_q | (remaining_q != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= 2'd0;
    end
    else if (start_q) begin
      remaining_q <= 2'd3;
    end
    else if (remaining_q != 2'd0) begin
      remaining_q <= remaining_q - 2'd1;
    end
  end

  // Select one of 16 links into the first egress register at the inner corner
  xbs_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data_q <= links[64*source_q+:64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      select_first_q <= 1'b0;
    end
    else begin
      select_valid_q <= load;
      select_first_q <= start_q;
    end
  end

  // Repeat it in the output register at the egress pins
  xbs_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (select_valid_q),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    eg_data <= select_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_first <= 1'b0;
    end
    else begin
      eg_first <= select_first_q;
    end
  end

  // Drop valid at the first edge of the port reset, one edge ahead of the rest
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      eg_valid <= 1'b0;
    end
    else begin
      eg_valid <= select_valid_q;
    end
  end

  // No beat leaves after the select logic has been reset
  valid_after_reset: assert property (@(posedge clk) !rst_n |=> !eg_valid);

  // A new cell never cuts the previous one short
  cell_whole: assert property (@(posedge clk) disable iff (!rst_n)
    !start_q || remaining_q == 2'd0);

endmodule
