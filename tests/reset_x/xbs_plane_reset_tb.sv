// Plane control outputs after reset

`timescale 1ns / 1ps

module xbs_plane_reset_tb;

  localparam real       CLK_NS = 1.111;
  localparam real       PCLK_NS = 10.0;
  localparam real       PCLK_PHASE_NS = 3.3;
  localparam real       DRIVE_NS = 0.222;
  localparam real       APB_DRIVE_NS = 1.0;
  localparam int        CORE_RESET_CYCLES = 8;
  localparam int        APB_RESET_CYCLES = 3;
  localparam int        RUN_CYCLES = 800;
  localparam int        INIT_CYCLES = 128;
  localparam int        SPILL_CYCLES = 100;
  localparam int        APB_TIMEOUT = 100;
  localparam int        REPORT_EVERY = 100;
  localparam bit [31:0] ID_VALUE = 32'h5842_5300;
  localparam int        SENDERS [4] = '{0, 5, 10, 15};
  localparam int        CELLS_PER_SENDER = 2;

  // Edge of clk from which each output must be known. The reset is asserted
  // at time 0, before edge 1. ig_ready and eg_valid are ANDed with the
  // synchronized reset, which clears asynchronously, and scan_out is tied in
  // the RTL, so these three are checked from the assertion on (edge 0 is the
  // sample before the first edge). eg_first has a synchronous reset.
  localparam int KNOWN_IG_READY = 0;
  localparam int KNOWN_EG_VALID = 0;
  localparam int KNOWN_SCAN_OUT = 0;
  localparam int KNOWN_EG_FIRST = 1;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  // Plane ports
  logic [15:0]   ig_valid = '0;
  wire  [15:0]   ig_ready;
  logic [15:0]   ig_first = '0;
  logic [1023:0] ig_data = '0;
  logic [63:0]   ig_dest = '0;
  wire  [15:0]   eg_valid;
  wire  [15:0]   eg_first;
  wire  [1023:0] eg_data;
  logic [15:0]   eg_credit = '0;
  logic [575:0]  pt_in = '0;
  wire  [575:0]  pt_out;
  logic [11:0]   apb_paddr = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [31:0]   apb_pwdata = '0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  logic [19:0]   scan_in = '0;
  wire  [19:0]   scan_out;

  // Bench state
  int edge_count = 0;
  int passed = 0;
  int failed = 0;
  int core_release_edge = -1;
  bit apb_cleared = 1'b0;
  bit apb_released = 1'b0;
  int cells_sent = 0;
  int cells_out = 0;
  bit apb_done = 1'b0;
  bit traffic_done = 1'b0;

  xbs_plane u_plane (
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
    .eg_credit   (eg_credit),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // Assert both resets at time 0. The nonblocking assignment lands after
  // every process has started, so the synchronizers see the falling edge.
  initial begin
    rst_n <= 1'b0;
    presetn <= 1'b0;
  end

  function automatic void record(bit good, string message);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL edge %0d (%0.3f ns): %s", edge_count, $realtime, message);
    end
  endfunction

  // Check one output for X and Z from its own edge on
  function automatic void check_known(string name, logic [19:0] value, int width, bit due, string since);
    string bits;

    if (!due)
      return;
    bits = $sformatf("%b", value);
    bits = bits.substr(20 - width, 19);
    record(!$isunknown(value & ((20'd1 << width) - 20'd1)),
           $sformatf("%s is %s, known from %s", name, bits, since));
  endfunction

  // Check the control outputs after each clk edge. The wide data outputs
  // (eg_data, apb_prdata, pt_out) are left out, because eg_data holds no
  // value before the first cell, apb_prdata matters only with apb_pready and
  // pt_out is unknown for two cycles after power-up.
  task automatic check_outputs();
    check_known("ig_ready", ig_ready, 16, edge_count >= KNOWN_IG_READY, $sformatf("edge %0d", KNOWN_IG_READY));
    check_known("eg_valid", eg_valid, 16, edge_count >= KNOWN_EG_VALID, $sformatf("edge %0d", KNOWN_EG_VALID));
    check_known("eg_first", eg_first, 16, edge_count >= KNOWN_EG_FIRST, $sformatf("edge %0d", KNOWN_EG_FIRST));
    check_known("scan_out", scan_out, 20, edge_count >= KNOWN_SCAN_OUT, $sformatf("edge %0d", KNOWN_SCAN_OUT));

    // APB outputs from the first pclk edge in reset
    check_known("apb_pready", apb_pready, 1, apb_cleared, "the first pclk edge in reset");
    check_known("apb_pslverr", apb_pslverr, 1, apb_cleared, "the first pclk edge in reset");

    // Outputs held low in reset
    if (!rst_n)
      record(ig_ready === '0 && eg_valid === '0,
             $sformatf("ig_ready %h and eg_valid %h in core reset", ig_ready, eg_valid));
    if (apb_cleared && !apb_released)
      record(apb_pready === 1'b0, $sformatf("apb_pready is %b in APB reset", apb_pready));
  endtask

  // Sample before the first edge, then after every edge
  initial begin
    #(DRIVE_NS);
    check_outputs();
    forever begin
      @(posedge clk);
      edge_count++;
      #(DRIVE_NS);
      check_outputs();
      if (edge_count % REPORT_EVERY == 0)
        $display("edge %0d: %0d passed, %0d failed, %0d of %0d cells out", edge_count, passed, failed,
                 cells_out, cells_sent);
    end
  end

  always @(posedge pclk)
    if (!presetn)
      apb_cleared <= 1'b1;

  // Count first beats at the egress
  always @(posedge clk)
    if (!$isunknown(eg_valid & eg_first))
      cells_out += $countones(eg_valid & eg_first);

  // Release the core reset
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    core_release_edge = edge_count;
    $display("edge %0d: core reset released", edge_count);
  end

  // Release the APB reset
  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #(APB_DRIVE_NS);
    presetn = 1'b1;
    apb_released = 1'b1;
    $display("edge %0d: APB reset released", edge_count);
  end

  // Send a few cells once the ingress is ready
  task automatic send_cell(int port, int destination, int number);
    for (int beat = 0; beat < 4; beat++) begin
      ig_valid[port] = 1'b1;
      ig_first[port] = beat == 0;
      ig_dest[4*port+:4] = destination[3:0];
      ig_data[64*port+:64] = {16'(port), 16'(number), 16'(beat), 16'hCE11};
      do
        @(posedge clk);
      while (ig_ready[port] !== 1'b1);
      #(DRIVE_NS);
    end
    ig_valid[port] = 1'b0;
    ig_first[port] = 1'b0;
    cells_sent++;
  endtask

  initial begin
    wait (core_release_edge >= 0);
    while (ig_ready !== '1) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
    $display("edge %0d: ig_ready high on all ports, %0d edges after the core reset release", edge_count,
             edge_count - core_release_edge);
    record(edge_count - core_release_edge >= INIT_CYCLES,
           $sformatf("ig_ready rose %0d edges after release", edge_count - core_release_edge));

    foreach (SENDERS[s])
      fork
        automatic int port = SENDERS[s];
        for (int number = 0; number < CELLS_PER_SENDER; number++)
          send_cell(port, (3 * port + 5 * number + 1) % 16, number);
      join_none
    wait fork;
    $display("edge %0d: %0d cells sent", edge_count, cells_sent);

    repeat (SPILL_CYCLES + 20) @(posedge clk);
    record(cells_out == cells_sent, $sformatf("%0d cells sent, %0d left the egress", cells_sent, cells_out));
    $display("edge %0d: %0d of %0d cells out", edge_count, cells_out, cells_sent);
    traffic_done = 1'b1;
  end

  // One APB read, with the pready and pslverr values of its last cycle
  task automatic apb_read(bit [11:0] address, output bit [31:0] data, output bit error);
    int waits = 0;

    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      record(apb_pready === 1'b0, $sformatf("APB 0x%03h: apb_pready is %b", address, apb_pready));
      waits++;
      if (waits > APB_TIMEOUT) begin
        record(1'b0, $sformatf("APB 0x%03h: no apb_pready after %0d cycles", address, waits));
        break;
      end
    end
    data = apb_prdata;
    error = apb_pslverr;
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    bit [31:0] data;
    bit        error;

    wait (apb_released);
    repeat (2) @(posedge pclk);

    // Read ID
    apb_read(12'h000, data, error);
    $display("edge %0d: ID reads %h, pslverr %b", edge_count, data, error);
    record(data == ID_VALUE && !error, $sformatf("ID read %h, pslverr %b", data, error));

    // Poll STATUS until the core is ready
    for (int poll = 0; poll < 40; poll++) begin
      apb_read(12'h004, data, error);
      if (data[0] || error)
        break;
    end
    $display("edge %0d: STATUS reads %h, pslverr %b", edge_count, data, error);
    record(data == 32'd1 && !error, $sformatf("STATUS read %h, pslverr %b", data, error));

    // Read the ingress totals once the cells have been counted
    wait (traffic_done);
    foreach (SENDERS[s]) begin
      apb_read(12'h400 + 12'(8 * (64 + SENDERS[s])), data, error);
      $display("edge %0d: COUNT_LO[%0d] reads %0d, pslverr %b", edge_count, 64 + SENDERS[s], data, error);
      record(data == CELLS_PER_SENDER && !error,
             $sformatf("COUNT_LO[%0d] read %0d, pslverr %b", 64 + SENDERS[s], data, error));
    end
    apb_done = 1'b1;
  end

  // Finish after the run and the reads
  initial begin
    $display("plane reset test: core reset %0d clk cycles, APB reset %0d pclk cycles, %0d edges checked",
             CORE_RESET_CYCLES, APB_RESET_CYCLES, RUN_CYCLES);
    wait (edge_count >= RUN_CYCLES && apb_done);
    @(posedge clk);
    #(DRIVE_NS + 0.01);
    if (failed > 0)
      $error("control outputs of the plane were unknown or wrong after reset");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(20 * RUN_CYCLES * CLK_NS);
    $display("FAIL the run did not end by %0.1f ns", $realtime);
    $fatal(1, "plane reset test timed out");
  end

endmodule
