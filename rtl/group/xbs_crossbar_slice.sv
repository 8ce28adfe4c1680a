// Crossbar slice of four egress ports

module xbs_crossbar_slice (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] own_links,
  input  logic [255:0] lk_col_in,
  input  logic [511:0] lk_row_in,
  input  logic [19:0]  sc_xsel,
  input  logic [3:0]   eg_credit,
  output logic [3:0]   eg_valid,
  output logic [3:0]   eg_first,
  output logic [255:0] eg_data,
  output logic [3:0]   sc_credit
);

  // Order the link bus by source code: own, column, row, diagonal
  logic [1023:0] links;

  assign links = {lk_row_in[511:256], lk_row_in[255:0], lk_col_in, own_links};

  for (genvar e = 0; e < 4; e++) begin : g_egress
    xbs_egress_port u_egress_port (
      .clk       (clk),
      .port_rst_n(port_rst_n),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .links     (links),
      .xsel      (sc_xsel[5*e+:5]),
      .eg_valid  (eg_valid[e]),
      .eg_first  (eg_first[e]),
      .eg_data   (eg_data[64*e+:64])
    );
  end

  // Forward receiver credits to the scheduler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_credit <= 4'd0;
    end
    else begin
      sc_credit <= eg_credit;
    end
  end

endmodule
