# xbs_plane: the fabric plane, with four xbs_group partitions
kind = "block"
kit = "asap7"

# planned size of the top's own logic 17,000 cells; ceiling at twice that
cells = 34000

[limits]
# 3% per rail for the plane, shared out as 1.9% in the partition and 1.1% in the top,
# in proportion to the two levels' drops on the routed base layout
ir_drop_pct = 1.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# ingress, valid/ready on clk
[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# egress and credits on clk
[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# pass-through bus on clk
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# APB on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_permutation_cells_per_ct"
min = 16.0

[[goal]]
figure = "bench_uniform_cells_per_ct"
min = 13.6

# every other port, clocks and resets included, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# outline frozen with the base RTL: 255.366 um by 397.98 um
[[goal]]
figure = "die_area_um2"
min = 101630.4
max = 101630.7
