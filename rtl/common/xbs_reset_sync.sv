// Reset synchronizer

module xbs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  // Take both edges of the reset through two flops, so that the reset tree
  // changes only after a clock edge and every path from it is timed.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Bypass in test mode so that scan controls the reset. The select is built
  // from kit cells, because synthesis folded a plain multiplexer into a gate
  // that passed the raw reset to the tree with test_mode at 0.
  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(test_mode_n),
    .B2(stage2),
    .Y (rst_n_out)
  );

endmodule
