// Egress credit counters

module xbs_credit #(
  parameter int EG_CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sc_credit,
  input  logic [15:0] take,
  output logic [15:0] available
);

  localparam int WIDTH = $clog2(EG_CREDITS + 1);

  logic [15:0]      returned;
  logic [WIDTH-1:0] count [16];

  // Register the returned credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= sc_credit;
    end
  end

  // Count one credit per output. The take arrives late from round 3, so
  // both sums are formed ahead of it.
  for (genvar o = 0; o < 16; o++) begin : g_output
    logic [WIDTH-1:0] kept;
    logic [WIDTH-1:0] spent;

    assign kept = count[o] + WIDTH'(returned[o]);
    assign spent = kept - WIDTH'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[o] <= WIDTH'(EG_CREDITS);
      end else begin
        count[o] <= take[o] ? spent : kept;
      end
    end

    assign available[o] = count[o] != '0;

    assert property (@(posedge clk) disable iff (!rst_n) take[o] |-> (count[o] != '0) || returned[o])
      else $error("output %0d granted without a credit", o);
    assert property (@(posedge clk) disable iff (!rst_n) returned[o] |-> (count[o] != WIDTH'(EG_CREDITS)) || take[o])
      else $error("output %0d returned more than %0d credits", o, EG_CREDITS);
  end

endmodule
