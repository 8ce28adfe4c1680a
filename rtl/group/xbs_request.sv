// Scheduler requests

module xbs_request (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0][10:0] voq_count,
  output logic [15:0]       sc_req_valid,
  output logic [15:0]       sc_req_multi,
  output logic [15:0]       sc_req_prio
);

  // Register one and two cells waiting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_req_valid <= 16'd0;
      sc_req_multi <= 16'd0;
    end
    else begin
      for (int o = 0; o < 16; o++) begin
        sc_req_valid[o] <= voq_count[o] != 11'd0;
        sc_req_multi[o] <= voq_count[o] > 11'd1;
      end
    end
  end

  // The base revision has no priority level
  assign sc_req_prio = 16'd0;

endmodule
