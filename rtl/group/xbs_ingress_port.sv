// Ingress port with two cell registers

module xbs_ingress_port (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         initializing_next,
  input  logic         ig_valid,
  output logic         ig_ready,
  input  logic         ig_first,
  input  logic [63:0]  ig_data,
  input  logic [3:0]   ig_dest,
  output logic         cell_valid,
  output logic [255:0] cell_data,
  output logic [3:0]   cell_dest,
  input  logic         cell_take,
  output logic         cell_accepted
);

  logic         ready_q;
  logic         open_q;
  logic [1:0]   beat_q;
  logic         head_full_q;
  logic         waiting_q;
  logic         accept;
  logic         start;
  logic         append;
  logic         complete;
  logic         move;
  logic         finish;
  logic         waiting_next;
  logic         assembly_clk;
  logic         head_clk;
  logic [255:0] assembly_q;
  logic [255:0] assembled;
  logic [3:0]   assembly_dest_q;

  assign ig_ready = ready_q;

  assign accept   = ig_valid & ig_ready;
  assign start    = accept & ig_first;
  assign append   = accept & ~ig_first & open_q;
  assign complete = append & (beat_q == 2'd3);

  // Frame beats into cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      beat_q <= 2'd0;
    end
    else if (start) begin
      open_q <= 1'b1;
      beat_q <= 2'd1;
    end
    else if (complete) begin
      open_q <= 1'b0;
      beat_q <= 2'd0;
    end
    else if (append) begin
      beat_q <= beat_q + 2'd1;
    end
  end

  // Shift beats into the assembly register
  assign assembled = {ig_data, assembly_q[255:64]};

  xbs_clock_gate u_assembly_gate (
    .clk        (clk),
    .enable     (start | append),
    .test_enable(scan_en),
    .gated_clk  (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly_q <= assembled;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      assembly_dest_q <= ig_dest;
    end
  end

  // Load the head register from the last beat or from a waiting cell
  assign move   = cell_take & waiting_q;
  assign finish = complete & (~head_full_q | cell_take);

  xbs_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (move | finish),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    cell_data <= waiting_q ? assembly_q : assembled;
    cell_dest <= assembly_dest_q;
  end

  // A complete cell waits in the assembly register while the head is full
  assign waiting_next = (waiting_q & ~cell_take) | (complete & head_full_q & ~cell_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full_q <= 1'b0;
      waiting_q   <= 1'b0;
    end
    else begin
      head_full_q <= (head_full_q & ~cell_take) | move | finish;
      waiting_q   <= waiting_next;
    end
  end

  // Drop ready at the first edge of the port reset, one edge ahead of the rest
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= ~initializing_next & ~waiting_next;
    end
  end

  assign cell_valid = head_full_q;

  // Count the cell at its fourth beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_accepted <= 1'b0;
    end
    else begin
      cell_accepted <= complete;
    end
  end

  // No beat is taken while the cell logic is in reset
  ready_in_reset: assert property (@(posedge clk) !rst_n |-> !ig_ready);
  take_valid: assert property (@(posedge clk) disable iff (!rst_n) !cell_take || head_full_q);
  assembly_kept: assert property (@(posedge clk) disable iff (!rst_n) !(waiting_q && accept));

endmodule
