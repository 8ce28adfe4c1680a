// Four-way round-robin arbiter

module xbs_round_robin (
  input  logic [3:0] request,
  input  logic [3:0] start,
  output logic [3:0] grant
);

  logic [3:0] reach;

  // Grant the first request at or after the one-hot start position
  for (genvar i = 0; i < 4; i++) begin : g_position
    localparam int BACK1 = (i + 3) % 4;
    localparam int BACK2 = (i + 2) % 4;
    localparam int BACK3 = (i + 1) % 4;

    assign reach[i] = start[i]
                    | (start[BACK1] & ~request[BACK1])
                    | (start[BACK2] & ~request[BACK2] & ~request[BACK1])
                    | (start[BACK3] & ~request[BACK3] & ~request[BACK2] & ~request[BACK1]);
    assign grant[i] = request[i] & reach[i];
  end

endmodule
