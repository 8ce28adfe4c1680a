// Partition scan shift

`timescale 1ns / 1ps

module xbs_group_scan_tb;

  logic       clk;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  scan_shift_checker #(.CHAINS(4)) shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold scan_en high, the reset inactive and the functional inputs low
  xbs_group dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .ig_valid   ('0),
    .ig_ready   (),
    .ig_first   ('0),
    .ig_data    ('0),
    .ig_dest    ('0),
    .eg_valid   (),
    .eg_first   (),
    .eg_data    (),
    .eg_credit  ('0),
    .lk_col_out (),
    .lk_col_in  ('0),
    .lk_row_out (),
    .lk_row_in  ('0),
    .sc_req_valid (),
    .sc_req_multi (),
    .sc_req_prio  (),
    .sc_grant   ('0),
    .sc_xsel    ('0),
    .sc_credit  (),
    .sc_ig_cell (),
    .sc_thresh  ('0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
