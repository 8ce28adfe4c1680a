// Fabric plane top level

module xbs_plane #(
  parameter int EG_CREDITS = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic [15:0]   ig_valid,
  output logic [15:0]   ig_ready,
  input  logic [15:0]   ig_first,
  input  logic [1023:0] ig_data,
  input  logic [63:0]   ig_dest,
  output logic [15:0]   eg_valid,
  output logic [15:0]   eg_first,
  output logic [1023:0] eg_data,
  input  logic [15:0]   eg_credit,
  input  logic [575:0]  pt_in,
  output logic [575:0]  pt_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]   scan_out
);

  logic         core_rst_n;
  logic         apb_rst_n;
  logic [255:0] lk_col_out0;
  logic [255:0] lk_col_out1;
  logic [255:0] lk_col_out2;
  logic [255:0] lk_col_out3;
  logic [511:0] lk_row_out0;
  logic [511:0] lk_row_out1;
  logic [511:0] lk_row_out2;
  logic [511:0] lk_row_out3;
  logic [63:0]  req_valid;
  logic [63:0]  req_multi;
  logic [79:0]  grant;
  logic [79:0]  xsel;
  logic [15:0]  credit_return;
  logic [15:0]  ig_cell;
  logic [15:0]  credit_available;
  logic [15:0]  credit_take;
  logic [63:0]  grant_matrix;
  logic         count_request;
  logic [6:0]   count_index;
  logic         count_acknowledge;
  logic [63:0]  count_total;
  logic         core_ready;
  logic         ram0_enable;
  logic         ram0_write;
  logic [6:0]   ram0_address;
  logic [63:0]  ram0_write_data;
  logic [63:0]  ram0_read_data;
  logic         ram1_enable;
  logic         ram1_write;
  logic [6:0]   ram1_address;
  logic [63:0]  ram1_write_data;
  logic [63:0]  ram1_read_data;
  logic [575:0] pt_middle;

  // Synchronize the resets
  xbs_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  xbs_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Place the partitions around the link spine. The base scheduler has no
  // priority level, so sc_req_prio is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  xbs_group u_group0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ig_valid     (ig_valid[3:0]),
    .ig_ready     (ig_ready[3:0]),
    .ig_first     (ig_first[3:0]),
    .ig_data      (ig_data[255:0]),
    .ig_dest      (ig_dest[15:0]),
    .eg_valid     (eg_valid[3:0]),
    .eg_first     (eg_first[3:0]),
    .eg_data      (eg_data[255:0]),
    .eg_credit    (eg_credit[3:0]),
    .lk_col_out   (lk_col_out0),
    .lk_col_in    (lk_col_out1),
    .lk_row_out   (lk_row_out0),
    .lk_row_in    (lk_row_out2),
    .sc_req_valid (req_valid[15:0]),
    .sc_req_multi (req_multi[15:0]),
    .sc_req_prio  (),
    .sc_grant     (grant[19:0]),
    .sc_xsel      (xsel[19:0]),
    .sc_credit    (credit_return[3:0]),
    .sc_ig_cell   (ig_cell[3:0]),
    .sc_thresh    (11'd0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  xbs_group u_group1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ig_valid     (ig_valid[7:4]),
    .ig_ready     (ig_ready[7:4]),
    .ig_first     (ig_first[7:4]),
    .ig_data      (ig_data[511:256]),
    .ig_dest      (ig_dest[31:16]),
    .eg_valid     (eg_valid[7:4]),
    .eg_first     (eg_first[7:4]),
    .eg_data      (eg_data[511:256]),
    .eg_credit    (eg_credit[7:4]),
    .lk_col_out   (lk_col_out1),
    .lk_col_in    (lk_col_out0),
    .lk_row_out   (lk_row_out1),
    .lk_row_in    (lk_row_out3),
    .sc_req_valid (req_valid[31:16]),
    .sc_req_multi (req_multi[31:16]),
    .sc_req_prio  (),
    .sc_grant     (grant[39:20]),
    .sc_xsel      (xsel[39:20]),
    .sc_credit    (credit_return[7:4]),
    .sc_ig_cell   (ig_cell[7:4]),
    .sc_thresh    (11'd0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  xbs_group u_group2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ig_valid     (ig_valid[11:8]),
    .ig_ready     (ig_ready[11:8]),
    .ig_first     (ig_first[11:8]),
    .ig_data      (ig_data[767:512]),
    .ig_dest      (ig_dest[47:32]),
    .eg_valid     (eg_valid[11:8]),
    .eg_first     (eg_first[11:8]),
    .eg_data      (eg_data[767:512]),
    .eg_credit    (eg_credit[11:8]),
    .lk_col_out   (lk_col_out2),
    .lk_col_in    (lk_col_out3),
    .lk_row_out   (lk_row_out2),
    .lk_row_in    (lk_row_out0),
    .sc_req_valid (req_valid[47:32]),
    .sc_req_multi (req_multi[47:32]),
    .sc_req_prio  (),
    .sc_grant     (grant[59:40]),
    .sc_xsel      (xsel[59:40]),
    .sc_credit    (credit_return[11:8]),
    .sc_ig_cell   (ig_cell[11:8]),
    .sc_thresh    (11'd0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  xbs_group u_group3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ig_valid     (ig_valid[15:12]),
    .ig_ready     (ig_ready[15:12]),
    .ig_first     (ig_first[15:12]),
    .ig_data      (ig_data[1023:768]),
    .ig_dest      (ig_dest[63:48]),
    .eg_valid     (eg_valid[15:12]),
    .eg_first     (eg_first[15:12]),
    .eg_data      (eg_data[1023:768]),
    .eg_credit    (eg_credit[15:12]),
    .lk_col_out   (lk_col_out3),
    .lk_col_in    (lk_col_out2),
    .lk_row_out   (lk_row_out3),
    .lk_row_in    (lk_row_out1),
    .sc_req_valid (req_valid[63:48]),
    .sc_req_multi (req_multi[63:48]),
    .sc_req_prio  (),
    .sc_grant     (grant[79:60]),
    .sc_xsel      (xsel[79:60]),
    .sc_credit    (credit_return[15:12]),
    .sc_ig_cell   (ig_cell[15:12]),
    .sc_thresh    (11'd0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Tie the top's own scan outputs until its chains are stitched
  assign scan_out[19:16] = 4'd0;

  // Schedule the cells
  xbs_scheduler u_sched (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sc_req_valid     (req_valid),
    .sc_req_multi     (req_multi),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .sc_grant         (grant),
    .sc_xsel          (xsel),
    .grant_matrix     (grant_matrix)
  );

  xbs_credit #(
    .EG_CREDITS (EG_CREDITS)
  ) u_credit (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .sc_credit (credit_return),
    .take      (credit_take),
    .available (credit_available)
  );

  // Count cells into the two counter memories
  xbs_counters u_counters (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .grant_matrix      (grant_matrix),
    .sc_ig_cell        (ig_cell),
    .count_request     (count_request),
    .count_index       (count_index),
    .count_acknowledge (count_acknowledge),
    .count_total       (count_total),
    .core_ready        (core_ready),
    .ram0_enable       (ram0_enable),
    .ram0_write        (ram0_write),
    .ram0_address      (ram0_address),
    .ram0_write_data   (ram0_write_data),
    .ram0_read_data    (ram0_read_data),
    .ram1_enable       (ram1_enable),
    .ram1_write        (ram1_write),
    .ram1_address      (ram1_address),
    .ram1_write_data   (ram1_write_data),
    .ram1_read_data    (ram1_read_data)
  );

  xbs_sram_128x64 u_count_ram0 (
    .clk        (clk),
    .enable     (ram0_enable),
    .write      (ram0_write),
    .address    (ram0_address),
    .write_data (ram0_write_data),
    .read_data  (ram0_read_data)
  );

  xbs_sram_128x64 u_count_ram1 (
    .clk        (clk),
    .enable     (ram1_enable),
    .write      (ram1_write),
    .address    (ram1_address),
    .write_data (ram1_write_data),
    .read_data  (ram1_read_data)
  );

  // Serve the register bus
  xbs_apb u_apb (
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .scan_en           (scan_en),
    .apb_paddr         (apb_paddr[11:2]),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_ready        (core_ready),
    .count_request     (count_request),
    .count_index       (count_index),
    .count_acknowledge (count_acknowledge),
    .count_total       (count_total)
  );

  // Carry the pass-through bus from the north edge to the south edge
  xbs_pass_stage u_pass_north (
    .clk (clk),
    .d   (pt_in),
    .q   (pt_middle)
  );

  xbs_pass_stage u_pass_south (
    .clk (clk),
    .d   (pt_middle),
    .q   (pt_out)
  );

  // The partitions reset one edge after the top, so a core reset that the
  // synchronizer passes for a single edge would leave them out of step.
  core_reset_width: assert property (@(posedge clk) $fell(core_rst_n) |=> !core_rst_n)
    else $error("core reset held for less than two clk edges");

  // Check the grant-to-egress latency. A core reset within the eight cycles
  // flushes the cell, so such a grant is left out.
  property first_beat(logic granted, logic egress);
    @(posedge clk) disable iff (!core_rst_n)
      $past(granted, 8) && $past(core_rst_n, 8) && $past(core_rst_n, 7) && $past(core_rst_n, 6) && $past(core_rst_n, 5)
      && $past(core_rst_n, 4) && $past(core_rst_n, 3) && $past(core_rst_n, 2) && $past(core_rst_n, 1) |-> egress;
  endproperty

  for (genvar g = 0; g < 4; g++) begin : g_check_group
    for (genvar o = 0; o < 16; o++) begin : g_check_output
      assert property (first_beat(grant_matrix[16*g + o], eg_valid[o] && eg_first[o]))
        else $error("cell from group %0d to output %0d missed its first egress beat", g, o);
    end
  end

endmodule
