// Simulation model of fakeram_256x128

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Write or read one word, and hold the read data otherwise
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end
      else if (we_in === 1'b0) begin
        rd_out <= memory[addr_in];
      end
      else begin
        rd_out <= 'x;
      end
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
