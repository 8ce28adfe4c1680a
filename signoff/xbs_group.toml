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
