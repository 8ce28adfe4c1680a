// Input group and crossbar slice

module xbs_group #(
  parameter int CELLS = 1024
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   ig_valid,
  output logic [3:0]   ig_ready,
  input  logic [3:0]   ig_first,
  input  logic [255:0] ig_data,
  input  logic [15:0]  ig_dest,
  output logic [3:0]   eg_valid,
  output logic [3:0]   eg_first,
  output logic [255:0] eg_data,
  input  logic [3:0]   eg_credit,
  output logic [255:0] lk_col_out,
  input  logic [255:0] lk_col_in,
  output logic [511:0] lk_row_out,
  input  logic [511:0] lk_row_in,
  output logic [15:0]  sc_req_valid,
  output logic [15:0]  sc_req_multi,
  output logic [15:0]  sc_req_prio,
  input  logic [19:0]  sc_grant,
  input  logic [19:0]  sc_xsel,
  output logic [3:0]   sc_credit,
  output logic [3:0]   sc_ig_cell,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  sc_thresh,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic                inner_rst_n;
  logic                initializing_next;
  logic [3:0]          cell_valid;
  logic [3:0][255:0]   cell_data;
  logic [3:0][3:0]     cell_dest;
  logic [3:0]          cell_take;
  logic                write_request;
  logic [255:0]        write_data;
  logic [3:0]          write_dest;
  logic                write_done;
  logic                write_bank;
  logic [1:0][8:0]     free_index;
  logic                read_valid;
  logic [1:0]          read_pair;
  logic [7:0]          read_address;
  logic [1:0]          read_link;
  logic [3:0]          link_start;
  logic                read_data_valid;
  logic [1:0]          read_data_link;
  logic [255:0]        read_data;
  logic [255:0]        link_data;
  logic [15:0][10:0]   voq_count;

  // Delay the reset of the partition by one edge. The ig_ready and eg_valid
  // flops take rst_n directly, and a beat accepted at the last edge with
  // ig_ready high must still find the cell logic out of reset.
  always_ff @(posedge clk) begin
    inner_rst_n <= rst_n;
  end

  // Assemble cells at the ingress ports
  for (genvar q = 0; q < 4; q++) begin : g_ingress
    xbs_ingress_port u_ingress_port (
      .clk              (clk),
      .port_rst_n       (rst_n),
      .rst_n            (inner_rst_n),
      .scan_en          (scan_en),
      .initializing_next(initializing_next),
      .ig_valid         (ig_valid[q]),
      .ig_ready         (ig_ready[q]),
      .ig_first         (ig_first[q]),
      .ig_data          (ig_data[64*q+:64]),
      .ig_dest          (ig_dest[4*q+:4]),
      .cell_valid       (cell_valid[q]),
      .cell_data        (cell_data[q]),
      .cell_dest        (cell_dest[q]),
      .cell_take        (cell_take[q]),
      .cell_accepted    (sc_ig_cell[q])
    );
  end

  xbs_write_arbiter u_write_arbiter (
    .clk          (clk),
    .rst_n        (inner_rst_n),
    .cell_valid   (cell_valid),
    .cell_data    (cell_data),
    .cell_dest    (cell_dest),
    .write_done   (write_done),
    .write_request(write_request),
    .write_data   (write_data),
    .write_dest   (write_dest),
    .cell_take    (cell_take)
  );

  xbs_queue_manager #(
    .CELLS(CELLS)
  ) u_queue_manager (
    .clk              (clk),
    .rst_n            (inner_rst_n),
    .scan_en          (scan_en),
    .sc_grant         (sc_grant),
    .write_request    (write_request),
    .write_dest       (write_dest),
    .write_done       (write_done),
    .write_bank       (write_bank),
    .free_index       (free_index),
    .read_valid       (read_valid),
    .read_pair        (read_pair),
    .read_address     (read_address),
    .read_link        (read_link),
    .link_start       (link_start),
    .voq_count        (voq_count),
    .initializing_next(initializing_next)
  );

  xbs_cell_buffer u_cell_buffer (
    .clk            (clk),
    .rst_n          (inner_rst_n),
    .read_valid     (read_valid),
    .read_pair      (read_pair),
    .read_address   (read_address),
    .read_link      (read_link),
    .write_valid    (write_done),
    .write_bank     (write_bank),
    .free_index     (free_index),
    .write_data     (write_data),
    .read_data_valid(read_data_valid),
    .read_data_link (read_data_link),
    .read_data      (read_data)
  );

  xbs_link_output u_link_output (
    .clk            (clk),
    .rst_n          (inner_rst_n),
    .scan_en        (scan_en),
    .read_data_valid(read_data_valid),
    .read_data_link (read_data_link),
    .read_data      (read_data),
    .link_start     (link_start),
    .link_data      (link_data)
  );

  // Send own links on both hops and relay the column neighbour's links to the row
  assign lk_col_out = link_data;
  assign lk_row_out = {lk_col_in, link_data};

  xbs_crossbar_slice u_crossbar_slice (
    .clk       (clk),
    .port_rst_n(rst_n),
    .rst_n     (inner_rst_n),
    .scan_en   (scan_en),
    .own_links (link_data),
    .lk_col_in (lk_col_in),
    .lk_row_in (lk_row_in),
    .sc_xsel   (sc_xsel),
    .eg_credit (eg_credit),
    .eg_valid  (eg_valid),
    .eg_first  (eg_first),
    .eg_data   (eg_data),
    .sc_credit (sc_credit)
  );

  xbs_request u_request (
    .clk         (clk),
    .rst_n       (inner_rst_n),
    .voq_count   (voq_count),
    .sc_req_valid(sc_req_valid),
    .sc_req_multi(sc_req_multi),
    .sc_req_prio (sc_req_prio)
  );

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

endmodule
