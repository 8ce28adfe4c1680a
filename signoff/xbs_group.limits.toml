# xbs_group: the input group and crossbar slice partition, placed four times in xbs_plane
kind = "block"
kit = "asap7"

# planned size 22,000 cells; ceiling at twice that, since synthesis settings move the count by half
cells = 44000

[limits]
# 3% per rail for the plane, shared out as 1.9% in the partition and 1.1% in the top,
# in proportion to the two levels' drops on the routed base layout
ir_drop_pct = 1.9

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# the specification's macro power, added to each instance
macro_mw.fakeram_256x128 = 9.0
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# outline frozen with the base RTL: 111.672 um by 174.96 um
[[goal]]
figure = "die_area_um2"
min = 19538.0
max = 19538.3
