include = "signoff/xbs_group.limits.toml"
design = "designs/xbs_group.json"

[files]
synth = "build/xbs_group/out/synth.v"
def = "build/xbs_group/out/final.def"
gds = "build/xbs_group/out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbs_group.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbs_group_shift.sdc"]

# Port budgets, from the plane's and from the split of the spine's cycle. A
# bar covers a whole bus, so lk_row_in takes the lower budget of its own half.
[[timing.port]]
name = "ig_*"
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "eg_*"
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]

[[timing.port]]
name = "lk_col_out*"
output_ns = [0.0, 0.778]

[[timing.port]]
name = "lk_row_out*"
output_ns = [0.0, 0.518]

[[timing.port]]
name = "lk_col_in*"
input_ns = [0.0, 0.34]

[[timing.port]]
name = "lk_row_in*"
input_ns = [0.0, 0.34]

[[timing.port]]
name = "sc_*"
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The top's counter memory is simulated with the bench
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["sc_thresh"]
reason = "the priority threshold is read only by the final revision; the base revision leaves it unused"

[[allow]]
what = "constant_output"
names = ["sc_req_prio"]
reason = "the base revision raises no priority request and drives the priority bits low"

[power]
mode = "func"

# Core frozen with the outline at RTL freeze: 111.672 um by 174.96 um, core inset by
# 1.08 um, from the first synthesis at 51% standard-cell utilization
[[goal]]
figure = "core_area_um2"
min = 18923.6
max = 18923.7
