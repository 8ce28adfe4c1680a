// APB3 register slave

module xbs_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic [11:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_ready,
  output logic        count_request,
  output logic [6:0]  count_index,
  input  logic        count_acknowledge,
  input  logic [63:0] count_total
);

  localparam logic [31:0] ID = 32'h5842_5300;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ready_seen;
  logic        acknowledge_seen;
  logic        start;
  logic        is_id;
  logic        is_status;
  logic        is_count;
  logic        is_low;
  logic        is_high;
  logic        mapped;
  logic        core_read;
  logic [31:0] local_data;
  logic [31:0] count_high;
  logic        high_load;
  logic        high_clk;
  logic        request_next;
  logic [31:0] prdata_next;
  logic        pready_next;
  logic        pslverr_next;

  // Synchronize the core's status and acknowledge
  xbs_sync u_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (ready_seen)
  );

  xbs_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (count_acknowledge),
    .q   (acknowledge_seen)
  );

  // A transfer is taken from its first cycle in IDLE. That is normally the
  // setup phase, but it can be the access phase of a transfer that began
  // while the reset synchronizer still held the slave in reset.
  assign start = apb_psel;

  // Decode the address
  assign is_id = apb_paddr[11:2] == 10'h000;
  assign is_status = apb_paddr[11:2] == 10'h001;
  assign is_count = (apb_paddr[11:10] == 2'b01) & (apb_paddr[9:8] != 2'b11);
  assign is_low = is_count & ~apb_paddr[2];
  assign is_high = is_count & apb_paddr[2];
  assign mapped = is_id | is_status | is_count;
  assign core_read = is_low & ~apb_pwrite;

  always_comb begin
    local_data = '0;
    if (is_id) begin
      local_data = ID;
    end else if (is_status) begin
      local_data = {31'd0, ready_seen};
    end else if (is_high) begin
      local_data = count_high;
    end
  end

  // Answer local registers at once and cross to the core for a count
  always_comb begin
    state_next = state;
    request_next = count_request;
    prdata_next = '0;
    pready_next = 1'b0;
    pslverr_next = 1'b0;

    case (state)
      IDLE: begin
        if (start) begin
          if (core_read && ready_seen) begin
            state_next = acknowledge_seen ? CLEAR : WAIT;
            request_next = ~acknowledge_seen;
          end else begin
            state_next = DONE;
            pready_next = 1'b1;
            pslverr_next = ~mapped | core_read;
            prdata_next = (mapped && !apb_pwrite) ? local_data : '0;
          end
        end
      end

      CLEAR: begin
        if (!ready_seen) begin
          state_next = DONE;
          pready_next = 1'b1;
          pslverr_next = 1'b1;
        end else if (!acknowledge_seen) begin
          state_next = WAIT;
          request_next = 1'b1;
        end
      end

      WAIT: begin
        if (!ready_seen) begin
          state_next = DONE;
          request_next = 1'b0;
          pready_next = 1'b1;
          pslverr_next = 1'b1;
        end else if (acknowledge_seen) begin
          state_next = DONE;
          request_next = 1'b0;
          pready_next = 1'b1;
          prdata_next = count_total[31:0];
        end
      end

      DONE: begin
        if (apb_penable) begin
          state_next = IDLE;
        end else begin
          prdata_next = apb_prdata;
          pready_next = 1'b1;
          pslverr_next = apb_pslverr;
        end
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= IDLE;
      count_request <= 1'b0;
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      state <= state_next;
      count_request <= request_next;
      apb_prdata <= prdata_next;
      apb_pready <= pready_next;
      apb_pslverr <= pslverr_next;
    end
  end

  // Hold the counter index for the core
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      count_index <= '0;
    end else if (state == IDLE && start && core_read) begin
      count_index <= apb_paddr[9:3];
    end
  end

  // Latch the high word with every low-word read
  assign high_load = (state == WAIT) & ready_seen & acknowledge_seen;

  xbs_clock_gate u_high_gate (
    .clk         (pclk),
    .enable      (high_load | ~presetn),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (!presetn) begin
      count_high <= '0;
    end else begin
      count_high <= count_total[63:32];
    end
  end

endmodule
