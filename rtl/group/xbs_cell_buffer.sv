// Cell buffer in two bank groups

module xbs_cell_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            read_valid,
  input  logic [1:0]      read_pair,
  input  logic [7:0]      read_address,
  input  logic [1:0]      read_link,
  input  logic            write_valid,
  input  logic            write_bank,
  input  logic [1:0][8:0] free_index,
  input  logic [255:0]    write_data,
  output logic            read_data_valid,
  output logic [1:0]      read_data_link,
  output logic [255:0]    read_data
);

  logic [3:0]        read_hit;
  logic [3:0]        write_hit;
  logic [3:0][255:0] pair_data;
  logic [1:0]        read_pair_q;

  // Pair p holds beats 0 and 1 in macro 2p and beats 2 and 3 in macro 2p+1
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic [8:0] free;
    logic [7:0] address;

    // Take the write address from the own bank group, so that only the read address arrives late
    assign free         = free_index[p / 2];
    assign read_hit[p]  = read_valid & (read_pair == p);
    assign write_hit[p] = write_valid & (write_bank == 1'(p / 2)) & (free[8] == 1'(p % 2));
    assign address      = read_hit[p] ? read_address : free[7:0];

    for (genvar h = 0; h < 2; h++) begin : g_half
      xbs_sram_256x128 u_sram (
        .clk       (clk),
        .enable    (read_hit[p] | write_hit[p]),
        .write     (write_hit[p]),
        .address   (address),
        .write_data(write_data[128*h+127:128*h]),
        .read_data (pair_data[p][128*h+127:128*h])
      );
    end
  end

  // Remember which pair answers and for which link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
    end
    else begin
      read_data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_pair_q    <= read_pair;
      read_data_link <= read_link;
    end
  end

  assign read_data = pair_data[read_pair_q];

  // A read and a write must never meet in one bank group
  group_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid && write_valid) || read_pair[1] != write_bank);

endmodule
