include = "signoff/xbs_group.limits.toml"
design = "designs/xbs_group_final.json"

[files]
synth = "build/final/xbs_group/out/synth.v"
def = "build/final/xbs_group/out/final.def"
gds = "build/final/xbs_group/out/final.gds"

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
model = ["build/final/src/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/final/src/sim/fakeregfile_128x64.sv"]

# The top's counter memory is simulated with the bench
[[macro]]
name = "fakeram7_128x64"
model = ["build/final/src/sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
mode = "func"

# The final revision is laid out again in the base revision's outline, with
# its pins in the same places and order
[frozen]
start = "build/xbs_group/out/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the plane takes either revision of the partition in the same floorplan"

# Core of the base revision's outline: 111.672 um by 174.96 um, core inset by 1.08 um
[[goal]]
figure = "core_area_um2"
min = 18923.6
max = 18923.7
