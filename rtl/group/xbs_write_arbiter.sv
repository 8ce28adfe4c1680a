// Round-robin choice of the next cell to write

module xbs_write_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        cell_valid,
  input  logic [3:0][255:0] cell_data,
  input  logic [3:0][3:0]   cell_dest,
  input  logic              write_done,
  output logic              write_request,
  output logic [255:0]      write_data,
  output logic [3:0]        write_dest,
  output logic [3:0]        cell_take
);

  logic [1:0] next_q;
  logic [1:0] chosen;

  // Pick the first waiting port at or after the pointer
  always_comb begin
    chosen = next_q;
    for (int k = 3; k >= 0; k--) begin
      if (cell_valid[2'(next_q + 2'(k))]) begin
        chosen = 2'(next_q + 2'(k));
      end
    end
  end

  assign write_request = |cell_valid;
  assign write_data    = cell_data[chosen];
  assign write_dest    = cell_dest[chosen];

  for (genvar p = 0; p < 4; p++) begin : g_take
    assign cell_take[p] = write_done & (chosen == p);
  end

  // Move the pointer past the port just served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_q <= 2'd0;
    end
    else if (write_done) begin
      next_q <= chosen + 2'd1;
    end
  end

endmodule
