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

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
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
