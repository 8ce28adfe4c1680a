// Plane testbench

`timescale 1ns / 1ps

module xbs_plane_tb;

  import xbs_ref_scheduler::*;

  localparam int        CELLS = 1024;
  localparam int        CELL_REGISTERS = 2;
  localparam int        INIT_CYCLES = 128;
  localparam int        SPILL_CYCLES = 100;
  localparam bit [31:0] ID_VALUE = 32'h5842_5300;
  localparam real       PCLK_NS = 10.0;
  localparam real       APB_DRIVE_NS = 1.0;
  localparam int        APB_TIMEOUT = 100;
  localparam real       WATCHDOG_NS = 60000.0;
  localparam int        FIRST_DELIVERY = 14;
  localparam int        GRANT_TO_BEAT = 9;
  localparam int        CREDIT_TO_CELL = 16;
  localparam int        ORDER_MARGIN = 20;
  localparam int        ORDER_CELLS = 360;
  localparam int        ORDER_FILL = 200;
  localparam int        DEEP_QUEUE = 256;
  localparam int        DEEP_LEAVE_CYCLES = 32;
  localparam int        PERIODIC_OUTPUT = 5;
  localparam int        PERIODIC_DEPTH = 13;
  localparam int        PERIODIC_WARM = EG_CREDITS + 4;
  localparam int        PERIODIC_GRANTS = 32;
  localparam int        PERIODIC_BOUND = 4;
  localparam real       EDGE_SETTLE_NS = 0.01;
  localparam int        RESET_MIN_CYCLES = 4;
  localparam int        RESET_LAST_BEAT = 3;
  localparam int        RESET_PARTITION_LOW = 4;
  localparam int        RESET_PARTITION_HIGH = 4;
  localparam int        POWER_UP_CYCLES = 10;
  localparam int        RESET_CREDIT_HIGH = 4;
  localparam int        RESET_READY_HIGH = 131;
  localparam bit [63:0] ORDER_PATTERNS [6] = '{64'h39FE_9559_CBBC_1FB6, 64'h1B55_50C7_1213_6601,
                                              64'hCF23_3CB0_A8E1_C0EE, 64'h3A3D_23EA_1F9C_5C41,
                                              64'h8998_3B31_3343_0B49, 64'hD4A9_1E0B_15C0_E150};

  typedef enum int {ITEM_CELL, ITEM_STRAY, ITEM_SHORT} item_t;

  typedef struct {
    longint cycle;
    int     port;
    int     number;
  } passage_t;

  // Clocks and resets
  real  period_ns = 1.111;
  real  drive_ns = 0.222;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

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
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [19:0]   scan_in = '0;
  wire  [19:0]   scan_out;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  string          test_name = "";
  longint         cycle = 0;
  int             error_count = 0;
  cell_flow_model flow;

  // Ingress sources
  cell_t       source_cell [16];
  item_t       source_kind [16];
  int          source_beats [16];
  int          source_length [16];
  bit          source_open [16];
  bit          source_cut [16];
  bit          source_after_short [16];
  int          source_load [16];
  int          source_budget [16];
  int          source_fixed [16];
  bit [15:0]   source_outputs [16];
  int          source_list [16][$];
  int          source_pause_after [16];
  bit          source_paused [16];
  bit          pause_release = 1'b0;
  bit          sources_stopped = 1'b0;
  int          hotspot_output = 0;
  int          hotspot_percent = 0;
  int          framing_percent = 0;
  bit [15:0]   beat_taken = '0;

  // Egress receivers
  int          receiver_beats [16];
  bit [255:0]  receiver_data [16];
  longint      credit_due [16][$];
  int          credit_delay_min [16];
  int          credit_delay_max [16];
  bit [15:0]   credit_hold = '0;
  bit [15:0]   credit_once = '0;
  int          credit_period [16];
  longint      credit_start [16];
  longint      credit_once_cycle [16];
  bit          reset_credit_noise = 1'b0;
  bit          reset_credit_flood = 1'b0;
  longint      cells_started = 0;
  longint      last_delivery [4][16];
  bit [3:0]    bank_marks [longint];

  // Last beat of each cell per ingress port, beat 0 per output
  passage_t    arrivals [16][$];
  passage_t    departures [16][$];

  // Exact grant order, from the reference scheduler run beside the plane
  bit [63:0]      order_pattern = '0;
  bit             order_active = 1'b0;
  scheduler_model order_model;
  bit [15:0]      order_credit = '0;
  bit [79:0]      order_words [$];
  longint         order_edges [$];
  int             order_checked = 0;

  // APB transfer left running across a reset
  bit [31:0]   flight_value = '0;
  bit          flight_error = 1'b0;
  int          flight_waits = 0;
  bit          flight_aborted = 1'b0;
  bit          flight_done = 1'b0;
  bit [11:0]   unmapped_addresses [9] = '{12'h008, 12'h00C, 12'h010, 12'h01C, 12'h020, 12'h100, 12'h3FC, 12'h700, 12'hFFC};

  // Reset and pass-through tracking
  longint      core_release_cycle = 0;
  int          reset_low_edges = 0;
  bit [575:0]  pt_sent [3];

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    drive_ns = 0.2 * period_ns;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Report a failure with the cycle, stop after twenty
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    if (error_count == 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Sample at each rising edge, drive just after it
  always begin
    @(posedge clk);
    cycle++;
    observe();
    #(drive_ns);
    drive();
  end

  task automatic observe();
    if (cycle > 3 && pt_out !== pt_sent[2])
      fail("pt_out differs from pt_in of two cycles earlier");

    // Count the edges that sample rst_n low. Beats taken up to the last
    // one before the ports fall belong to cells that the reset drops, so
    // the bench takes no beat while rst_n is low.
    reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
    if (reset_low_edges > RESET_LAST_BEAT) begin
      if (ig_ready != '0)
        fail($sformatf("ig_ready %h high at edge low %0d of the core reset, beats offered on %h", ig_ready, reset_low_edges, ig_valid & ig_ready));
      if (eg_valid != '0)
        fail($sformatf("eg_valid %h high at edge low %0d of the core reset", eg_valid, reset_low_edges));
    end
    if (!rst_n) begin
      beat_taken = '0;
      return;
    end
    if (ig_ready != '0 && release_edge() <= RESET_READY_HIGH)
      fail($sformatf("ig_ready %h high at edge high %0d after the core reset, before the initialization ends", ig_ready, release_edge()));
    if (eg_valid != '0 && release_edge() <= RESET_PARTITION_HIGH)
      fail($sformatf("eg_valid %h high at edge high %0d, with the partitions in reset", eg_valid, release_edge()));

    observe_ingress();
    if (order_active)
      observe_order();
    order_credit = eg_credit;
    observe_egress();
  endtask

  // Number of this edge among those that sample rst_n high since the last release
  function automatic longint release_edge();
    return cycle - core_release_cycle + 1;
  endfunction

  task automatic drive();
    pt_sent[2] = pt_sent[1];
    pt_sent[1] = pt_sent[0];
    for (int i = 0; i < 18; i++)
      pt_sent[0][32 * i +: 32] = $urandom();
    pt_in = pt_sent[0];

    drive_ingress();
    drive_credits();
  endtask

  // Ingress

  task automatic observe_ingress();
    for (int p = 0; p < 16; p++) begin
      beat_taken[p] = ig_valid[p] && ig_ready[p];
      if (!beat_taken[p])
        continue;
      source_beats[p]++;
      if (source_beats[p] == source_length[p]) begin
        if (source_kind[p] == ITEM_CELL && !source_cut[p]) begin
          flow.accepted(source_cell[p]);
          arrivals[p].push_back('{cycle, int'(source_cell[p].destination), int'(source_cell[p].number)});
        end
        source_open[p] = 1'b0;
      end
    end
  endtask

  function automatic int pick_destination(int p);
    int o;
    if (source_fixed[p] >= 0)
      return source_fixed[p];
    if (hotspot_percent > 0 && $urandom_range(99) < hotspot_percent)
      return hotspot_output;
    do
      o = $urandom_range(15);
    while (!source_outputs[p][o]);
    return o;
  endfunction

  // Open the next item of a port, a cell or in framing tests a stray beat or a cut-short cell
  function automatic bit start_item(int p);
    int destination;

    if (source_list[p].size() == 0 && source_budget[p] == 0)
      return 0;
    source_open[p] = 1'b1;
    source_beats[p] = 0;
    source_cut[p] = 1'b0;
    source_paused[p] = 1'b0;

    if (framing_percent > 0 && !source_after_short[p] && $urandom_range(99) < framing_percent) begin
      if ($urandom_range(1)) begin
        source_kind[p] = ITEM_STRAY;
        source_length[p] = 1;
      end else begin
        source_kind[p] = ITEM_SHORT;
        source_length[p] = $urandom_range(3, 1);
        source_cell[p] = flow.make_cell(p, $urandom_range(15));
        source_after_short[p] = 1'b1;
      end
      return 1;
    end

    if (source_list[p].size() > 0) begin
      destination = source_list[p].pop_front();
    end else begin
      if (source_budget[p] > 0)
        source_budget[p]--;
      destination = pick_destination(p);
    end

    // a negative list entry is a run of that many stray beats
    if (destination < 0) begin
      source_kind[p] = ITEM_STRAY;
      source_length[p] = -destination;
      return 1;
    end
    source_kind[p] = ITEM_CELL;
    source_length[p] = 4;
    source_cell[p] = flow.make_cell(p, destination);
    source_after_short[p] = 1'b0;
    return 1;
  endfunction

  task automatic drive_ingress();
    for (int p = 0; p < 16; p++) begin
      int b;

      // keep an offered beat on the port until it is taken
      if (ig_valid[p] && !beat_taken[p])
        continue;

      ig_valid[p] = 1'b0;
      ig_first[p] = $urandom_range(1);
      ig_dest[4 * p +: 4] = 4'($urandom());
      ig_data[64 * p +: 64] = {$urandom(), $urandom()};

      if (!source_open[p] && !start_item(p))
        continue;
      if (source_kind[p] == ITEM_CELL && source_pause_after[p] > 0 && source_beats[p] == source_pause_after[p] && !pause_release) begin
        source_paused[p] = 1'b1;
        continue;
      end
      if (sources_stopped || $urandom_range(99) >= source_load[p])
        continue;

      b = source_beats[p];
      ig_valid[p] = 1'b1;
      if (source_kind[p] == ITEM_STRAY) begin
        ig_first[p] = 1'b0;
      end else begin
        ig_first[p] = b == 0;
        ig_data[64 * p +: 64] = source_cell[p].data[64 * b +: 64];
        if (b == 0)
          ig_dest[4 * p +: 4] = source_cell[p].destination;
      end
    end
  endtask

  // Egress receivers

  task automatic observe_egress();
    for (int o = 0; o < 16; o++) begin
      bit [63:0] beat;
      string     message;

      if (!eg_valid[o]) begin
        if (receiver_beats[o] != 0)
          fail($sformatf("egress %0d: eg_valid low after %0d beats of a cell", o, receiver_beats[o]));
        receiver_beats[o] = 0;
        continue;
      end

      beat = eg_data[64 * o +: 64];
      if (eg_first[o]) begin
        if (receiver_beats[o] != 0)
          fail($sformatf("egress %0d: eg_first on beat %0d of a cell", o, receiver_beats[o]));
        message = flow.receiver_take(o);
        if (message != "")
          fail(message);
        receiver_beats[o] = 1;
        receiver_data[o] = '0;
        receiver_data[o][63:0] = beat;
        cells_started++;
        if (beat[63:56] == TAG_MARK) begin
          departures[o].push_back('{cycle, int'(beat[55:52]), int'(beat[47:16])});
          last_delivery[beat[55:54]][o] = cycle;
          if (beat[55:52] == 0 && o < 4)
            bank_marks[cycle] = bank_marks.exists(cycle) ? bank_marks[cycle] | 4'(1 << o) : 4'(1 << o);
        end
        continue;
      end

      if (receiver_beats[o] == 0) begin
        fail($sformatf("egress %0d: beat without eg_first outside a cell", o));
        continue;
      end
      receiver_data[o][64 * receiver_beats[o] +: 64] = beat;
      receiver_beats[o]++;
      if (receiver_beats[o] == 4) begin
        message = flow.delivered(o, receiver_data[o]);
        if (message != "")
          fail(message);
        credit_due[o].push_back(cycle + $urandom_range(credit_delay_max[o], credit_delay_min[o]));
        receiver_beats[o] = 0;
      end
    end
  endtask

  // Exact grant order

  function automatic bit order_backlogged();
    for (int g = 0; g < 4; g++) begin
      for (int o = 0; o < 16; o++) begin
        int waiting;
        if (!order_pattern[16 * g + o])
          continue;
        waiting = 0;
        for (int p = 4 * g; p < 4 * g + 4; p++)
          waiting += flow.pending(p, o);
        if (waiting < ORDER_MARGIN)
          return 0;
      end
    end
    return 1;
  endfunction

  // Clock the reference scheduler with the pattern's requests and the
  // credits as the top counts them, and compare every grant word with the
  // beat 0 that reaches each receiver GRANT_TO_BEAT edges after it loads.
  // Cell time k of the scheduler reaches the receivers FIRST_DELIVERY + 4k
  // cycles after the edge that follows the release of rst_n.
  task automatic observe_order();
    longint offset;

    offset = cycle - core_release_cycle - FIRST_DELIVERY;
    if (offset % 4 != 0) begin
      for (int o = 0; o < 16; o++)
        if (eg_valid[o] && eg_first[o])
          fail($sformatf("egress %0d: beat 0 off the cell-time grid", o));
    end

    order_model.clock(1'b1, order_pattern, order_pattern, order_credit);
    if (order_model.error != "") begin
      fail($sformatf("reference scheduler: %s", order_model.error));
      order_model.error = "";
    end
    if (order_model.round == 0) begin
      order_words.push_back(order_model.grant);
      order_edges.push_back(cycle);
    end
    if (order_edges.size() == 0 || order_edges[0] + GRANT_TO_BEAT != cycle)
      return;

    for (int o = 0; o < 16; o++) begin
      int seen;
      int expected;
      seen = -1;
      expected = -1;
      if (eg_valid[o] && eg_first[o])
        seen = eg_data[64 * o + 52 +: 4] / 4;
      for (int i = 0; i < 16; i++)
        if (order_words[0][5 * i + 4] && order_words[0][5 * i +: 4] == o)
          expected = i / 4;
      if (seen != expected)
        fail($sformatf("grant word of edge %0d: output %0d went to group %0d, the reference scheduler grants it to group %0d",
                       order_edges[0], o, seen, expected));
    end
    void'(order_words.pop_front());
    void'(order_edges.pop_front());
    order_checked++;
  endtask

  task automatic drive_credits();
    eg_credit = '0;
    if (!rst_n) begin
      if (reset_credit_flood)
        eg_credit = '1;
      else if (reset_credit_noise)
        eg_credit = 16'($urandom());
      return;
    end

    // Flood every pulse that the plane still ignores, the last one sampled
    // at the edge before eg_credit counts again.
    if (reset_credit_flood && release_edge() + 1 < RESET_CREDIT_HIGH) begin
      eg_credit = '1;
      return;
    end

    // credit_once lets one pulse through a held receiver
    for (int o = 0; o < 16; o++) begin
      if (credit_period[o] > 0) begin
        if (!credit_hold[o] && credit_due[o].size() > 0 && (cycle - credit_start[o]) % (4 * credit_period[o]) == 0) begin
          eg_credit[o] = 1'b1;
          void'(credit_due[o].pop_front());
          flow.receiver_release(o);
        end
        continue;
      end
      if ((!credit_hold[o] || credit_once[o]) && credit_due[o].size() > 0 && credit_due[o][0] <= cycle) begin
        if (credit_hold[o])
          credit_once_cycle[o] = cycle;
        credit_once[o] = 1'b0;
        eg_credit[o] = 1'b1;
        void'(credit_due[o].pop_front());
        flow.receiver_release(o);
      end
    end
  endtask

  // Cut open cells and empty the receivers and the expected flow on a core reset
  always @(negedge rst_n) begin
    for (int p = 0; p < 16; p++)
      if (source_open[p] && source_beats[p] > 0)
        source_cut[p] = 1'b1;
    for (int o = 0; o < 16; o++) begin
      credit_due[o].delete();
      receiver_beats[o] = 0;
    end
    eg_credit = '0;
    if (flow != null)
      flow.flush();
  end

  // Count the edges from the first one that samples rst_n high
  always @(posedge rst_n)
    core_release_cycle = cycle + 1;

  // Check that ig_ready and eg_valid change only at a rising edge of clk.
  // The RTL has no delays, so a change from a flop falls on the edge itself.
  realtime last_edge = 0.0;

  always @(posedge clk)
    last_edge = $realtime;

  always @(ig_ready or eg_valid) begin
    if (cycle > 0 && $realtime - last_edge > EDGE_SETTLE_NS)
      fail($sformatf("ig_ready %h eg_valid %h changed %0.3f ns after the rising edge of clk",
                     ig_ready, eg_valid, $realtime - last_edge));
  end

  // APB master

  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error, output int waits,
                              output bit aborted, input bit at_once = 1'b0);
    read_data = '0;
    error = 1'b0;
    waits = 0;
    aborted = 1'b0;
    if (!at_once) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
    end

    // drive the setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end

    // wait out the access phase
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        return;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail($sformatf("APB 0x%03h: apb_pready is %b", address, apb_pready));
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB 0x%03h: no apb_pready after %0d cycles", address, waits));
        aborted = 1'b1;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown({apb_prdata, apb_pslverr}))
      fail($sformatf("APB 0x%03h: unknown response %h %b", address, apb_prdata, apb_pslverr));
    if (error && read_data != '0)
      fail($sformatf("APB 0x%03h: apb_prdata %h with apb_pslverr", address, read_data));
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(string what, bit write, bit [11:0] address, bit [31:0] data,
                            bit [31:0] expected, bit expect_error, int max_waits, bit at_once = 1'b0);
    bit [31:0] read_data;
    bit        error;
    int        waits;
    bit        aborted;

    apb_transfer(write, address, data, read_data, error, waits, aborted, at_once);
    if (aborted) begin
      fail($sformatf("%s: APB transfer aborted", what));
      return;
    end
    if (error != expect_error)
      fail($sformatf("%s at 0x%03h: apb_pslverr %0d, expected %0d", what, address, error, expect_error));
    if (!write && read_data != expected)
      fail($sformatf("%s at 0x%03h: read %h, expected %h", what, address, read_data, expected));
    if (waits > max_waits)
      fail($sformatf("%s at 0x%03h: %0d wait states, expected at most %0d", what, address, waits, max_waits));
  endtask

  task automatic start_flight(bit [11:0] address);
    flight_done = 1'b0;
    fork
      begin
        apb_transfer(1'b0, address, '0, flight_value, flight_error, flight_waits, flight_aborted);
        flight_done = 1'b1;
      end
    join_none
  endtask

  function automatic bit [11:0] count_lo(int i);
    return 12'(12'h400 + 8 * i);
  endfunction

  // Count the 96 counter events since the last core reset
  function automatic longint unsigned counter_lower(int i);
    if (i < 64)
      return flow.delivered_voq[i / 16][i % 16];
    if (i < 80)
      return flow.accepted_cells[i - 64];
    return flow.delivered_output[i - 80];
  endfunction

  function automatic longint unsigned counter_upper(int i);
    longint unsigned total;
    if (i < 64) begin
      total = flow.delivered_voq[i / 16][i % 16];
      for (int q = 0; q < 4; q++)
        total += flow.pending(4 * (i / 16) + q, i % 16);
      return total;
    end
    if (i < 80)
      return flow.accepted_cells[i - 64];
    return flow.delivered_output[i - 80] + flow.pending_output(i - 80);
  endfunction

  // Read a total in traffic and check it against an earlier count and the present one
  task automatic check_counter_bounds(int i, longint unsigned lower, string what);
    bit [31:0] value;
    bit [31:0] high;
    bit        error;
    int        waits;
    bit        aborted;

    apb_transfer(1'b0, count_lo(i), '0, value, error, waits, aborted);
    if (aborted || error) begin
      fail($sformatf("%s: COUNT_LO[%0d] read failed (aborted %0d, apb_pslverr %0d)", what, i, aborted, error));
      return;
    end
    if (value < lower || value > counter_upper(i))
      fail($sformatf("%s: COUNT_LO[%0d] read %0d, expected %0d to %0d", what, i, value, lower, counter_upper(i)));
    apb_transfer(1'b0, count_lo(i) + 12'd4, '0, high, error, waits, aborted);
    if (aborted || error || high != 0 || waits != 0)
      fail($sformatf("%s: COUNT_HI[%0d] read %h (apb_pslverr %0d, %0d wait states), expected 0", what, i, high, error, waits));
  endtask

  // Read every total once events have stopped, against the bench's counts
  task automatic check_all_counters(string what);
    int mismatches;
    mismatches = 0;
    wait_cycles(2 * SPILL_CYCLES);
    for (int i = 0; i < 96; i++) begin
      bit [31:0] value;
      bit        error;
      int        waits;
      bit        aborted;
      apb_transfer(1'b0, count_lo(i), '0, value, error, waits, aborted);
      if (aborted || error || value != counter_lower(i)) begin
        mismatches++;
        fail($sformatf("%s: COUNT_LO[%0d] read %0d (apb_pslverr %0d), expected %0d", what, i, value, error, counter_lower(i)));
      end
      if (i % 16 == 15)
        apb_expect($sformatf("%s COUNT_HI[%0d]", what, i), 1'b0, count_lo(i) + 12'd4, '0, '0, 1'b0, 0);
    end
    note($sformatf("%s: 96 totals read, %0d differ from the bench's counts", what, mismatches));
  endtask

  // Waits, resets and traffic settings

  task automatic wait_cycles(int n);
    repeat (n)
      @(negedge clk);
  endtask

  task automatic wait_pclk(int n);
    repeat (n)
      @(posedge pclk);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (ig_ready !== '1) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ig_ready %h not all high after %0d cycles", ig_ready, limit));
        return;
      end
    end
  endtask

  // Ready must rise after the edge that ends the 128-cycle initialization
  task automatic wait_initialization();
    wait_ready(INIT_CYCLES + 16);
    if (release_edge() != RESET_READY_HIGH)
      fail($sformatf("ig_ready rose after edge high %0d of the core reset, expected high %0d", release_edge(), RESET_READY_HIGH));
    note($sformatf("ingress ready after edge high %0d of the core reset", release_edge()));
  endtask

  task automatic set_receivers(int delay_min, int delay_max);
    for (int o = 0; o < 16; o++) begin
      credit_delay_min[o] = delay_min;
      credit_delay_max[o] = delay_max;
    end
  endtask

  task automatic set_sources(int first, int last, bit [15:0] outputs, int load, int budget);
    for (int p = first; p <= last; p++) begin
      source_outputs[p] = outputs;
      source_fixed[p] = -1;
      source_load[p] = load;
      source_budget[p] = budget;
    end
  endtask

  function automatic bit sources_idle();
    for (int p = 0; p < 16; p++)
      if (source_open[p] || source_list[p].size() > 0 || source_budget[p] != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit lists_sent(int first, int last);
    for (int p = first; p <= last; p++)
      if (source_open[p] || source_list[p].size() > 0)
        return 0;
    return 1;
  endfunction

  // Stop the sources and wait until every accepted cell has left and every credit is back
  task automatic drain(int limit);
    int waited;
    for (int p = 0; p < 16; p++) begin
      source_budget[p] = 0;
      source_pause_after[p] = 0;
      if (source_load[p] == 0)
        source_load[p] = 100;
    end
    framing_percent = 0;
    credit_hold = '0;
    credit_once = '0;
    pause_release = 1'b1;
    sources_stopped = 1'b0;
    waited = 0;
    while (!sources_idle() || flow.pending_total() != 0 || receivers_busy()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        for (int s = 0; s < 16; s++)
          for (int d = 0; d < 16; d++)
            if (flow.pending(s, d) != 0)
              fail($sformatf("cells lost: %0d from port %0d to output %0d never delivered", flow.pending(s, d), s, d));
        if (!sources_idle())
          fail("sources still busy at the end of the drain");
        return;
      end
    end
    note($sformatf("drained in %0d cycles, %0d cells delivered since the last core reset", waited, flow.delivered_total));
  endtask

  function automatic bit receivers_busy();
    for (int o = 0; o < 16; o++)
      if (receiver_beats[o] != 0 || credit_due[o].size() != 0)
        return 1;
    return 0;
  endfunction

  // Wait without a note until every queued cell has left and its credit is back
  task automatic settle(int limit);
    int waited;
    waited = 0;
    while (!sources_idle() || flow.pending_total() != 0 || receivers_busy()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d cells still queued %0d cycles into a timing case", flow.pending_total(), limit));
        return;
      end
    end
  endtask

  // Wait until a port has sent its list and an output has taken every cell
  task automatic wait_sent(int port, int o, int limit);
    int waited;
    waited = 0;
    while (!lists_sent(port, port) || flow.pending_output(o) != 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("output %0d still waits for %0d cells from port %0d after %0d cycles", o, flow.pending_output(o), port, limit));
        return;
      end
    end
  endtask

  task automatic wait_phase(int phase);
    wait_cycles(1);
    while ((cycle - core_release_cycle) % 4 != phase)
      wait_cycles(1);
  endtask

  // Cycle of beat 0 of a cell at its output, -1 if it never left
  function automatic longint departure(int o, int source, int number);
    foreach (departures[o][k])
      if (departures[o][k].port == source && departures[o][k].number == number)
        return departures[o][k].cycle;
    return -1;
  endfunction

  function automatic int departures_since(int o, longint start);
    int count;
    count = 0;
    foreach (departures[o][k])
      if (departures[o][k].cycle > start)
        count++;
    return count;
  endfunction

  // Send one cell into an empty VOQ at each phase of the cell time. A lone
  // cell is granted by the first snapshot that sees it, and only by that
  // one, so the four latencies from the last beat to beat 0 are consecutive.
  task automatic time_lone_cells(int port, int destination, output int shortest);
    int latency [4];
    string text;

    text = "";
    foreach (latency[k])
      latency[k] = -1;
    for (int phase = 0; phase < 4; phase++) begin
      longint start;
      longint leave;
      int     slot;

      arrivals[port].delete();
      wait_phase(phase);
      start = cycle;
      source_list[port].push_back(destination);
      settle(200);
      wait_cycles(40);

      // check for one cell, no second grant and no stall
      if (departures_since(destination, start) != 1) begin
        fail($sformatf("lone cell from port %0d: output %0d started %0d cells, expected 1",
                       port, destination, departures_since(destination, start)));
        continue;
      end
      leave = departure(destination, port, arrivals[port][0].number);
      slot = int'((arrivals[port][0].cycle - core_release_cycle) % 4);
      latency[slot] = int'(leave - arrivals[port][0].cycle);
      text = {text, $sformatf(" %0d", latency[slot])};
    end
    note($sformatf("lone cells from port %0d to output %0d left%s cycles after their last beat", port, destination, text));

    latency.sort();
    shortest = latency[0];
    if (latency[0] < 0 || latency[1] != latency[0] + 1 || latency[2] != latency[0] + 2 || latency[3] != latency[0] + 3)
      fail($sformatf("lone cells left%s cycles after their last beat, expected consecutive latencies", text));
  endtask

  task automatic measure(int warm, int window, output real rate);
    longint start;
    wait_cycles(4 * warm);
    start = cells_started;
    wait_cycles(4 * window);
    rate = real'(cells_started - start) / window;
  endtask

  // Power up with both resets low
  task automatic power_up();
    $assertoff(0, dut);
    #(0.1);
    rst_n = 1'b0;
    presetn = 1'b0;

    // Turn the design's assertions on once the reset has reached every
    // flop. Until then its state and even the synchronized reset that
    // disables the assertions are whatever power-up left.
    wait_cycles(RESET_PARTITION_LOW);
    $asserton(0, dut);
    note($sformatf("design assertions on after edge low %0d of the power-up reset", RESET_PARTITION_LOW));
    wait_cycles(POWER_UP_CYCLES - RESET_PARTITION_LOW);
    #(0.37 * period_ns);
    presetn = 1'b1;
    #(0.1);
    rst_n = 1'b1;
    wait_initialization();
  endtask

  // Check that a held receiver got exactly its credits' worth of cells
  function automatic void check_held(bit [15:0] outputs, string what);
    for (int o = 0; o < 16; o++) begin
      if (!outputs[o])
        continue;
      if (flow.receiver_held[o] != EG_CREDITS)
        fail($sformatf("%s: output %0d received %0d cells against %0d credits, %0d more were waiting",
                       what, o, flow.receiver_held[o], EG_CREDITS, flow.pending_output(o)));
      else if (flow.pending_output(o) == 0)
        fail($sformatf("%s: output %0d had no waiting cells, the credit check proves nothing", what, o));
    end
  endfunction

  // Tests

  task automatic test_permutation();
    int  permutation [16];
    real rate;

    foreach (permutation[p])
      permutation[p] = p;
    permutation.shuffle();
    set_receivers(0, 2);
    for (int p = 0; p < 16; p++) begin
      source_fixed[p] = permutation[p];
      source_load[p] = 100;
      source_budget[p] = -1;
    end
    begin
      string text;
      text = "";
      foreach (permutation[p])
        text = {text, $sformatf(" %0d", permutation[p])};
      note($sformatf("outputs of ports 0 to 15:%s, every port at full load", text));
    end

    measure(150, 1000, rate);
    $display("FIGURE permutation_cells_per_ct %0.3f", rate);
    if (rate < 16.0)
      fail($sformatf("permutation throughput %0.3f cells per cell time, below 16.0", rate));
    drain(2000);
  endtask

  task automatic test_uniform_workload();
    real rate;

    set_receivers(0, 2);
    set_sources(0, 15, 16'hFFFF, 100, -1);
    note("uniform random destinations, every port at full load");

    measure(250, 1500, rate);
    $display("FIGURE uniform_cells_per_ct %0.3f", rate);
    if (rate < 13.6)
      fail($sformatf("uniform throughput %0.3f cells per cell time, below 13.6", rate));
    drain(6000);
  endtask

  // R1: one group with all sixteen VOQs backlogged must fill its four links
  task automatic test_one_group();
    longint start;
    real    rate;

    set_receivers(0, 2);
    credit_hold = '1;
    for (int p = 0; p < 4; p++) begin
      source_load[p] = 100;
      for (int k = 0; k < 12; k++)
        for (int o = 0; o < 16; o++)
          source_list[p].push_back((o + 4 * p) % 16);
    end
    note("group 0 queues 48 cells for every output, receivers hold their credits");
    while (!lists_sent(0, 3))
      wait_cycles(16);
    wait_cycles(100);
    check_held('1, "one group, credits after power-up");

    credit_hold = '0;
    set_sources(0, 3, 16'hFFFF, 100, -1);
    wait_cycles(4 * 10);
    start = cells_started;
    wait_cycles(4 * 200);
    rate = real'(cells_started - start) / 200.0;
    note($sformatf("group 0 alone delivers %0.3f cells per cell time", rate));
    if (rate < 4.0)
      fail($sformatf("group 0 with every VOQ backlogged delivered %0.3f cells per cell time, expected 4", rate));
    drain(4000);

    // Follow the exact grant order under fixed request matrices, chosen so
    // that the arbiters of both steps meet contention from many starts.
    foreach (ORDER_PATTERNS[k])
      check_grant_order(ORDER_PATTERNS[k], k);
  endtask

  // Backlog every VOQ of a pattern and check each grant against the
  // reference scheduler. The pointers start from a known state: a core
  // reset, then the credits of the pattern's outputs used up by one group
  // each, of which the model runs two cell times. The first cell is granted
  // in round 1 when the output pointer names another group, and only a
  // round 0 grant moves the link pointer. The queues then fill with no
  // credit, so no link pointer moves until the receivers return it.
  task automatic check_grant_order(bit [63:0] pattern, int turn);
    int        outputs [4][$];
    bit [15:0] used;
    int        checked_before;
    int        waited;
    longint    edges;

    core_reset_idle();
    order_model = new();
    order_pattern = pattern;
    used = '0;
    for (int g = 0; g < 4; g++)
      for (int o = 0; o < 16; o++)
        if (pattern[16 * g + o]) begin
          outputs[g].push_back(o);
          used[o] = 1'b1;
        end

    // use up the credits of each output alone, as the model does
    set_receivers(0, 2);
    credit_hold = used;
    for (int o = 0; o < 16; o++) begin
      int g;
      int port;
      int waited_sent;
      if (!used[o])
        continue;
      g = (3 * o + turn) % 4;
      while (!pattern[16 * g + o])
        g = (g + 1) % 4;
      port = 4 * g + o % 4;

      // Leave one cell of a queue of the pattern waiting. An output pointer
      // moves at the end of every round to the first group with a
      // backlogged queue, with or without credit, so without this cell it
      // would follow the order in which the queues fill.
      source_load[port] = 100;
      repeat (EG_CREDITS + 1)
        source_list[port].push_back(o);
      waited_sent = 0;
      while (!lists_sent(port, port) || flow.receiver_held[o] != EG_CREDITS) begin
        wait_cycles(1);
        waited_sent++;
        if (waited_sent > 400) begin
          fail($sformatf("output %0d took %0d cells from port %0d in %0d cycles, expected %0d", o, flow.receiver_held[o], port, waited_sent, EG_CREDITS));
          break;
        end
      end
      repeat (2) begin
        order_model.clear_cell_time();
        order_model.set_backlog(g, o);
        for (int r = 0; r < 4; r++)
          order_model.run_round(r);
      end
    end
    order_model.clear_cell_time();
    for (int o = 0; o < 16; o++)
      if (used[o] && flow.receiver_held[o] != EG_CREDITS)
        fail($sformatf("output %0d holds %0d cells after its credits were used up, expected %0d", o, flow.receiver_held[o], EG_CREDITS));

    for (int p = 0; p < 16; p++) begin
      int g;
      g = p / 4;
      source_load[p] = 100;
      for (int k = 0; k < ORDER_CELLS && outputs[g].size() > 0; k++)
        source_list[p].push_back(outputs[g][(k + p) % outputs[g].size()]);
    end
    note($sformatf("request pattern %h backlogged while the receivers hold their credits", pattern));

    // hold the credits until every port has queued its share
    waited = 0;
    while (!order_filled()) begin
      wait_cycles(8);
      waited += 8;
      if (waited > 4000) begin
        fail("the ports never queued their cells for the grant order check");
        break;
      end
    end

    // start the model at the next edge, in step with the scheduler's rounds
    edges = cycle + 1 - core_release_cycle - FIRST_DELIVERY + GRANT_TO_BEAT + 3;
    order_model.round = 2'(edges % 4);
    order_model.phase = 2'(edges / 4);
    foreach (order_model.credit[o])
      order_model.credit[o] = used[o] ? 0 : EG_CREDITS;
    order_model.snapshot_valid = pattern;
    order_model.snapshot_multi = pattern;
    order_words.delete();
    order_edges.delete();
    order_active = 1'b1;

    // judge every cell time while the pattern stays backlogged
    checked_before = order_checked;
    credit_hold = '0;
    while (order_backlogged())
      wait_cycles(1);
    order_active = 1'b0;
    note($sformatf("%0d cell times delivered exactly as the reference scheduler grants", order_checked - checked_before));
    if (order_checked - checked_before < 48)
      fail($sformatf("pattern %h stayed backlogged for only %0d judged cell times", pattern, order_checked - checked_before));
    drain(6000);
  endtask

  // Reset the core with the plane drained, between two edges
  task automatic core_reset_idle();
    @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    wait_cycles(RESET_MIN_CYCLES + 2);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_initialization();
  endtask

  function automatic bit order_filled();
    for (int p = 0; p < 16; p++)
      if (source_list[p].size() > ORDER_CELLS - ORDER_FILL)
        return 0;
    return 1;
  endfunction

  task automatic test_hotspot();
    check_one_credit();

    set_receivers(0, 4);
    for (int o = 8; o < 12; o++)
      credit_delay_max[o] = 100;
    credit_delay_min[5] = 20;
    credit_delay_max[5] = 60;
    set_sources(0, 15, 16'hFFFF, 30, -1);
    hotspot_output = 5;
    hotspot_percent = 12;
    note("output 5 takes 12% of the cells and frees space slowly, outputs 8 to 11 are slow");
    wait_cycles(2000);

    credit_hold[9] = 1'b1;
    credit_hold[14] = 1'b1;
    note("receivers of outputs 9 and 14 stop returning credits");
    wait_cycles(1500);
    check_held(16'h4200, "credit stall");
    credit_hold = '0;
    wait_cycles(2000);
    drain(12000);
  endtask

  // Output 10 alone, first with lone cells and then with one credit at a
  // time. Each credit must let exactly one waiting cell out, at the first
  // snapshot after the counter has taken the pulse.
  task automatic check_one_credit();
    int    shortest;
    int    latency [4];
    string text;

    set_receivers(0, 2);
    time_lone_cells(1, 10, shortest);

    // leave output 10 one credit
    credit_hold[10] = 1'b1;
    repeat (EG_CREDITS - 1)
      source_list[1].push_back(10);
    wait_sent(1, 10, 200);
    wait_cycles(20);
    if (flow.receiver_held[10] != EG_CREDITS - 1)
      fail($sformatf("output 10 holds %0d cells, expected %0d", flow.receiver_held[10], EG_CREDITS - 1));

    // queue five cells, of which only one may leave
    repeat (5)
      source_list[1].push_back(10);
    while (!lists_sent(1, 1))
      wait_cycles(4);
    wait_cycles(60);
    if (flow.receiver_held[10] != EG_CREDITS || flow.pending_output(10) != 4)
      fail($sformatf("output 10 with one credit took %0d cells of 5, expected 1",
                     flow.receiver_held[10] - (EG_CREDITS - 1)));
    note("output 10 with one credit took one of five waiting cells");

    // return one credit at each phase of the cell time
    text = "";
    foreach (latency[k])
      latency[k] = -1;
    for (int phase = 0; phase < 4; phase++) begin
      int     slot;
      longint pulse;
      longint leave;

      wait_phase(phase);
      credit_once[10] = 1'b1;
      while (credit_once[10])
        wait_cycles(1);
      pulse = credit_once_cycle[10];
      wait_cycles(40);
      if (flow.receiver_held[10] != EG_CREDITS || flow.pending_output(10) != 3 - phase) begin
        fail($sformatf("one returned credit let %0d cells out, expected 1", 4 - phase - flow.pending_output(10)));
        continue;
      end
      leave = departures[10][$].cycle;
      slot = int'((pulse - core_release_cycle) % 4);
      latency[slot] = int'(leave - pulse);
      text = {text, $sformatf(" %0d", latency[slot])};
    end
    note($sformatf("single credits returned at each phase let a cell out%s cycles after the pulse", text));

    // A pulse driven after edge N is sampled at N+1 and counted at N+3. A
    // snapshot at N+3 grants at N+7, and beat 0 reaches the receiver at N+16.
    latency.sort();
    if (latency[0] != CREDIT_TO_CELL || latency[1] != latency[0] + 1 || latency[2] != latency[0] + 2 || latency[3] != latency[0] + 3)
      fail($sformatf("single credits let cells out%s cycles after the pulse, expected %0d to %0d",
                     text, CREDIT_TO_CELL, CREDIT_TO_CELL + 3));

    credit_hold[10] = 1'b0;
    settle(400);
  endtask

  task automatic test_buffer_full();
    longint          delivered_before;
    longint unsigned accepted;
    int              low_cycles;
    int              waited;

    set_receivers(0, 2);
    credit_hold[1:0] = 2'b11;
    set_sources(0, 3, 16'h0003, 100, -1);
    set_sources(4, 7, 16'hFFFC, 50, -1);
    note("group 0 sends only to outputs 0 and 1, whose receivers hold their credits");

    low_cycles = 0;
    waited = 0;
    while (low_cycles < 64) begin
      wait_cycles(1);
      waited++;
      low_cycles = ig_ready[3:0] == 4'b0000 ? low_cycles + 1 : 0;
      if (waited > 5000) begin
        fail("group 0 never pushed back with its buffer full");
        break;
      end
    end
    note($sformatf("group 0 pushes back after %0d cycles", waited));

    delivered_before = 0;
    for (int o = 2; o < 16; o++)
      for (int p = 4; p < 8; p++)
        delivered_before += flow.delivered_pair[p][o];
    wait_cycles(400);
    if (ig_ready[3:0] != 4'b0000)
      fail($sformatf("group 0 ig_ready %b rose with its buffer still full", ig_ready[3:0]));
    begin
      longint delivered_after;
      delivered_after = 0;
      for (int o = 2; o < 16; o++)
        for (int p = 4; p < 8; p++)
          delivered_after += flow.delivered_pair[p][o];
      if (delivered_after - delivered_before < 100)
        fail($sformatf("group 1 delivered only %0d cells in 400 cycles while group 0 was full", delivered_after - delivered_before));
    end
    check_held(16'h0003, "buffer full");

    accepted = 0;
    for (int p = 0; p < 4; p++)
      accepted += flow.accepted_cells[p];
    note($sformatf("group 0 accepted %0d cells", accepted));
    if (accepted != CELLS + 2 * EG_CREDITS + 4 * CELL_REGISTERS)
      fail($sformatf("group 0 accepted %0d cells before pushing back, expected %0d (buffer, two receivers, cell registers)",
                     accepted, CELLS + 2 * EG_CREDITS + 4 * CELL_REGISTERS));

    credit_hold = '0;
    wait_cycles(200);
    if (ig_ready[3:0] == 4'b0000)
      fail("group 0 ig_ready stays low after the credits came back");
    drain(6000);

    for (int turn = 0; turn < 2; turn++)
      fill_adjacent_queues(turn);
    for (int turn = 0; turn < 4; turn++)
      hold_deep_queues(turn);
  endtask

  // Each group fills the four VOQs of one output group to exactly 256 cells
  // beyond the receivers' credits, so that bit 8 alone is set in each count
  // when the credits return. The four turns give every group every VOQ. A
  // first cell takes about 20 cycles from the return of the credits (credit
  // registers, snapshot, four rounds and the grant-to-beat latency), and
  // DEEP_LEAVE_CYCLES allows 32.
  task automatic hold_deep_queues(int turn);
    longint    release_cycle;
    int        waited;
    int        slowest;
    bit [15:0] sent;
    string     text;

    set_receivers(0, 2);
    credit_hold = '1;
    text = "";
    for (int p = 0; p < 16; p++) begin
      int first;
      first = 4 * deep_group(p, turn);
      source_load[p] = 100;
      for (int k = 0; k < (DEEP_QUEUE + EG_CREDITS) / 4; k++)
        for (int j = 0; j < 4; j++)
          source_list[p].push_back(first + (j + p) % 4);
      if (p % 4 == 0)
        text = {text, $sformatf(" %0d-%0d", first, first + 3)};
    end
    note($sformatf("groups 0 to 3 queue %0d cells for each of outputs%s, receivers hold their credits",
                   DEEP_QUEUE + EG_CREDITS, text));

    // wait until every cell is in and the receivers hold their credits' worth
    waited = 0;
    while (!lists_sent(0, 15)) begin
      wait_cycles(8);
      waited += 8;
      if (waited > 4000) begin
        fail("the ports never queued their cells for the deep queues");
        break;
      end
    end
    wait_cycles(64);
    check_held('1, "deep queues");
    for (int o = 0; o < 16; o++) begin
      int g;
      int waiting;
      g = deep_group(o, 4 - turn);
      waiting = 0;
      for (int p = 4 * g; p < 4 * g + 4; p++)
        waiting += flow.pending(p, o);
      if (waiting != DEEP_QUEUE || flow.pending_output(o) != DEEP_QUEUE)
        fail($sformatf("deep queues: VOQ %0d of group %0d holds %0d cells, %0d for its output in all, expected %0d",
                       o, g, waiting, flow.pending_output(o), DEEP_QUEUE));
    end

    // return the credits and wait for a cell from every VOQ
    for (int g = 0; g < 4; g++)
      for (int o = 0; o < 16; o++)
        last_delivery[g][o] = 0;
    credit_hold = '0;
    release_cycle = cycle;
    sent = '0;
    slowest = 0;
    while (sent != '1 && cycle - release_cycle < DEEP_LEAVE_CYCLES) begin
      wait_cycles(1);
      for (int o = 0; o < 16; o++) begin
        longint first_beat;
        first_beat = last_delivery[deep_group(o, 4 - turn)][o];
        if (sent[o] || first_beat <= release_cycle)
          continue;
        sent[o] = 1'b1;
        slowest = first_beat - release_cycle > slowest ? int'(first_beat - release_cycle) : slowest;
      end
    end
    for (int o = 0; o < 16; o++)
      if (!sent[o])
        fail($sformatf("VOQ %0d of group %0d holds %0d cells and sent none within %0d cycles of the credits' return",
                       o, deep_group(o, 4 - turn), DEEP_QUEUE, DEEP_LEAVE_CYCLES));
    note($sformatf("%0d VOQs at %0d cells sent a cell at most %0d cycles after the credits' return", $countones(sent), DEEP_QUEUE, slowest));
    drain(3000);
  endtask

  // The output group that port p fills, or with 4 - turn the group that fills output o
  function automatic int deep_group(int index, int turn);
    return (index / 4 + turn) % 4;
  endfunction

  // Groups g with g / 2 == turn fill queue 12 alone. The others fill queue 13
  // and add one cell for queue 12 once 13 is deep, so the counts of the two
  // neighbours differ in every bit while either one grows. With every buffer
  // full, the four ports of a group then take turns at the write slot.
  task automatic fill_adjacent_queues(int turn);
    int unsigned accepted_before [16];
    int          low_cycles;
    int          waited;

    set_receivers(0, 2);
    credit_hold[13:12] = 2'b11;
    for (int p = 0; p < 16; p++) begin
      source_load[p] = 100;
      source_budget[p] = -1;
      if (p / 8 == turn) begin
        source_fixed[p] = 12;
      end else begin
        source_fixed[p] = 13;
        if (p % 4 == 0) begin
          repeat (150)
            source_list[p].push_back(13);
          source_list[p].push_back(12);
        end
      end
    end
    note($sformatf("groups %0d and %0d fill queue 12, groups %0d and %0d fill queue 13",
                   2 * turn, 2 * turn + 1, 2 - 2 * turn, 3 - 2 * turn));

    // wait until every buffer pushes back
    low_cycles = 0;
    waited = 0;
    while (low_cycles < 64) begin
      wait_cycles(1);
      waited++;
      low_cycles = ig_ready == '0 ? low_cycles + 1 : 0;
      if (waited > 4000) begin
        fail($sformatf("the buffers never all pushed back, ig_ready %h", ig_ready));
        break;
      end
    end

    // count the cells each port gets in while its group frees about one cell every other cell time
    credit_hold = '0;
    wait_cycles(40);
    foreach (accepted_before[p])
      accepted_before[p] = flow.accepted_cells[p];
    wait_cycles(800);
    for (int g = 0; g < 4; g++) begin
      int unsigned fewest;
      int unsigned most;
      string       text;
      fewest = '1;
      most = 0;
      text = "";
      for (int p = 4 * g; p < 4 * g + 4; p++) begin
        int unsigned taken;
        taken = flow.accepted_cells[p] - accepted_before[p];
        fewest = taken < fewest ? taken : fewest;
        most = taken > most ? taken : most;
        text = {text, $sformatf(" %0d", taken)};
      end
      note($sformatf("group %0d with a full buffer took in%s cells on its ports", g, text));
      if (most - fewest > 2 || fewest < 4)
        fail($sformatf("group %0d served its ports unevenly at the write slot:%s cells", g, text));
    end

    drain(12000);
    for (int p = 0; p < 16; p++)
      source_fixed[p] = -1;
  endtask

  // R10: four VOQ heads of one bank group granted in consecutive cell times
  task automatic test_bank_groups();
    int best;
    int run;
    longint previous;

    set_receivers(0, 0);
    credit_hold[3:0] = 4'b1111;
    source_load[4] = 100;
    for (int k = 0; k < 8; k++)
      for (int o = 0; o < 4; o++)
        source_list[4].push_back(o);
    note("port 4 uses up the credits of outputs 0 to 3");
    while (!lists_sent(4, 4) || flow.pending_output(0) + flow.pending_output(1) + flow.pending_output(2) + flow.pending_output(3) != 0)
      wait_cycles(8);
    for (int o = 0; o < 4; o++)
      if (flow.receiver_held[o] != EG_CREDITS)
        fail($sformatf("output %0d holds %0d cells, expected %0d", o, flow.receiver_held[o], EG_CREDITS));

    // Without reads, writes alternate between bank groups A and B starting
    // with A, so the cells of these four VOQs share a bank group at every depth.
    source_load[0] = 100;
    for (int k = 0; k < 4; k++)
      for (int o = 0; o < 4; o++) begin
        source_list[0].push_back(o);
        source_list[0].push_back(o);
      end
    note("port 0 queues 8 cells for each of outputs 0 to 3 with no grant possible");
    while (!lists_sent(0, 0))
      wait_cycles(8);
    wait_cycles(40);
    for (int o = 0; o < 4; o++)
      if (flow.pending(0, o) != 8)
        fail($sformatf("VOQ %0d of group 0 holds %0d cells before the credits return, expected 8", o, flow.pending(0, o)));
    bank_marks.delete();
    credit_hold = '0;
    note("credits return, the four VOQs are granted together");
    drain(2000);

    best = 0;
    run = 0;
    previous = -100;
    foreach (bank_marks[c]) begin
      if (bank_marks[c] != 4'b1111)
        continue;
      run = c == previous + 4 ? run + 1 : 1;
      previous = c;
      if (run > best)
        best = run;
    end
    note($sformatf("outputs 0 to 3 took a cell from port 0 together in %0d consecutive cell times", best));
    if (best < 4)
      fail($sformatf("the four VOQs were granted together in at most %0d consecutive cell times, the case needs 4", best));
    check_link3_repeats();

    // one-cell VOQs at output 6, timed against the lone latency
    begin
      int shortest;
      time_lone_cells(4, 6, shortest);
      for (int gap = 2; gap <= 5; gap++)
        join_one_cell_queue(gap);
      append_at_pop(1, shortest);
      append_at_pop(2, shortest);
    end
    drain(1000);
  endtask

  // The VOQ on link 3 prefetches last, at T0+5, and its next pop at T0+6
  // must take the new head from the register file output. Find that VOQ in
  // each cell time of the run above with the reference scheduler, which
  // sees only these four requests.
  task automatic check_link3_repeats();
    bit [3:0] repeated;
    int       cases;

    repeated = '0;
    cases = 0;
    foreach (bank_marks[d]) begin
      scheduler_model model;
      int             o;
      int             left;
      bit             again;

      if (bank_marks[d] != 4'b1111)
        continue;
      model = new();
      model.phase = 2'((d - core_release_cycle - FIRST_DELIVERY) / 4);
      for (int k = 0; k < 4; k++)
        model.set_backlog(0, k);
      for (int r = 0; r < 4; r++)
        model.run_round(r);
      if (!model.next_valid[0][3]) begin
        fail($sformatf("cell time at cycle %0d: the reference scheduler leaves link 3 of group 0 idle", d));
        continue;
      end
      o = model.next_output[0][3];

      // count the cells the VOQ held before this pop
      left = 0;
      again = 1'b0;
      foreach (departures[o][k]) begin
        if (departures[o][k].port != 0)
          continue;
        left += departures[o][k].cycle >= d;
        again |= departures[o][k].cycle == d + 4;
      end
      if (left >= 3 && again) begin
        repeated[o] = 1'b1;
        cases++;
      end
    end
    note($sformatf("%0d cell times granted a VOQ of 3 or more cells on link 3 and again in the next, VOQs %b", cases, repeated));
    if (repeated != 4'b1111)
      fail($sformatf("only VOQs %b of outputs 0 to 3 went on link 3 with 3 or more cells and were granted again at once", repeated));
  endtask

  // Cell A enters VOQ 6 of group 1 while output 6 has no credit, and cell B
  // follows its last beat by gap cycles, from port 5 or for a gap of 4 right
  // behind A on port 4. B's append alone loads the second pointer, and the
  // two cells must leave in consecutive cell times once credit returns.
  task automatic join_one_cell_queue(int gap);
    int     second;
    longint first_leave;
    longint second_leave;

    // use up the credit of output 6 from group 2
    credit_hold[6] = 1'b1;
    repeat (EG_CREDITS)
      source_list[8].push_back(6);
    wait_sent(8, 6, 200);
    wait_cycles(20);

    arrivals[4].delete();
    arrivals[5].delete();
    second = gap == 4 ? 4 : 5;
    source_list[4].push_back(6);
    if (gap != 4)
      wait_cycles(gap);
    source_list[second].push_back(6);
    while (!lists_sent(4, 5))
      wait_cycles(1);
    wait_cycles(30);
    if (arrivals[second][$].cycle - arrivals[4][0].cycle != gap)
      fail($sformatf("cell B followed cell A by %0d cycles, the case needs %0d", arrivals[second][$].cycle - arrivals[4][0].cycle, gap));
    if (flow.pending(4, 6) + flow.pending(5, 6) != 2 || flow.receiver_held[6] != EG_CREDITS)
      fail($sformatf("VOQ 6 of group 1 was granted without credit, %0d cells left", flow.pending(4, 6) + flow.pending(5, 6)));

    credit_hold[6] = 1'b0;
    settle(400);
    first_leave = departure(6, 4, arrivals[4][0].number);
    second_leave = departure(6, second, arrivals[second][$].number);
    if (first_leave < 0 || second_leave - first_leave != 4)
      fail($sformatf("cells A and B of a VOQ joined %0d cycles apart left at cycles %0d and %0d, expected consecutive cell times",
                     gap, first_leave, second_leave));
    else
      note($sformatf("cell B joined cell A %0d cycles later with no grant between, both left in consecutive cell times", gap));
  endtask

  // VOQ 6 of group 1 holds one or two cells from port 4 when a cell from
  // port 5 is appended. The head is popped 7 cycles before its beat 0 and a
  // cell is linked shortest - 15 cycles after its last beat, so an offset
  // of 0 puts the append on the pop edge. The appended cell leaves in the
  // first cell time whose snapshot counts it, but not before the cells
  // ahead of it have left, one per cell time.
  task automatic append_at_pop(int held, int shortest);
    int    found;
    string what;
    string text;

    found = 0;
    what = held == 1 ? "one cell" : "two cells";
    text = "";
    for (int gap = held == 1 ? 2 : 5; gap <= 14; gap++) begin
      longint first_leave;
      longint last_leave;
      int     offset;
      int     counted;
      int     expected;

      arrivals[4].delete();
      arrivals[5].delete();
      wait_phase(0);
      repeat (held)
        source_list[4].push_back(6);
      wait_cycles(gap);
      source_list[5].push_back(6);
      settle(400);

      first_leave = departure(6, 4, arrivals[4][0].number);
      last_leave = departure(6, 5, arrivals[5][0].number);
      offset = int'(arrivals[5][0].cycle + shortest - 8 - first_leave);
      counted = (8 + offset + 3) / 4;
      expected = 4 * (counted > held ? counted : held);
      text = {text, $sformatf(" %0d:%0d", offset, last_leave - first_leave)};
      if (offset == 0)
        found++;
      if (last_leave - first_leave != expected)
        fail($sformatf("VOQ of %s with an append %0d cycles from the pop: the appended cell left %0d cycles after the head, expected %0d",
                       what, offset, last_leave - first_leave, expected));
      if (held == 2 && departure(6, 4, arrivals[4][1].number) - first_leave != 4)
        fail($sformatf("VOQ of two cells with an append %0d cycles from the pop: its second cell did not follow in the next cell time", offset));
    end
    note($sformatf("appends to a VOQ of %s, offset from the pop and cycles from the head's beat 0 to the appended cell's:%s", what, text));
    if (found == 0)
      fail($sformatf("no append met the pop of a VOQ of %s on one edge", what));
  endtask

  task automatic test_apb_counters();
    set_receivers(0, 20);

    // check the pclk registers and unmapped addresses
    apb_expect("ID", 1'b0, 12'h000, '0, ID_VALUE, 1'b0, 0);
    apb_expect("ID with paddr[1:0] set", 1'b0, 12'h003, '0, ID_VALUE, 1'b0, 0);
    apb_expect("STATUS", 1'b0, 12'h004, '0, 32'h1, 1'b0, 0);
    apb_expect("write to ID", 1'b1, 12'h000, 32'hFFFF_FFFF, '0, 1'b0, 0);
    apb_expect("write to STATUS", 1'b1, 12'h004, 32'h0, '0, 1'b0, 0);
    apb_expect("ID after the write", 1'b0, 12'h000, '0, ID_VALUE, 1'b0, 0);
    apb_expect("STATUS after the write", 1'b0, 12'h004, '0, 32'h1, 1'b0, 0);
    foreach (unmapped_addresses[k]) begin
      apb_expect("unmapped read", 1'b0, unmapped_addresses[k], '0, '0, 1'b1, 0);
      apb_expect("unmapped write", 1'b1, unmapped_addresses[k], 32'h1234_5678, '0, 1'b1, 0);
    end
    note("ID, STATUS and unmapped addresses answer as specified");

    // check that the totals start at zero
    for (int i = 0; i < 96; i += 5)
      apb_expect($sformatf("COUNT_LO[%0d] after power-up", i), 1'b0, count_lo(i), '0, '0, 1'b0, APB_TIMEOUT);
    apb_expect("COUNT_HI after power-up", 1'b0, count_lo(95) + 12'd4, '0, '0, 1'b0, 0);
    apb_expect("write to COUNT_LO", 1'b1, count_lo(7), 32'hFFFF_FFFF, '0, 1'b0, 0);
    apb_expect("write to COUNT_HI", 1'b1, count_lo(7) + 12'd4, 32'hFFFF_FFFF, '0, 1'b0, 0);

    // read totals in traffic
    set_sources(0, 15, 16'hFFFF, 80, -1);
    note("uniform traffic at 80% load with totals read in flight");
    wait_cycles(1000);
    for (int k = 0; k < 12; k++) begin
      int              i;
      longint unsigned lower;
      i = (37 * k + 5) % 96;
      lower = counter_lower(i);
      wait_cycles(SPILL_CYCLES + 8);
      check_counter_bounds(i, lower, "in traffic");
    end
    drain(4000);
    check_all_counters("after traffic");
  endtask

  // R4 and R5: core reset alone with every port in mid-cell
  task automatic test_core_reset();
    set_receivers(0, 30);
    set_sources(0, 15, 16'hFFFF, 90, -1);
    note("uniform traffic at 90% load");
    wait_cycles(1500);

    // line every port up in mid-cell, holding after one, two or three beats
    for (int p = 0; p < 16; p++)
      source_pause_after[p] = 1 + p % 3;
    pause_release = 1'b0;
    begin
      int waited;
      waited = 0;
      while (!all_paused()) begin
        wait_cycles(1);
        if (++waited > 3000) begin
          fail("ports never all reached mid-cell");
          break;
        end
      end
    end
    note("every port holds in mid-cell, egress traffic in flight");

    // Assert the reset just after the setup phase of a COUNT_LO read is
    // sampled, so that the request cannot have been served on clk before it.
    start_flight(count_lo(80));
    wait (apb_psel === 1'b1);
    @(posedge pclk);
    @(posedge clk);
    pause_release = 1'b1;
    #(0.5 * period_ns);
    rst_n = 1'b0;
    note("core reset asserted with the upstream still sending");
    check_reset_ports(ig_ready);

    wait (flight_done);
    if (flight_aborted || !flight_error || flight_value != 0)
      fail($sformatf("COUNT_LO read during the core reset: aborted %0d apb_pslverr %0d data %h, expected an error",
                     flight_aborted, flight_error, flight_value));

    // pulse eg_credit at random while in reset, which the plane must ignore
    reset_credit_noise = 1'b1;
    wait_pclk(3);
    apb_expect("STATUS in core reset", 1'b0, 12'h004, '0, '0, 1'b0, 0);
    apb_expect("COUNT_LO in core reset", 1'b0, count_lo(3), '0, '0, 1'b1, 0);
    apb_expect("ID in core reset", 1'b0, 12'h000, '0, ID_VALUE, 1'b0, 0);
    wait_cycles(19);

    // pulse every eg_credit in the last cycles of the reset, up to the edge at which the partitions leave it
    reset_credit_flood = 1'b1;
    wait_cycles(1);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    apb_expect("COUNT_LO in initialization", 1'b0, count_lo(64), '0, '0, 1'b1, 0);
    apb_expect("STATUS in initialization", 1'b0, 12'h004, '0, '0, 1'b0, 0);
    wait_initialization();
    reset_credit_flood = 1'b0;
    reset_credit_noise = 1'b0;
    wait_core_ready();

    // check that every held receiver gets exactly its eight cells
    set_sources(0, 15, 16'hFFFF, 30, -1);
    credit_hold = '1;
    note("receivers hold their credits after the reset");
    wait_cycles(1200);
    check_held('1, "credits after the core reset");
    credit_hold = '0;
    wait_cycles(500);
    drain(4000);
    check_all_counters("after the core reset");

    // reset again at random moments, first by the shortest pulse allowed, then once during the initialization
    set_receivers(0, 30);
    set_sources(0, 15, 16'hFFFF, 80, -1);
    for (int k = 0; k < 3; k++) begin
      wait_cycles($urandom_range(800, 300));
      @(posedge clk);
      #(k == 0 ? 0.1 * period_ns : 0.1 * $urandom_range(9, 1) * period_ns);
      rst_n = 1'b0;
      if (k == 0) begin
        #(RESET_MIN_CYCLES * period_ns);
        note($sformatf("core reset pulse of %0d cycles", RESET_MIN_CYCLES));
      end else begin
        wait_cycles($urandom_range(8, RESET_MIN_CYCLES));
        #(0.3 * period_ns);
      end
      rst_n = 1'b1;
      if (k == 1) begin
        wait_cycles(40);
        rst_n = 1'b0;
        wait_cycles(RESET_MIN_CYCLES);
        rst_n = 1'b1;
        note("core reset asserted again during the initialization");
      end
      wait_initialization();
    end
    wait_cycles(500);
    drain(4000);
    check_all_counters("after three more core resets");
  endtask

  // Core resets asserted between two clk edges while every port is in
  // mid-cell, the last one by the shortest pulse allowed
  task automatic test_reset_async();
    real offsets [5] = '{0.37, 0.05, 0.63, 0.93, 0.37};

    set_receivers(0, 20);
    set_sources(0, 15, 16'hFFFF, 100, -1);
    note("uniform traffic at full load");
    foreach (offsets[k]) begin
      int        waited;
      bit [15:0] ready_before;
      bit [15:0] valid_before;

      wait_cycles($urandom_range(700, 300));
      for (int p = 0; p < 16; p++)
        source_pause_after[p] = 1 + (p + k) % 3;
      pause_release = 1'b0;
      waited = 0;
      while (!all_paused()) begin
        wait_cycles(1);
        if (++waited > 3000) begin
          fail("ports never all reached mid-cell");
          break;
        end
      end

      // release the senders at an edge and assert the reset after it
      @(posedge clk);
      pause_release = 1'b1;
      #(offsets[k] * period_ns);
      ready_before = ig_ready;
      valid_before = eg_valid;
      rst_n = 1'b0;
      note($sformatf("core reset asserted %0.2f of a period after an edge, beats offered on %h, ig_ready %h, eg_valid %h",
                     offsets[k], ig_valid, ready_before, valid_before));
      if (k == $size(offsets) - 1) begin
        fork
          begin
            #(RESET_MIN_CYCLES * period_ns);
            rst_n = 1'b1;
          end
        join_none
      end
      check_reset_ports(ready_before);
      if (k != $size(offsets) - 1) begin
        wait_cycles($urandom_range(5, 1));
        #(0.5 * period_ns);
        rst_n = 1'b1;
      end
      for (int p = 0; p < 16; p++)
        source_pause_after[p] = 0;
      wait_initialization();
    end
    wait_cycles(500);
    drain(4000);
    check_all_counters("after the core resets between edges");
  endtask

  // Follow the ports over the first edges that sample a new core reset.
  // The ports were ready with free cell registers, so ig_ready keeps its
  // value up to the last edge that can take a beat and falls after it.
  task automatic check_reset_ports(bit [15:0] ready_before);
    for (int k = 1; k <= RESET_LAST_BEAT; k++) begin
      @(posedge clk);
      #(EDGE_SETTLE_NS);
      if (k < RESET_LAST_BEAT && ig_ready !== ready_before)
        fail($sformatf("ig_ready went from %h to %h after edge low %0d of the core reset, before the last beat edge",
                       ready_before, ig_ready, k));
    end
    if (ig_ready !== '0 || eg_valid !== '0)
      fail($sformatf("ig_ready %h eg_valid %h still high after edge low %0d of the core reset", ig_ready, eg_valid, RESET_LAST_BEAT));
    else
      note($sformatf("ig_ready %h held through edge low %0d and fell after low %0d with eg_valid",
                     ready_before, RESET_LAST_BEAT - 1, RESET_LAST_BEAT));
  endtask

  function automatic bit all_paused();
    for (int p = 0; p < 16; p++)
      if (!source_paused[p] || ig_valid[p])
        return 0;
    return 1;
  endfunction

  task automatic wait_core_ready();
    bit [31:0] status;
    bit        error;
    int        waits;
    bit        aborted;
    for (int k = 0; k < 40; k++) begin
      apb_transfer(1'b0, 12'h004, '0, status, error, waits, aborted);
      if (!aborted && !error && status == 32'h1)
        return;
    end
    fail($sformatf("STATUS.CORE_READY never set, STATUS %h", status));
  endtask

  // APB reset alone in mid-transfer, traffic running
  task automatic test_apb_reset();
    longint unsigned lower_voq;
    longint unsigned lower_output;

    set_receivers(0, 20);
    set_sources(0, 15, 16'hFFFF, 80, -1);
    note("uniform traffic at 80% load");
    wait_cycles(1000);
    lower_output = counter_lower(80 + 3);
    wait_cycles(2 * SPILL_CYCLES);
    check_counter_bounds(80 + 3, lower_output, "before the APB reset");

    // reset the APB side 0, 1 and 2 cycles into the access phase of a read crossing to clk
    for (int k = 0; k < 3; k++) begin
      lower_voq = counter_lower(16 * k + 3);
      wait_cycles(2 * SPILL_CYCLES);
      start_flight(count_lo(80 + k));
      wait (apb_penable === 1'b1);
      wait_pclk(k);
      #(2.0);
      presetn = 1'b0;
      wait (flight_done);
      if (flight_aborted)
        note($sformatf("APB reset %0d cycles into the access phase aborted the read", k));
      else
        note($sformatf("APB reset %0d cycles into the access phase came after the read", k));
      if (k == 0 && !flight_aborted)
        fail("the COUNT_LO read was not aborted by the APB reset");
      wait_pclk(4);
      #(2.0);
      presetn = 1'b1;

      // read another total at once, which must not take the aborted read's acknowledge
      check_counter_bounds(16 * k + 3, lower_voq, "first read after the APB reset");
    end
    apb_expect("ID after the APB reset", 1'b0, 12'h000, '0, ID_VALUE, 1'b0, 0);
    apb_expect("STATUS after the APB reset", 1'b0, 12'h004, '0, 32'h1, 1'b0, 0);
    wait_cycles(2000);
    drain(4000);
    check_all_counters("after the APB reset");
  endtask

  // An access on every interface in the first cycle after each reset ends
  task automatic test_reset_first_cycle();
    bit [31:0] value;
    bit        error;
    int        waits;
    bit        aborted;

    set_receivers(0, 0);
    set_sources(0, 15, 16'hFFFF, 60, -1);
    wait_cycles(800);
    drain(2000);

    // hold beats on every port through a core reset and start an APB access in its first pclk cycle
    @(posedge clk);
    #(0.5 * period_ns);
    rst_n = 1'b0;
    note("core reset asserted with the plane idle");
    for (int p = 0; p < 16; p++) begin
      source_list[p].push_back(15 - p);
      source_load[p] = 100;
    end
    wait_pclk(4);
    #(APB_DRIVE_NS);
    rst_n = 1'b1;
    apb_transfer(1'b0, count_lo(64), '0, value, error, waits, aborted, 1'b1);
    if (aborted || !error || value != 0 || waits != 0)
      fail($sformatf("COUNT_LO read in the first cycle after the core reset: apb_pslverr %0d data %h, %0d wait states, expected an error at once",
                     error, value, waits));
    if (ig_valid !== '1 || ig_first !== '1)
      fail($sformatf("beat 0 not waiting on every port during the initialization: ig_valid %h ig_first %h", ig_valid, ig_first));
    wait_initialization();
    wait_core_ready();
    drain(1000);
    wait_cycles(2 * SPILL_CYCLES);
    apb_expect("COUNT_LO[64] once ready", 1'b0, count_lo(64), '0, 32'h1, 1'b0, APB_TIMEOUT);

    // check credits returned in the cycle after each cell
    credit_hold = '1;
    for (int p = 0; p < 16; p++)
      for (int k = 0; k < 10; k++)
        source_list[p].push_back(p);
    while (!lists_sent(0, 15))
      wait_cycles(8);
    wait_cycles(60);
    check_held('1, "credits after the core reset");
    drain(2000);

    // offer beats, credits and an APB access in the first cycle after an APB reset
    set_sources(0, 15, 16'hFFFF, 60, -1);
    wait_cycles(400);
    credit_hold = '1;
    wait_cycles(200);
    sources_stopped = 1'b1;
    wait_cycles(60);
    @(posedge pclk);
    #(2.0);
    presetn = 1'b0;
    note("APB reset asserted, credits and beats held back");
    wait_pclk(3);
    @(posedge clk);
    credit_hold = '0;
    sources_stopped = 1'b0;
    for (int p = 0; p < 16; p++)
      source_load[p] = 100;
    #(0.3 * period_ns);
    presetn = 1'b1;
    apb_expect("ID in the first cycle after the APB reset", 1'b0, 12'h000, '0, ID_VALUE, 1'b0, 3, 1'b1);
    apb_expect("COUNT_HI after the APB reset", 1'b0, count_lo(0) + 12'd4, '0, '0, 1'b0, 0);
    apb_expect("STATUS after the APB reset", 1'b0, 12'h004, '0, 32'h1, 1'b0, 0);
    wait_cycles(200);

    // check the credits again
    credit_hold = '1;
    set_sources(0, 15, 16'hFFFF, 30, -1);
    wait_cycles(1000);
    check_held('1, "credits after the APB reset");
    drain(3000);
    check_all_counters("after both resets");
  endtask

  // R11: no backlogged queue of the pattern waits 16 cell times
  task automatic test_fairness();
    int     queue_group [6] = '{0, 1, 1, 2, 3, 3};
    int     queue_output [6] = '{4, 3, 12, 12, 12, 13};
    int     worst [6];
    longint window_start;
    longint window_end;
    bit     backlogged;

    set_receivers(0, 2);
    for (int p = 0; p < 16; p++)
      source_load[p] = 100;
    // feed queues served about once a cell time from two ports and the contenders of output 12 from one
    for (int k = 0; k < 650; k++) begin
      source_list[0].push_back(4);
      source_list[1].push_back(4);
      source_list[4].push_back(3);
      source_list[5].push_back(3);
      source_list[14].push_back(13);
      source_list[15].push_back(13);
    end
    for (int k = 0; k < 450; k++) begin
      source_list[6].push_back(12);
      source_list[8].push_back(12);
      source_list[12].push_back(12);
    end
    note("backlogged pattern (0,4) (1,3) (1,12) (2,12) (3,12) (3,13)");

    wait_cycles(4 * 100);
    foreach (worst[q])
      worst[q] = 0;
    for (int q = 0; q < 6; q++)
      last_delivery[queue_group[q]][queue_output[q]] = cycle;
    window_start = cycle;
    backlogged = 1'b1;
    while (backlogged && cycle - window_start < 4 * 1200) begin
      wait_cycles(1);
      for (int q = 0; q < 6; q++) begin
        int g;
        int o;
        int waiting;
        longint gap;
        g = queue_group[q];
        o = queue_output[q];
        waiting = 0;
        for (int p = 4 * g; p < 4 * g + 4; p++)
          waiting += flow.pending(p, o);
        if (waiting == 0)
          backlogged = 1'b0;
        gap = (cycle - last_delivery[g][o]) / 4;
        if (gap > worst[q])
          worst[q] = int'(gap);
        if (gap > 16 && waiting > 0) begin
          fail($sformatf("queue (%0d,%0d) went %0d cell times without a delivered cell, %0d cells waiting", g, o, gap, waiting));
          last_delivery[g][o] = cycle;
        end
      end
    end
    window_end = cycle;
    note($sformatf("watched %0d cell times, longest waits %0d %0d %0d %0d %0d %0d cell times",
                   (window_end - window_start) / 4, worst[0], worst[1], worst[2], worst[3], worst[4], worst[5]));
    if (window_end - window_start < 4 * 800)
      fail($sformatf("the pattern stayed backlogged only %0d cell times", (window_end - window_start) / 4));
    drain(8000);
  endtask

  // Output 5 with a receiver that frees one cell every P cell times
  task automatic test_periodic_credit();
    int periods [4] = '{2, 4, 8, 16};
    foreach (periods[k])
      serve_periodic_output(periods[k], 1'b0);
    foreach (periods[k])
      serve_periodic_output(periods[k], 1'b1);
  endtask

  // Every group queues cells for output 5, whose credit returns on a fixed
  // beat once the first EG_CREDITS cells have taken the receiver's space.
  // Each grant of output 5 shows as one cell at the output, in grant order.
  // The output goes only to the group that its pointer names, and the
  // pointer passes a backlogged group only by granting it, so no group may
  // see PERIODIC_BOUND grants to others in a row.
  task automatic serve_periodic_output(int period, bit background);
    int     since [4];
    int     worst [4];
    int     served [4];
    int     seen;
    int     judged;
    int     waited;
    int     limit;
    longint spacing_min;
    longint spacing_max;
    longint previous;

    set_receivers(0, 2);
    departures[PERIODIC_OUTPUT].delete();
    for (int p = 0; p < 16; p++) begin
      source_load[p] = 100;
      if (background && p % 4 != 0) begin
        source_outputs[p] = 16'hFFFF & ~(16'd1 << PERIODIC_OUTPUT);
        source_budget[p] = -1;
      end else begin
        repeat (background ? 4 * PERIODIC_DEPTH : PERIODIC_DEPTH)
          source_list[p].push_back(PERIODIC_OUTPUT);
      end
    end
    credit_period[PERIODIC_OUTPUT] = period;
    credit_start[PERIODIC_OUTPUT] = cycle;
    if (background)
      note($sformatf("port 0 of each group queues cells for output %0d, whose receiver returns a credit every %0d cell times, the other ports load the other outputs fully with prompt credits",
                     PERIODIC_OUTPUT, period));
    else
      note($sformatf("every port queues cells for output %0d, whose receiver returns a credit every %0d cell times", PERIODIC_OUTPUT, period));

    // count, for each group, the grants of output 5 since its last one
    foreach (since[g]) begin
      since[g] = 0;
      worst[g] = 0;
      served[g] = 0;
    end
    seen = 0;
    judged = 0;
    waited = 0;
    limit = 4 * period * (PERIODIC_WARM + PERIODIC_GRANTS) + 400;
    spacing_min = 4 * period * PERIODIC_GRANTS;
    spacing_max = 0;
    previous = -1;
    while (judged < PERIODIC_GRANTS && waited < limit) begin
      wait_cycles(1);
      waited++;
      while (seen < departures[PERIODIC_OUTPUT].size()) begin
        int     winner;
        longint leave;
        winner = departures[PERIODIC_OUTPUT][seen].port / 4;
        leave = departures[PERIODIC_OUTPUT][seen].cycle;
        seen++;
        if (seen > PERIODIC_WARM) begin
          spacing_min = leave - previous < spacing_min ? leave - previous : spacing_min;
          spacing_max = leave - previous > spacing_max ? leave - previous : spacing_max;
        end
        previous = leave;
        if (seen <= PERIODIC_WARM)
          continue;
        judged++;
        served[winner]++;
        for (int g = 0; g < 4; g++) begin
          int waiting;
          if (g == winner) begin
            since[g] = 0;
            continue;
          end
          waiting = 0;
          for (int p = 4 * g; p < 4 * g + 4; p++)
            waiting += flow.pending(p, PERIODIC_OUTPUT);
          if (waiting < 4)
            fail($sformatf("credit period %0d: group %0d has only %0d cells left for output %0d, the case needs a backlog",
                           period, g, waiting, PERIODIC_OUTPUT));
          since[g]++;
          if (since[g] == PERIODIC_BOUND && worst[g] < PERIODIC_BOUND)
            fail($sformatf("credit period %0d: group %0d went %0d grants of output %0d without one, %0d cells waiting, at most %0d allowed",
                           period, g, since[g], PERIODIC_OUTPUT, waiting, PERIODIC_BOUND - 1));
          worst[g] = since[g] > worst[g] ? since[g] : worst[g];
        end
      end
    end
    if (judged < PERIODIC_GRANTS)
      fail($sformatf("credit period %0d: output %0d was granted %0d times in %0d cycles, expected %0d after the first %0d",
                     period, PERIODIC_OUTPUT, judged, waited, PERIODIC_GRANTS, PERIODIC_WARM));
    note($sformatf("credit period %0d: %0d grants judged, groups 0 to 3 served %0d %0d %0d %0d, longest runs of other groups' grants %0d %0d %0d %0d, cells %0d to %0d cycles apart",
                   period, judged, served[0], served[1], served[2], served[3], worst[0], worst[1], worst[2], worst[3],
                   spacing_min, spacing_max));

    // stop the background, return the credits promptly and drain
    for (int p = 0; p < 16; p++) begin
      source_budget[p] = 0;
      source_outputs[p] = 16'hFFFF;
    end
    credit_period[PERIODIC_OUTPUT] = 0;
    drain(4000);
  endtask

  // Stray beats and cut-short cells between whole ones
  task automatic test_framing();
    // Send runs of four to seven stray beats with no cell open, first after
    // the reset and then after a whole cell. A run of four or more would
    // complete a cell if a port took stray beats into its assembly register.
    for (int p = 0; p < 16; p++) begin
      source_load[p] = 100;
      source_list[p].push_back(-(4 + p % 4));
      source_list[p].push_back(15 - p);
      source_list[p].push_back(-(7 - p % 4));
      source_list[p].push_back(p);
    end
    note("every port sends 11 stray beats in runs of 4 to 7 with no cell open, around two whole cells");
    while (!lists_sent(0, 15))
      wait_cycles(8);
    drain(1000);
    for (int p = 0; p < 16; p++)
      if (flow.accepted_cells[p] != 2)
        fail($sformatf("port %0d: the bench counted %0d whole cells, expected 2", p, flow.accepted_cells[p]));
    check_ingress_totals("after the stray runs");

    set_receivers(0, 10);
    set_sources(0, 15, 16'hFFFF, 70, -1);
    framing_percent = 15;
    note("uniform traffic with stray beats and cut-short cells");
    wait_cycles(3000);
    drain(4000);
    check_ingress_totals("after mixed framing");
  endtask

  task automatic check_ingress_totals(string what);
    wait_cycles(2 * SPILL_CYCLES);
    for (int p = 0; p < 16; p++)
      apb_expect($sformatf("%s: COUNT_LO[%0d], whole cells of port %0d", what, 64 + p, p), 1'b0, count_lo(64 + p), '0,
                 32'(flow.accepted_cells[p]), 1'b0, APB_TIMEOUT);
    note($sformatf("%s: ingress totals count whole cells only", what));
  endtask

  initial begin
    int seed;

    flow = new();
    for (int p = 0; p < 16; p++) begin
      source_beats[p] = 0;
      source_length[p] = 4;
      source_open[p] = 1'b0;
      source_cut[p] = 1'b0;
      source_after_short[p] = 1'b0;
      source_kind[p] = ITEM_CELL;
      source_load[p] = 100;
      source_budget[p] = 0;
      source_fixed[p] = -1;
      source_outputs[p] = 16'hFFFF;
      source_pause_after[p] = 0;
      source_paused[p] = 1'b0;
      source_list[p].delete();
      receiver_beats[p] = 0;
      receiver_data[p] = '0;
      credit_due[p].delete();
      credit_delay_min[p] = 0;
      credit_delay_max[p] = 2;
      credit_period[p] = 0;
      credit_start[p] = 0;
      for (int g = 0; g < 4; g++)
        last_delivery[g][p] = 0;
    end
    foreach (pt_sent[i])
      pt_sent[i] = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "permutation";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("plane testbench: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog: the run did not finish");
        $finish;
      end
    join_none

    power_up();
    case (test_name)
      "permutation":          test_permutation();
      "workload":             test_uniform_workload();
      "one_group":            test_one_group();
      "hotspot":              test_hotspot();
      "buffer_full":          test_buffer_full();
      "bank_heads":           test_bank_groups();
      "apb_counters":         test_apb_counters();
      "core_reset":           begin
                                test_core_reset();
                                test_reset_async();
                              end
      "reset_async":          test_reset_async();
      "apb_reset":            test_apb_reset();
      "first_cycle":          test_reset_first_cycle();
      "fairness":             begin
                                test_fairness();
                                test_periodic_credit();
                              end
      "periodic_credit":      test_periodic_credit();
      "framing":              test_framing();
      default:                fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
