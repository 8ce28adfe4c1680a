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

# One point a bump, where a net's M8 and M9 straps cross. The grid's 40 um
# pitch puts VSS at x = 10 + 40i, y = 10.27 + 40j um and VDD 20 um further
# in both directions.
[power]
mode = "func"
sources.VDD = [
  ["M9", 30.00, 30.27], ["M9", 30.00, 70.27], ["M9", 30.00, 110.27], ["M9", 30.00, 150.27], ["M9", 30.00, 190.27],
  ["M9", 30.00, 230.27], ["M9", 30.00, 270.27], ["M9", 30.00, 310.27], ["M9", 30.00, 350.27], ["M9", 30.00, 390.27],
  ["M9", 70.00, 30.27], ["M9", 70.00, 70.27], ["M9", 70.00, 110.27], ["M9", 70.00, 150.27], ["M9", 70.00, 190.27],
  ["M9", 70.00, 230.27], ["M9", 70.00, 270.27], ["M9", 70.00, 310.27], ["M9", 70.00, 350.27], ["M9", 70.00, 390.27],
  ["M9", 110.00, 30.27], ["M9", 110.00, 70.27], ["M9", 110.00, 110.27], ["M9", 110.00, 150.27], ["M9", 110.00, 190.27],
  ["M9", 110.00, 230.27], ["M9", 110.00, 270.27], ["M9", 110.00, 310.27], ["M9", 110.00, 350.27], ["M9", 110.00, 390.27],
  ["M9", 150.00, 30.27], ["M9", 150.00, 70.27], ["M9", 150.00, 110.27], ["M9", 150.00, 150.27], ["M9", 150.00, 190.27],
  ["M9", 150.00, 230.27], ["M9", 150.00, 270.27], ["M9", 150.00, 310.27], ["M9", 150.00, 350.27], ["M9", 150.00, 390.27],
  ["M9", 190.00, 30.27], ["M9", 190.00, 70.27], ["M9", 190.00, 110.27], ["M9", 190.00, 150.27], ["M9", 190.00, 190.27],
  ["M9", 190.00, 230.27], ["M9", 190.00, 270.27], ["M9", 190.00, 310.27], ["M9", 190.00, 350.27], ["M9", 190.00, 390.27],
  ["M9", 230.00, 30.27], ["M9", 230.00, 70.27], ["M9", 230.00, 110.27], ["M9", 230.00, 150.27], ["M9", 230.00, 190.27],
  ["M9", 230.00, 230.27], ["M9", 230.00, 270.27], ["M9", 230.00, 310.27], ["M9", 230.00, 350.27], ["M9", 230.00, 390.27],
]
sources.VSS = [
  ["M9", 10.00, 10.27], ["M9", 10.00, 50.27], ["M9", 10.00, 90.27], ["M9", 10.00, 130.27], ["M9", 10.00, 170.27],
  ["M9", 10.00, 210.27], ["M9", 10.00, 250.27], ["M9", 10.00, 290.27], ["M9", 10.00, 330.27], ["M9", 10.00, 370.27],
  ["M9", 50.00, 10.27], ["M9", 50.00, 50.27], ["M9", 50.00, 90.27], ["M9", 50.00, 130.27], ["M9", 50.00, 170.27],
  ["M9", 50.00, 210.27], ["M9", 50.00, 250.27], ["M9", 50.00, 290.27], ["M9", 50.00, 330.27], ["M9", 50.00, 370.27],
  ["M9", 90.00, 10.27], ["M9", 90.00, 50.27], ["M9", 90.00, 90.27], ["M9", 90.00, 130.27], ["M9", 90.00, 170.27],
  ["M9", 90.00, 210.27], ["M9", 90.00, 250.27], ["M9", 90.00, 290.27], ["M9", 90.00, 330.27], ["M9", 90.00, 370.27],
  ["M9", 130.00, 10.27], ["M9", 130.00, 50.27], ["M9", 130.00, 90.27], ["M9", 130.00, 130.27], ["M9", 130.00, 170.27],
  ["M9", 130.00, 210.27], ["M9", 130.00, 250.27], ["M9", 130.00, 290.27], ["M9", 130.00, 330.27], ["M9", 130.00, 370.27],
  ["M9", 170.00, 10.27], ["M9", 170.00, 50.27], ["M9", 170.00, 90.27], ["M9", 170.00, 130.27], ["M9", 170.00, 170.27],
  ["M9", 170.00, 210.27], ["M9", 170.00, 250.27], ["M9", 170.00, 290.27], ["M9", 170.00, 330.27], ["M9", 170.00, 370.27],
  ["M9", 210.00, 10.27], ["M9", 210.00, 50.27], ["M9", 210.00, 90.27], ["M9", 210.00, 130.27], ["M9", 210.00, 170.27],
  ["M9", 210.00, 210.27], ["M9", 210.00, 250.27], ["M9", 210.00, 290.27], ["M9", 210.00, 330.27], ["M9", 210.00, 370.27],
]
