// Scheduler against the reference model

`timescale 1ns / 1ps

module xbs_scheduler_tb;

  import xbs_ref_scheduler::*;

  localparam real PERIOD_NS = 2.0;
  localparam real DRIVE_NS = 0.4;
  localparam int  CELL_TIMES_PER_PHASE = 1500;
  localparam int  PERIODIC_OUTPUT = 5;
  localparam int  PERIODIC_WARM = EG_CREDITS + 4;
  localparam int  PERIODIC_BOUND = 4;
  localparam int  OTHERS_BOUND = 4;
  localparam int  NAMED_BOUND = 4;

  localparam int EXAMPLE_GROUP0 [1] = '{10};
  localparam int EXAMPLE_GROUP1 [3] = '{0, 7, 8};
  localparam int EXAMPLE_GROUP2 [7] = '{0, 3, 6, 8, 10, 12, 15};
  localparam int EXAMPLE_GROUP3 [3] = '{0, 2, 15};
  localparam int EXAMPLE_HELD = 6;
  localparam int EXAMPLE_LINK_POINTERS [4][4] = '{'{0, 2, 1, 3}, '{1, 0, 3, 2}, '{2, 3, 0, 1}, '{3, 1, 0, 2}};
  localparam int EXAMPLE_OUTPUT_POINTERS [16] = '{2, 0, 3, 2, 0, 0, 2, 1, 3, 0, 0, 0, 2, 0, 0, 3};
  localparam int EXAMPLE_GRANTS_ROUND0 [5][3] = '{'{0, 1, 10}, '{1, 0, 7}, '{2, 2, 12}, '{2, 3, 0}, '{3, 0, 2}};
  localparam int EXAMPLE_GRANTS_ROUND1 [3][3] = '{'{1, 1, 8}, '{2, 1, 3}, '{3, 3, 15}};
  localparam int EXAMPLE_OUTPUT_POINTERS_ROUND0 [16] = '{3, 0, 3, 2, 0, 0, 2, 1, 1, 0, 2, 0, 2, 0, 0, 3};
  localparam int EXAMPLE_OUTPUT_POINTERS_AFTER [16] = '{3, 0, 3, 2, 0, 0, 2, 1, 2, 0, 2, 0, 2, 0, 0, 2};
  localparam int EXAMPLE_LINK_POINTERS_AFTER [4][4] = '{'{3, 2, 1, 3}, '{2, 0, 3, 2}, '{1, 3, 0, 0}, '{3, 1, 1, 2}};
  localparam int EXAMPLE_SELECT_OUTPUT = 8;
  localparam bit [4:0] EXAMPLE_SELECT = {1'b1, 2'd3, 2'd1};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] sc_req_valid = '0;
  logic [63:0] sc_req_multi = '0;
  logic [15:0] sc_credit = '0;
  wire  [15:0] credit_available;
  wire  [15:0] credit_take;
  wire  [79:0] sc_grant;
  wire  [79:0] sc_xsel;
  wire  [63:0] grant_matrix;

  xbs_scheduler u_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .sc_req_valid     (sc_req_valid),
    .sc_req_multi     (sc_req_multi),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .sc_grant         (sc_grant),
    .sc_xsel          (sc_xsel),
    .grant_matrix     (grant_matrix)
  );

  xbs_credit u_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .sc_credit (sc_credit),
    .take      (credit_take),
    .available (credit_available)
  );

  scheduler_model model;

  // stimulus state
  typedef enum int {RANDOM, QUEUED, SPARSE, PERIODIC} phase_t;
  typedef enum int {NO_BACKGROUND, FULL_BACKGROUND, QUEUED_BACKGROUND} background_t;
  phase_t      phase = RANDOM;
  int          density = 50;
  int          arrival_percent = 90;
  int          credit_delay_min = 12;
  int          credit_delay_max = 20;
  int          reset_per_mille = 0;
  int          reset_cycles = 3;
  int          quiet_cycles = 0;
  int          queue_count [4][16];
  bit [79:0]   grant_seen [3];
  longint      credit_due [16][$];
  int          credit_period = 0;
  longint      credit_start = 0;
  background_t background = NO_BACKGROUND;
  int          periodic_seen = 0;
  int          periodic_since [4];
  int          periodic_worst [4];
  longint      cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          late = 0;
  int          grants_total = 0;
  int          named [16];
  int          others_run [4][16];
  int          named_wait [4][16];
  int          others_checks = 0;
  int          others_misses = 0;
  int          named_checks = 0;
  int          named_misses = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Compare the two grant words: valid bits always, the rest where valid
  function automatic bit same_grant(bit [79:0] seen, bit [79:0] expected);
    for (int i = 0; i < 16; i++) begin
      if (seen[5 * i + 4] != expected[5 * i + 4])
        return 0;
      if (expected[5 * i + 4] && seen[5 * i +: 4] != expected[5 * i +: 4])
        return 0;
    end
    return 1;
  endfunction

  function automatic string show_word(bit [79:0] word, bit select);
    string text;
    text = "";
    for (int i = 0; i < 16; i++) begin
      if (!word[5 * i + 4])
        continue;
      if (select)
        text = {text, $sformatf(" d%0d.e%0d:src%0d,l%0d", i / 4, i % 4, word[5 * i + 2 +: 2], word[5 * i +: 2])};
      else
        text = {text, $sformatf(" g%0d.l%0d:o%0d", i / 4, i % 4, word[5 * i +: 4])};
    end
    return text == "" ? " none" : text;
  endfunction

  // Requests and grants of the worked example in the specification (cell time 3)
  function automatic bit [63:0] example_requests();
    bit [63:0] word;
    word = '0;
    foreach (EXAMPLE_GROUP0[k])
      word[EXAMPLE_GROUP0[k]] = 1'b1;
    foreach (EXAMPLE_GROUP1[k])
      word[16 + EXAMPLE_GROUP1[k]] = 1'b1;
    foreach (EXAMPLE_GROUP2[k])
      word[32 + EXAMPLE_GROUP2[k]] = 1'b1;
    foreach (EXAMPLE_GROUP3[k])
      word[48 + EXAMPLE_GROUP3[k]] = 1'b1;
    return word;
  endfunction

  // Grant word of the model's links, valid bits and outputs
  function automatic bit [79:0] model_grant(scheduler_model example);
    bit [79:0] word;
    word = '0;
    for (int g = 0; g < 4; g++)
      for (int l = 0; l < 4; l++)
        if (example.next_valid[g][l])
          word[5 * (4 * g + l) +: 5] = {1'b1, example.next_output[g][l]};
    return word;
  endfunction

  // Registers of the model that differ from the example's figures
  function automatic string example_registers(scheduler_model example, int output_pointers [16], int link_pointers [4][4]);
    string text;
    text = "";
    foreach (example.link_pointer[g, d])
      if (example.link_pointer[g][d] != link_pointers[g][d])
        text = {text, $sformatf(" P1[%0d][%0d]=%0d not %0d", g, d, example.link_pointer[g][d], link_pointers[g][d])};
    foreach (example.output_pointer[o])
      if (example.output_pointer[o] != output_pointers[o])
        text = {text, $sformatf(" P2[%0d]=%0d not %0d", o, example.output_pointer[o], output_pointers[o])};
    return text;
  endfunction

  // Count one figure of the worked example
  function automatic void judge_example(string what, bit [79:0] seen, bit [79:0] expected, string registers);
    if (same_grant(seen, expected) && registers == "") begin
      passed++;
      $display("worked example, %s: grants%s, registers as given", what, show_word(seen, 0));
    end else begin
      failed++;
      $display("FAIL worked example, %s: expected grants%s, model%s, registers that differ:%s",
               what, show_word(expected, 0), show_word(seen, 0), registers == "" ? " none" : registers);
    end
  endfunction

  // Check the model alone against the worked example, round by round
  function automatic void check_worked_example();
    scheduler_model example;
    bit [63:0]      requests;
    bit [79:0]      expected;
    bit [79:0]      select;

    example = new();
    requests = example_requests();
    example.phase = 3;
    for (int i = 0; i < 64; i++)
      if (requests[i])
        example.set_backlog(i / 16, i % 16, i % 16 == EXAMPLE_HELD);
    foreach (example.link_pointer[g, d])
      example.link_pointer[g][d] = EXAMPLE_LINK_POINTERS[g][d];
    foreach (example.output_pointer[o])
      example.output_pointer[o] = EXAMPLE_OUTPUT_POINTERS[o];

    // round 0: five grants, and the pointers after it
    example.run_round(0);
    expected = '0;
    foreach (EXAMPLE_GRANTS_ROUND0[k])
      expected[5 * (4 * EXAMPLE_GRANTS_ROUND0[k][0] + EXAMPLE_GRANTS_ROUND0[k][1]) +: 5] = {1'b1, 4'(EXAMPLE_GRANTS_ROUND0[k][2])};
    judge_example("round 0", model_grant(example), expected,
                  example_registers(example, EXAMPLE_OUTPUT_POINTERS_ROUND0, EXAMPLE_LINK_POINTERS_AFTER));

    // round 1: three more grants, rounds 2 and 3 none
    example.run_round(1);
    foreach (EXAMPLE_GRANTS_ROUND1[k])
      expected[5 * (4 * EXAMPLE_GRANTS_ROUND1[k][0] + EXAMPLE_GRANTS_ROUND1[k][1]) +: 5] = {1'b1, 4'(EXAMPLE_GRANTS_ROUND1[k][2])};
    judge_example("rounds 0 and 1", model_grant(example), expected, "");
    example.run_round(2);
    example.run_round(3);
    judge_example("after round 3", model_grant(example), expected,
                  example_registers(example, EXAMPLE_OUTPUT_POINTERS_AFTER, EXAMPLE_LINK_POINTERS_AFTER));

    // egress select of output 8
    select = example.egress_select(model_grant(example));
    if (select[5 * EXAMPLE_SELECT_OUTPUT +: 5] == EXAMPLE_SELECT && example.error == "") begin
      passed++;
      $display("worked example: output %0d selects%s", EXAMPLE_SELECT_OUTPUT, show_word(select & (80'h1F << 5 * EXAMPLE_SELECT_OUTPUT), 1));
    end else begin
      failed++;
      $display("FAIL worked example: output %0d selects%s, expected source 3 link 1 %s", EXAMPLE_SELECT_OUTPUT,
               show_word(select & (80'h1F << 5 * EXAMPLE_SELECT_OUTPUT), 1), example.error);
    end
  endfunction

  function automatic void clear_service();
    foreach (others_run[g, o]) begin
      others_run[g][o] = 0;
      named_wait[g][o] = 0;
    end
  endfunction

  // Judge the service rules on the cell time that the model has just
  // granted. A queue is followed while it stays backlogged. It may see at
  // most three grants of its output to other groups in a row, and once its
  // output pointer names it with credit it is granted within four such
  // cell times.
  function automatic void judge_service();
    int winner [16];

    foreach (winner[o])
      winner[o] = -1;
    foreach (model.next_valid[g, l])
      if (model.next_valid[g][l])
        winner[model.next_output[g][l]] = g;

    foreach (model.backlog[g, o]) begin
      bit named_with_credit;
      named_with_credit = named[o] == g && model.credit_ok[o];
      if (!model.backlog[g][o] || winner[o] == g) begin
        named_checks += named_with_credit;
        others_run[g][o] = 0;
        named_wait[g][o] = 0;
        continue;
      end

      // grants of the output to other groups in a row
      if (winner[o] >= 0) begin
        others_checks++;
        others_run[g][o]++;
        if (others_run[g][o] == OTHERS_BOUND) begin
          others_misses++;
          if (others_misses <= 10)
            $display("FAIL cycle %0d: queue (%0d, %0d) backlogged through %0d grants of output %0d to other groups, the last to group %0d",
                     cycle, g, o, others_run[g][o], o, winner[o]);
        end
      end

      // cell times with credit in which the pointer names the queue's group
      if (named_with_credit) begin
        named_checks++;
        named_wait[g][o]++;
        if (named_wait[g][o] == NAMED_BOUND) begin
          named_misses++;
          if (named_misses <= 10)
            $display("FAIL cycle %0d: queue (%0d, %0d) named by the output pointer with credit for %0d cell times without a grant",
                     cycle, g, o, named_wait[g][o]);
        end
      end
    end
  endfunction

  // Compare, step the model, then drive the next inputs
  always @(posedge clk) begin
    bit [79:0] expected_grant;
    bit [79:0] expected_select;
    int        last_round;

    cycle++;
    expected_grant = model.grant;
    expected_select = model.xsel;
    if (same_grant(sc_grant, expected_grant) && same_grant(sc_xsel, expected_select) && model.error == "") begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL cycle %0d phase %0d round %0d %s", cycle, model.phase, model.round, model.error);
        $display("  sc_grant expected%s", show_word(expected_grant, 0));
        $display("  sc_grant seen    %s", show_word(sc_grant, 0));
        $display("  sc_xsel expected%s", show_word(expected_select, 1));
        $display("  sc_xsel seen    %s", show_word(sc_xsel, 1));
      end
      model.error = "";
    end

    for (int i = 0; i < 16; i++)
      grants_total += sc_grant[5 * i + 4];
    if (model.round == 0)
      foreach (named[o])
        named[o] = model.output_pointer[o];
    last_round = model.round;
    model.clock(rst_n, sc_req_valid, sc_req_multi, sc_credit);
    if (!rst_n)
      clear_service();
    else if (last_round == 3)
      judge_service();

    #(DRIVE_NS);
    drive();
  end

  // Emulate four partitions and the receivers around the scheduler
  task automatic drive();
    bit [63:0] valid_next;
    bit [63:0] multi_next;
    bit [15:0] credit_next;

    grant_seen[2] = grant_seen[1];
    grant_seen[1] = grant_seen[0];
    grant_seen[0] = sc_grant;

    // hold the reset, then keep the inputs quiet for a while, as the partitions do
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      reset_cycles--;
      if (quiet_cycles == 0)
        quiet_cycles = 1;
    end else begin
      rst_n = 1'b1;
    end
    if (!rst_n || quiet_cycles > 0) begin
      if (rst_n)
        quiet_cycles--;
      foreach (queue_count[g, o])
        queue_count[g][o] = 0;
      foreach (credit_due[o])
        credit_due[o].delete();
      sc_req_valid = '0;
      sc_req_multi = '0;
      sc_credit = '0;
      return;
    end

    // return a credit for every grant of the scheduler after a delay
    for (int i = 0; i < 16; i++) begin
      if (sc_grant[5 * i + 4])
        credit_due[sc_grant[5 * i +: 4]].push_back(cycle + $urandom_range(credit_delay_max, credit_delay_min));
    end
    credit_next = '0;
    for (int o = 0; o < 16; o++) begin
      // output 5 frees one cell every credit_period cell times
      if (phase == PERIODIC && o == PERIODIC_OUTPUT) begin
        if (credit_due[o].size() > 0 && (cycle - credit_start) % (4 * credit_period) == 0) begin
          credit_next[o] = 1'b1;
          void'(credit_due[o].pop_front());
        end
        continue;
      end
      if (credit_due[o].size() > 0 && credit_due[o][0] <= cycle) begin
        credit_next[o] = 1'b1;
        void'(credit_due[o].pop_front());
      end
    end

    // draw random request words, or derive them from queue counts with the partition's timing
    if (phase == PERIODIC && background != QUEUED_BACKGROUND) begin
      for (int i = 0; i < 64; i++) begin
        valid_next[i] = background == FULL_BACKGROUND || i % 16 == PERIODIC_OUTPUT;
        multi_next[i] = valid_next[i];
      end
    end else if (phase == RANDOM) begin
      for (int i = 0; i < 64; i++) begin
        valid_next[i] = $urandom_range(99) < density;
        multi_next[i] = valid_next[i] && $urandom_range(1);
      end
    end else begin
      for (int g = 0; g < 4; g++) begin
        for (int o = 0; o < 16; o++) begin
          valid_next[16 * g + o] = queue_count[g][o] >= 1;
          multi_next[16 * g + o] = queue_count[g][o] >= 2;
        end
      end
      for (int l = 0; l < 16; l++) begin
        if (grant_seen[2][5 * l + 4] && queue_count[l / 4][grant_seen[2][5 * l +: 4]] > 0)
          queue_count[l / 4][grant_seen[2][5 * l +: 4]]--;
      end
      for (int g = 0; g < 4; g++) begin
        if ($urandom_range(99) < arrival_percent) begin
          int o;
          o = phase == SPARSE ? 4 * g + $urandom_range(3) : $urandom_range(15);
          if (phase != PERIODIC || o != PERIODIC_OUTPUT)
            queue_count[g][o]++;
        end
      end
    end

    // keep output 5 backlogged in every group
    if (phase == PERIODIC) begin
      for (int g = 0; g < 4; g++) begin
        valid_next[16 * g + PERIODIC_OUTPUT] = 1'b1;
        multi_next[16 * g + PERIODIC_OUTPUT] = 1'b1;
      end
    end

    sc_req_valid = valid_next;
    sc_req_multi = multi_next;
    sc_credit = credit_next;

    // reset now and then
    if ($urandom_range(999) < reset_per_mille)
      reset_cycles = $urandom_range(4, 1);
  endtask

  // Count, for each group, the grants of output 5 since its last one. The
  // output goes only to the group its pointer names, and the pointer passes
  // a backlogged group only by granting it, so a group never sees
  // PERIODIC_BOUND grants to others in a row.
  always @(posedge clk) begin
    if (phase == PERIODIC && rst_n) begin
      int winner;
      winner = -1;
      for (int i = 0; i < 16; i++)
        if (sc_grant[5 * i + 4] && sc_grant[5 * i +: 4] == PERIODIC_OUTPUT)
          winner = i / 4;
      if (winner >= 0) begin
        periodic_seen++;
        for (int g = 0; g < 4 && periodic_seen > PERIODIC_WARM; g++) begin
          if (g == winner) begin
            periodic_since[g] = 0;
            continue;
          end
          periodic_since[g]++;
          if (periodic_since[g] == PERIODIC_BOUND && periodic_worst[g] < periodic_since[g]) begin
            late++;
            $display("FAIL cycle %0d credit period %0d: group %0d went %0d grants of output %0d without one",
                     cycle, credit_period, g, periodic_since[g], PERIODIC_OUTPUT);
          end
          periodic_worst[g] = periodic_since[g] > periodic_worst[g] ? periodic_since[g] : periodic_worst[g];
        end
      end
    end
  end

  // Every group requests output 5, whose credit returns every period cell
  // times, alone or beside other requests with prompt credits
  task automatic run_periodic(int period, background_t load);
    string names [3] = '{"", " full", " queued"};
    @(negedge clk);
    reset_cycles = 2;
    reset_per_mille = 0;
    do
      @(negedge clk);
    while (!rst_n);
    credit_period = period;
    credit_start = cycle;
    background = load;
    periodic_seen = 0;
    foreach (periodic_since[g]) begin
      periodic_since[g] = 0;
      periodic_worst[g] = 0;
    end
    run_phase($sformatf("periodic %0d%s", period, names[load]), PERIODIC, 0, 95, 0, 2, 0);
    $display("  output %0d granted %0d times, longest runs of other groups' grants %0d %0d %0d %0d",
             PERIODIC_OUTPUT, periodic_seen, periodic_worst[0], periodic_worst[1], periodic_worst[2], periodic_worst[3]);
    if (periodic_seen < CELL_TIMES_PER_PHASE / period - 2) begin
      late++;
      $display("FAIL credit period %0d: output %0d granted %0d times in %0d cell times", period, PERIODIC_OUTPUT, periodic_seen, CELL_TIMES_PER_PHASE);
    end
  endtask

  task automatic run_phase(string name, phase_t kind, int requests, int arrivals, int delay_min, int delay_max, int resets);
    int grants_before;
    phase = kind;
    density = requests;
    arrival_percent = arrivals;
    credit_delay_min = delay_min;
    credit_delay_max = delay_max;
    reset_per_mille = resets;
    grants_before = grants_total;
    repeat (4 * CELL_TIMES_PER_PHASE)
      @(posedge clk);
    $display("phase %-10s %0d cell times, %0.2f grants per cell time, %0d passed, %0d failed, service misses %0d %0d",
             name, CELL_TIMES_PER_PHASE, real'(grants_total - grants_before) / CELL_TIMES_PER_PHASE, passed, failed,
             others_misses, named_misses);
  endtask

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    foreach (queue_count[g, o])
      queue_count[g][o] = 0;
    foreach (grant_seen[i])
      grant_seen[i] = '0;
    $display("scheduler unit test, seed %0d", seed);

    check_worked_example();

    run_phase("random", RANDOM, 50, 0, 12, 24, 0);
    run_phase("dense", RANDOM, 90, 0, 12, 16, 0);
    run_phase("starved", RANDOM, 60, 0, 40, 140, 0);
    run_phase("queued", QUEUED, 0, 95, 12, 20, 0);
    run_phase("sparse", SPARSE, 0, 60, 12, 60, 0);
    run_phase("resets", RANDOM, 40, 0, 12, 40, 2);
    for (int load = NO_BACKGROUND; load <= QUEUED_BACKGROUND; load++)
      for (int period = 2; period <= 16; period *= 2)
        run_periodic(period, background_t'(load));

    if (failed > 0)
      $error("the scheduler differs from the reference model");
    if (late > 0)
      $error("%0d times a backlogged group waited past %0d grants of output %0d", late, PERIODIC_BOUND - 1, PERIODIC_OUTPUT);
    if (others_misses > 0)
      $error("%0d times a backlogged queue saw %0d grants of its output to other groups in a row", others_misses, OTHERS_BOUND);
    if (named_misses > 0)
      $error("%0d times a queue named with credit waited %0d cell times", named_misses, NAMED_BOUND);
    $display("%0d passed, %0d failed, %0d bound misses of output %0d", passed, failed, late, PERIODIC_OUTPUT);
    $display("service rules: %0d grants to other groups judged with %0d misses, %0d named cell times with credit judged with %0d misses",
             others_checks, others_misses, named_checks, named_misses);
    $finish;
  end

endmodule
