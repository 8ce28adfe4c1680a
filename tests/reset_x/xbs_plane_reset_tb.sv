// Plane control outputs after reset

`timescale 1ns / 1ps

module xbs_plane_reset_tb;

  localparam real       CLK_NS = 1.111;
  localparam real       PCLK_NS = 10.0;
  localparam real       PCLK_PHASE_NS = 3.3;
  localparam real       DRIVE_NS = 0.222;
  localparam real       APB_DRIVE_NS = 1.0;
  localparam real       RESET_PHASE = 0.37;
  localparam int        CORE_RESET_CYCLES = 8;
  localparam int        APB_RESET_CYCLES = 3;
  localparam int        RUN_CYCLES = 1000;
  localparam int        SPILL_CYCLES = 100;
  localparam int        APB_TIMEOUT = 100;
  localparam int        REPORT_EVERY = 100;
  localparam bit [31:0] ID_VALUE = 32'h5842_5300;
  localparam int        SENDERS [4] = '{0, 5, 10, 15};
  localparam int        CELLS_PER_SENDER = 2;
  localparam int        CELLS_AFTER_RESET = 3;

  // Edges from the rst_n pin to the ports. Counting the first edge that
  // samples rst_n low as 1, ig_ready and eg_valid are low after edge
  // FALL_EDGE. Counting the first edge that samples it high as 1, ig_ready
  // rises after edge RISE_EDGE. The APB response is low after the
  // APB_FALL_EDGE-th pclk edge that samples presetn low.
  localparam int FALL_EDGE = 3;
  localparam int RISE_EDGE = 131;
  localparam int APB_FALL_EDGE = 3;

  // The reset is asserted at time 0, before edge 1, and every register is
  // unknown until it arrives. scan_out is tied in the RTL and known at once.
  // eg_first is reset with the partition logic, one edge after eg_valid.
  localparam int KNOWN_IG_READY = FALL_EDGE;
  localparam int KNOWN_EG_VALID = FALL_EDGE;
  localparam int KNOWN_EG_FIRST = FALL_EDGE + 1;
  localparam int KNOWN_SCAN_OUT = 0;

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
  int  edge_count = 0;
  int  pclk_count = 0;
  real clk_edge_ns = -1.0;
  real pclk_edge_ns = -1.0;
  int  passed = 0;
  int  failed = 0;
  int  core_low_first = -1;
  int  core_low_last = -1;
  int  apb_low_first = -1;
  int  apb_low_last = -1;
  int  core_release_edge = -1;
  real core_release_ns = -1.0;
  bit  apb_released = 1'b0;
  int  cells_sent = 0;
  int  cells_out = 0;
  int  cells_after_reset [16];
  bit  first_traffic_done = 1'b0;
  bit  first_reads_done = 1'b0;
  bit  traffic_done = 1'b0;
  bit  reads_done = 1'b0;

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

  // Assert both resets at time 0
  initial begin
    rst_n <= 1'b0;
    presetn <= 1'b0;
  end

  // Hold the design's assertions off until the synchronized resets have
  // reached every register. Their disable conditions are unknown before.
  initial begin
    $assertoff(0);
    wait (edge_count == KNOWN_EG_FIRST);
    #(DRIVE_NS);
    $asserton(0);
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

  // Note the pclk edges and the presetn values that they sample
  always @(posedge pclk) begin
    pclk_edge_ns = $realtime;
    pclk_count++;
    if (presetn === 1'b0) begin
      if (apb_low_last != pclk_count - 1)
        apb_low_first = pclk_count;
      apb_low_last = pclk_count;
    end
  end

  // The port controls come from registers, so they change only at an edge
  always @(ig_ready or eg_valid or eg_first)
    if (edge_count > 0)
      record($realtime == clk_edge_ns,
             $sformatf("ig_ready %h eg_valid %h eg_first %h changed between clk edges", ig_ready, eg_valid, eg_first));

  always @(apb_pready or apb_pslverr)
    if (pclk_count > 0)
      record($realtime == pclk_edge_ns,
             $sformatf("apb_pready %b apb_pslverr %b changed between pclk edges", apb_pready, apb_pslverr));

  // Check the control outputs after each clk edge. The wide data outputs
  // (eg_data, apb_prdata, pt_out) are left out, because eg_data holds no
  // value before the first cell, apb_prdata matters only with apb_pready and
  // pt_out is unknown for two cycles after power-up.
  task automatic check_outputs();
    bit core_held;
    bit apb_held;

    check_known("ig_ready", ig_ready, 16, edge_count >= KNOWN_IG_READY, $sformatf("edge %0d", KNOWN_IG_READY));
    check_known("eg_valid", eg_valid, 16, edge_count >= KNOWN_EG_VALID, $sformatf("edge %0d", KNOWN_EG_VALID));
    check_known("eg_first", eg_first, 16, edge_count >= KNOWN_EG_FIRST, $sformatf("edge %0d", KNOWN_EG_FIRST));
    check_known("scan_out", scan_out, 20, edge_count >= KNOWN_SCAN_OUT, $sformatf("edge %0d", KNOWN_SCAN_OUT));

    // APB outputs from the third pclk edge in reset
    check_known("apb_pready", apb_pready, 1, apb_low_first > 0 && pclk_count >= apb_low_first + APB_FALL_EDGE - 1,
                "the third pclk edge in reset");
    check_known("apb_pslverr", apb_pslverr, 1, apb_low_first > 0 && pclk_count >= apb_low_first + APB_FALL_EDGE - 1,
                "the third pclk edge in reset");

    // Outputs held low from the third edge in reset until the initialization ends
    core_held = core_low_first > 0 && edge_count >= core_low_first + FALL_EDGE - 1
                && edge_count < core_low_last + RISE_EDGE;
    if (core_held)
      record(ig_ready === '0, $sformatf("ig_ready %h high in core reset or initialization", ig_ready));
    if (core_held && edge_count < core_low_last + FALL_EDGE)
      record(eg_valid === '0, $sformatf("eg_valid %h high in core reset", eg_valid));
    apb_held = apb_low_first > 0 && pclk_count >= apb_low_first + APB_FALL_EDGE - 1
               && pclk_count < apb_low_last + APB_FALL_EDGE;
    if (apb_held)
      record(apb_pready === 1'b0, $sformatf("apb_pready is %b in APB reset", apb_pready));
  endtask

  // Sample before the first edge, then after every edge, noting the rst_n
  // value that each edge samples
  initial begin
    #(DRIVE_NS);
    check_outputs();
    forever begin
      @(posedge clk);
      edge_count++;
      clk_edge_ns = $realtime;
      if (rst_n === 1'b0) begin
        if (core_low_last != edge_count - 1)
          core_low_first = edge_count;
        core_low_last = edge_count;
      end
      #(DRIVE_NS);
      check_outputs();
      if (edge_count % REPORT_EVERY == 0)
        $display("edge %0d: %0d passed, %0d failed", edge_count, passed, failed);
    end
  end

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

  // Wait for ig_ready on every port and check the edge at which it rose
  task automatic wait_ready(string after);
    while (ig_ready !== '1) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
    $display("edge %0d: ig_ready high on all ports at edge %0d after the %s", edge_count,
             edge_count - core_low_last, after);
    record(edge_count - core_low_last == RISE_EDGE,
           $sformatf("ig_ready rose at edge %0d after the %s, expected %0d", edge_count - core_low_last, after,
                     RISE_EDGE));
  endtask

  // Send one cell and note whether its first beat came after the last reset
  task automatic send_cell(int port, int destination, int number);
    for (int beat = 0; beat < 4; beat++) begin
      ig_valid[port] = 1'b1;
      ig_first[port] = beat == 0;
      ig_dest[4*port+:4] = destination[3:0];
      ig_data[64*port+:64] = {16'(port), 16'(number), 16'(beat), 16'hCE11};
      do
        @(posedge clk);
      while (ig_ready[port] !== 1'b1);
      if (beat == 0 && core_release_ns > 0.0 && $realtime > core_release_ns)
        cells_after_reset[port]++;
      #(DRIVE_NS);
    end
    ig_valid[port] = 1'b0;
    ig_first[port] = 1'b0;
    cells_sent++;
  endtask

  // Assert the core reset between two edges with every sender in mid-cell
  task automatic core_reset_in_traffic();
    logic [15:0] ready_before;

    wait (ig_valid[SENDERS[0]] && !ig_first[SENDERS[0]]);
    @(posedge clk);
    #(RESET_PHASE * CLK_NS);
    ready_before = ig_ready;
    rst_n = 1'b0;
    $display("edge %0d: core reset asserted in traffic, ig_valid %h", edge_count, ig_valid);
    #(0.05);
    record(ig_ready === ready_before, $sformatf("ig_ready went from %h to %h as rst_n fell", ready_before, ig_ready));

    // ig_ready stays up for two edges and falls at the third
    for (int k = 1; k <= FALL_EDGE; k++) begin
      @(posedge clk);
      #(DRIVE_NS);
      if (k < FALL_EDGE)
        record(ig_ready === '1, $sformatf("ig_ready %h at edge %0d of the reset, expected all high", ig_ready, k));
      else
        record(ig_ready === '0 && eg_valid === '0,
               $sformatf("ig_ready %h eg_valid %h at edge %0d of the reset, expected low", ig_ready, eg_valid, k));
    end

    repeat (CORE_RESET_CYCLES - FALL_EDGE) @(posedge clk);
    #(RESET_PHASE * CLK_NS);
    rst_n = 1'b1;
    core_release_ns = $realtime;
    $display("edge %0d: core reset released", edge_count);
  endtask

  initial begin
    wait (core_release_edge >= 0);
    wait_ready("power-up reset");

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
    first_traffic_done = 1'b1;

    // Reset the core under the senders. The cell open at the assertion and
    // the one whose first beat is taken at the last edge of ig_ready are cut.
    wait (first_reads_done);
    foreach (SENDERS[s])
      fork
        automatic int port = SENDERS[s];
        for (int number = 0; number < CELLS_AFTER_RESET + 2; number++)
          send_cell(port, (port + 3 * number + 2) % 16, CELLS_PER_SENDER + number);
      join_none
    core_reset_in_traffic();
    cells_out = 0;
    wait_ready("reset in traffic");
    wait fork;
    foreach (SENDERS[s])
      record(cells_after_reset[SENDERS[s]] == CELLS_AFTER_RESET,
             $sformatf("port %0d started %0d whole cells after the reset, expected %0d", SENDERS[s],
                       cells_after_reset[SENDERS[s]], CELLS_AFTER_RESET));

    repeat (SPILL_CYCLES + 20) @(posedge clk);
    record(cells_out == 4 * CELLS_AFTER_RESET,
           $sformatf("%0d cells left the egress after the reset, expected %0d", cells_out, 4 * CELLS_AFTER_RESET));
    $display("edge %0d: %0d cells out after the reset", edge_count, cells_out);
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

  // Read the ingress totals of the senders
  task automatic read_ingress_totals(int expected, string when);
    bit [31:0] data;
    bit        error;

    foreach (SENDERS[s]) begin
      apb_read(12'h400 + 12'(8 * (64 + SENDERS[s])), data, error);
      $display("edge %0d: COUNT_LO[%0d] reads %0d, pslverr %b", edge_count, 64 + SENDERS[s], data, error);
      record(data == expected && !error,
             $sformatf("COUNT_LO[%0d] read %0d %s, pslverr %b, expected %0d", 64 + SENDERS[s], data, when, error,
                       expected));
    end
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
    wait (first_traffic_done);
    read_ingress_totals(CELLS_PER_SENDER, "before the reset in traffic");
    first_reads_done = 1'b1;

    // Read them again after the reset in traffic
    wait (traffic_done);
    read_ingress_totals(CELLS_AFTER_RESET, "after the reset in traffic");
    reads_done = 1'b1;
  end

  // Finish after the run and the reads
  initial begin
    $display("plane reset test: core reset %0d clk cycles, APB reset %0d pclk cycles, %0d edges checked",
             CORE_RESET_CYCLES, APB_RESET_CYCLES, RUN_CYCLES);
    wait (edge_count >= RUN_CYCLES && reads_done);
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
