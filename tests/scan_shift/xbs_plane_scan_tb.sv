// Plane scan shift

`timescale 1ns / 1ps

module xbs_plane_scan_tb;

  logic        clk;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  // Chains 0 to 18 shift on clk and chain 19 on pclk, and both clocks come
  // from the one shift clock
  scan_shift_checker #(.CHAINS(20)) shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold scan_en and test_mode high, the resets inactive and the functional
  // inputs low
  xbs_plane dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (clk),
    .presetn     (1'b1),
    .ig_valid    ('0),
    .ig_ready    (),
    .ig_first    ('0),
    .ig_data     ('0),
    .ig_dest     ('0),
    .eg_valid    (),
    .eg_first    (),
    .eg_data     (),
    .eg_credit   ('0),
    .pt_in       ('0),
    .pt_out      (),
    .apb_paddr   ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
