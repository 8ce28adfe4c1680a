include = "signoff/xbs_plane.limits.toml"
design = "designs/xbs_plane.json"

[files]
synth = "build/xbs_plane/out/synth.v"
def = "build/xbs_plane/out/final.def"
gds = "build/xbs_plane/out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbs_plane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbs_plane_shift.sdc"]

# Shift mode keeps the functional port budgets on its 10 ns clocks
[[timing.port]]
name = "ig_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan pins take 20% of the period in each mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.222]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.222]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[macro]]
name = "xbs_group"
lef = "build/xbs_group/out/xbs_group.lef"
gds = "build/xbs_group/out/final.gds"
lib = { slow = "build/xbs_group/out/xbs_group_slow.lib", typical = "build/xbs_group/out/xbs_group_typ.lib", fast = "build/xbs_group/out/xbs_group_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets directly and holds them inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin, synchronized by u_core_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset pin, synchronized by u_apb_reset"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.count_request"]
reason = "the APB request for a count, taken into the core by u_counters.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.count_acknowledge", "u_counters.core_ready"]
reason = "the core's acknowledge and ready status, taken into the APB domain by u_apb.u_acknowledge_sync and u_apb.u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.count_index"]
reason = "the counter index is held by the APB side from before its request until the acknowledge, and the core loads it under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.count_total"]
reason = "the total is held by the core from before its acknowledge until the request falls, and the APB side loads it under the synchronized acknowledge"

# Bumps on M9 at a 40 um pitch for each rail, one point a bump. The VDD
# straps run at x = 20 + 40k um and the VSS straps at x = 40 + 40k um.
[power]
mode = "func"
sources.VDD = [
  ["M9", 20.0, 20.0], ["M9", 20.0, 60.0], ["M9", 20.0, 100.0], ["M9", 20.0, 140.0], ["M9", 20.0, 180.0], ["M9", 20.0, 220.0], ["M9", 20.0, 260.0], ["M9", 20.0, 300.0], ["M9", 20.0, 340.0], ["M9", 20.0, 380.0],
  ["M9", 60.0, 20.0], ["M9", 60.0, 60.0], ["M9", 60.0, 100.0], ["M9", 60.0, 140.0], ["M9", 60.0, 180.0], ["M9", 60.0, 220.0], ["M9", 60.0, 260.0], ["M9", 60.0, 300.0], ["M9", 60.0, 340.0], ["M9", 60.0, 380.0],
  ["M9", 100.0, 20.0], ["M9", 100.0, 60.0], ["M9", 100.0, 100.0], ["M9", 100.0, 140.0], ["M9", 100.0, 180.0], ["M9", 100.0, 220.0], ["M9", 100.0, 260.0], ["M9", 100.0, 300.0], ["M9", 100.0, 340.0], ["M9", 100.0, 380.0],
  ["M9", 140.0, 20.0], ["M9", 140.0, 60.0], ["M9", 140.0, 100.0], ["M9", 140.0, 140.0], ["M9", 140.0, 180.0], ["M9", 140.0, 220.0], ["M9", 140.0, 260.0], ["M9", 140.0, 300.0], ["M9", 140.0, 340.0], ["M9", 140.0, 380.0],
  ["M9", 180.0, 20.0], ["M9", 180.0, 60.0], ["M9", 180.0, 100.0], ["M9", 180.0, 140.0], ["M9", 180.0, 180.0], ["M9", 180.0, 220.0], ["M9", 180.0, 260.0], ["M9", 180.0, 300.0], ["M9", 180.0, 340.0], ["M9", 180.0, 380.0],
  ["M9", 220.0, 20.0], ["M9", 220.0, 60.0], ["M9", 220.0, 100.0], ["M9", 220.0, 140.0], ["M9", 220.0, 180.0], ["M9", 220.0, 220.0], ["M9", 220.0, 260.0], ["M9", 220.0, 300.0], ["M9", 220.0, 340.0], ["M9", 220.0, 380.0],
]
sources.VSS = [
  ["M9", 40.0, 20.0], ["M9", 40.0, 60.0], ["M9", 40.0, 100.0], ["M9", 40.0, 140.0], ["M9", 40.0, 180.0], ["M9", 40.0, 220.0], ["M9", 40.0, 260.0], ["M9", 40.0, 300.0], ["M9", 40.0, 340.0], ["M9", 40.0, 380.0],
  ["M9", 80.0, 20.0], ["M9", 80.0, 60.0], ["M9", 80.0, 100.0], ["M9", 80.0, 140.0], ["M9", 80.0, 180.0], ["M9", 80.0, 220.0], ["M9", 80.0, 260.0], ["M9", 80.0, 300.0], ["M9", 80.0, 340.0], ["M9", 80.0, 380.0],
  ["M9", 120.0, 20.0], ["M9", 120.0, 60.0], ["M9", 120.0, 100.0], ["M9", 120.0, 140.0], ["M9", 120.0, 180.0], ["M9", 120.0, 220.0], ["M9", 120.0, 260.0], ["M9", 120.0, 300.0], ["M9", 120.0, 340.0], ["M9", 120.0, 380.0],
  ["M9", 160.0, 20.0], ["M9", 160.0, 60.0], ["M9", 160.0, 100.0], ["M9", 160.0, 140.0], ["M9", 160.0, 180.0], ["M9", 160.0, 220.0], ["M9", 160.0, 260.0], ["M9", 160.0, 300.0], ["M9", 160.0, 340.0], ["M9", 160.0, 380.0],
  ["M9", 200.0, 20.0], ["M9", 200.0, 60.0], ["M9", 200.0, 100.0], ["M9", 200.0, 140.0], ["M9", 200.0, 180.0], ["M9", 200.0, 220.0], ["M9", 200.0, 260.0], ["M9", 200.0, 300.0], ["M9", 200.0, 340.0], ["M9", 200.0, 380.0],
]
