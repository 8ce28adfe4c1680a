// Link cell stores and link registers

module xbs_link_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_data_valid,
  input  logic [1:0]   read_data_link,
  input  logic [255:0] read_data,
  input  logic [3:0]   link_start,
  output logic [255:0] link_data
);

  logic [3:0]       capture;
  logic [3:0]       sending_q;
  logic [1:0]       beat_q;
  logic [3:0]       last_beat;
  logic [3:0]       link_clk;
  logic [3:0][63:0] beat_data;

  for (genvar l = 0; l < 4; l++) begin : g_capture
    assign capture[l] = read_data_valid & (read_data_link == l);
  end

  // Step through the beats, shared by the links of one grant word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending_q <= 4'd0;
      beat_q    <= 2'd0;
    end
    else if (|link_start) begin
      sending_q <= link_start;
      beat_q    <= 2'd0;
    end
    else if (beat_q == 2'd3) begin
      sending_q <= 4'd0;
    end
    else if (|sending_q) begin
      beat_q <= beat_q + 2'd1;
    end
  end

  assign last_beat = (beat_q == 2'd3) ? sending_q : 4'd0;

  // Links 0 and 1 read their next cell while the current one is still sent
  for (genvar l = 0; l < 2; l++) begin : g_double
    logic         fill_q;
    logic         drain_q;
    logic [1:0]   store_clk;
    logic [255:0] store_data [2];

    for (genvar s = 0; s < 2; s++) begin : g_store
      logic [255:0] data_q;

      xbs_clock_gate u_store_gate (
        .clk        (clk),
        .enable     (capture[l] & (fill_q == s)),
        .test_enable(scan_en),
        .gated_clk  (store_clk[s])
      );

      always_ff @(posedge store_clk[s]) begin
        data_q <= read_data;
      end

      assign store_data[s] = data_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_q  <= 1'b0;
        drain_q <= 1'b0;
      end
      else begin
        fill_q  <= fill_q ^ capture[l];
        drain_q <= drain_q ^ last_beat[l];
      end
    end

    assign beat_data[l] = store_data[drain_q][64*beat_q+:64];
  end

  // Link 2 has a whole cell time between its read and its last beat
  logic         store2_clk;
  logic [255:0] store2_q;

  xbs_clock_gate u_store2_gate (
    .clk        (clk),
    .enable     (capture[2]),
    .test_enable(scan_en),
    .gated_clk  (store2_clk)
  );

  always_ff @(posedge store2_clk) begin
    store2_q <= read_data;
  end

  assign beat_data[2] = store2_q[64*beat_q+:64];

  // Link 3 sends beat 0 straight from the buffer output
  logic         store3_clk;
  logic [191:0] store3_q;

  xbs_clock_gate u_store3_gate (
    .clk        (clk),
    .enable     (capture[3]),
    .test_enable(scan_en),
    .gated_clk  (store3_clk)
  );

  always_ff @(posedge store3_clk) begin
    store3_q <= read_data[255:64];
  end

  always_comb begin
    case (beat_q)
      2'd0:    beat_data[3] = read_data[63:0];
      2'd1:    beat_data[3] = store3_q[63:0];
      2'd2:    beat_data[3] = store3_q[127:64];
      default: beat_data[3] = store3_q[191:128];
    endcase
  end

  // Load the link registers
  for (genvar l = 0; l < 4; l++) begin : g_link
    logic [63:0] data_q;

    xbs_clock_gate u_link_gate (
      .clk        (clk),
      .enable     (sending_q[l]),
      .test_enable(scan_en),
      .gated_clk  (link_clk[l])
    );

    always_ff @(posedge link_clk[l]) begin
      data_q <= beat_data[l];
    end

    assign link_data[64*l+:64] = data_q;
  end

  // A link never starts a cell while it still has beats to send
  link_free: assert property (@(posedge clk) disable iff (!rst_n)
    (link_start & sending_q & ~last_beat) == 4'd0);
  // Link 3 beat 0 is taken in the cycle its read data appears
  link3_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    !(sending_q[3] && beat_q == 2'd0) || (read_data_valid && read_data_link == 2'd3));

endmodule
