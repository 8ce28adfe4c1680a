// Lone-cell latency at the plane's ports

`timescale 1ns / 1ps

module xbs_plane_latency_tb;

  localparam real CLK_NS = 1.111;
  localparam real PCLK_NS = 10.0;
  localparam real DRIVE_NS = 0.222;
  localparam int  RESET_CYCLES = 8;
  localparam int  READY_TIMEOUT = 400;
  localparam int  CELL_TIMEOUT = 60;
  localparam int  GRANT_TO_EGRESS_LIMIT = 9;

  // One cell from each source position: own, column, row and diagonal group
  localparam int CELLS = 4;
  localparam int SOURCES [CELLS] = '{0, 4, 8, 12};
  localparam int OUTPUTS [CELLS] = '{1, 2, 3, 0};

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic [15:0]   ig_valid = '0;
  wire  [15:0]   ig_ready;
  logic [15:0]   ig_first = '0;
  logic [1023:0] ig_data = '0;
  logic [63:0]   ig_dest = '0;
  wire  [15:0]   eg_valid;
  wire  [15:0]   eg_first;
  wire  [1023:0] eg_data;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire  [575:0]  pt_out;
  wire  [19:0]   scan_out;

  int edge_count = 0;
  int failures = 0;

  xbs_plane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .ig_valid    (ig_valid),
    .ig_ready    (ig_ready),
    .ig_first    (ig_first),
    .ig_data     (ig_data),
    .ig_dest     (ig_dest),
    .eg_valid    (eg_valid),
    .eg_first    (eg_first),
    .eg_data     (eg_data),
    .eg_credit   ('0),
    .pt_in       ('0),
    .pt_out      (pt_out),
    .apb_paddr   ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Grant words at the partitions' inputs, straight from the scheduler's
  // grant register
  wire [79:0] grants = {dut.u_group3.sc_grant, dut.u_group2.sc_grant,
                        dut.u_group1.sc_grant, dut.u_group0.sc_grant};

  always #(CLK_NS / 2.0) clk = ~clk;
  always #(PCLK_NS / 2.0) pclk = ~pclk;

  always @(posedge clk) edge_count++;

  function automatic logic [63:0] beat_data(int number, int beat);
    return {16'hCE11, 16'(number), 16'(beat), 16'(SOURCES[number])};
  endfunction

  task automatic fail(string message);
    failures++;
    $error("latency: FAIL: %s", message);
  endtask

  // Send one cell and follow it to its egress port. Each value is read a
  // little after an edge, so an event seen there was loaded at that edge.
  task automatic lone_cell(int number);
    int source;
    int output_port;
    int group;
    int first_beat_edge;
    int last_beat_edge;
    int grant_edge;
    int egress_edge;
    int sample_edge;
    int beat;
    int waited;
    logic ready;

    source = SOURCES[number];
    output_port = OUTPUTS[number];
    group = source / 4;
    first_beat_edge = -1;
    last_beat_edge = -1;
    grant_edge = -1;
    egress_edge = -1;

    // Drive the four beats, each held until an edge takes it
    for (beat = 0; beat < 4; beat++) begin
      ig_valid[source] = 1'b1;
      ig_first[source] = beat == 0;
      ig_dest[4*source+:4] = output_port[3:0];
      ig_data[64*source+:64] = beat_data(number, beat);
      waited = 0;
      do begin
        ready = ig_ready[source];
        @(posedge clk);
        #(DRIVE_NS);
        waited++;
      end while (ready !== 1'b1 && waited < CELL_TIMEOUT);
      if (ready !== 1'b1) begin
        fail($sformatf("cell %0d: port %0d not ready for beat %0d", number, source, beat));
        return;
      end
      if (beat == 0)
        first_beat_edge = edge_count;
      last_beat_edge = edge_count;
    end
    ig_valid[source] = 1'b0;
    ig_first[source] = 1'b0;

    // Watch the source group's grant word and the egress port
    beat = 0;
    for (waited = 0; waited < CELL_TIMEOUT && beat < 4; waited++) begin
      for (int link = 0; link < 4; link++) begin
        if (grants[20*group+5*link+4] === 1'b1 && grant_edge < 0) begin
          grant_edge = edge_count;
          if (grants[20*group+5*link+:4] !== output_port[3:0])
            fail($sformatf("cell %0d: group %0d link %0d granted to output %0d, not %0d",
                           number, group, link, grants[20*group+5*link+:4], output_port));
        end
      end
      if ($isunknown(eg_valid[output_port]))
        fail($sformatf("cell %0d: eg_valid[%0d] unknown at edge %0d", number, output_port, edge_count));
      if (eg_valid[output_port] === 1'b1) begin
        if (beat == 0) begin
          egress_edge = edge_count;
          if (eg_first[output_port] !== 1'b1)
            fail($sformatf("cell %0d: first egress beat without eg_first", number));
        end
        if (eg_data[64*output_port+:64] !== beat_data(number, beat))
          fail($sformatf("cell %0d: egress beat %0d is %h, sent %h", number, beat,
                         eg_data[64*output_port+:64], beat_data(number, beat)));
        beat++;
      end
      @(posedge clk);
      #(DRIVE_NS);
    end

    // The receiver samples the first beat one edge after the output register
    // loads it
    sample_edge = egress_edge + 1;
    if (grant_edge < 0 || egress_edge < 0 || beat != 4) begin
      fail($sformatf("cell %0d from port %0d to output %0d: grant at edge %0d, %0d egress beats seen",
                     number, source, output_port, grant_edge, beat));
    end
    else begin
      $display("latency: cell %0d, port %0d to output %0d: beats in at edges %0d to %0d, grant at %0d, first egress beat sampled at %0d",
               number, source, output_port, first_beat_edge, last_beat_edge, grant_edge, sample_edge);
      $display("latency: cell %0d: grant to first egress beat %0d cycles, last ingress beat to first egress beat %0d cycles",
               number, sample_edge - grant_edge, sample_edge - last_beat_edge);
      if (sample_edge - grant_edge > GRANT_TO_EGRESS_LIMIT)
        fail($sformatf("cell %0d: grant to first egress beat %0d cycles, at most %0d",
                       number, sample_edge - grant_edge, GRANT_TO_EGRESS_LIMIT));
    end
  endtask

  initial begin
    // Reset both domains, then wait for the ports to open. The RTL's
    // assertions stay off until the reset has reached every register.
    $assertoff(0);
    repeat (RESET_CYCLES) @(posedge clk);
    $asserton(0);
    #(DRIVE_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    while (ig_ready !== '1 && edge_count < READY_TIMEOUT) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
    if (ig_ready !== '1) begin
      $error("latency: FAIL: ig_ready is %h at edge %0d, after the reset and initialization", ig_ready, edge_count);
      $finish;
    end
    $display("latency: all ports ready at edge %0d", edge_count);

    // Each cell alone in the plane
    for (int number = 0; number < CELLS; number++) begin
      lone_cell(number);
      repeat (8) @(posedge clk);
      #(DRIVE_NS);
    end

    if (failures == 0)
      $display("latency: PASS, %0d lone cells", CELLS);
    else
      $error("latency: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
