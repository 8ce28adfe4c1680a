# Riez-XBS fabric plane

Riez-XBS is one fabric plane of a 16-port cell switch: a shared-input-buffer
crossbar with its cell-time scheduler, in the ASAP7 PDK at 900 MHz. Four
input groups each buffer the 32-byte cells of four ingress ports in 1,024
cells of SRAM, keep one virtual output queue per output, and send up to four
cells per cell time on four 64-bit links. A three-dimensional round-robin
scheduler grants up to 16 cells per cell time, and every egress port selects
the link that carries its cell. The plane is built in two levels: the
partition `xbs_group` (one input group and one crossbar slice, 12 SRAM
macros) is hardened and placed four times, mirrored, under the top
`xbs_plane` (scheduler, credits, statistics counters with 2 SRAM macros, APB
slave and a 576-bit pass-through pipeline).

![The routed plane](doc/images/xbs_plane_routed.png)

*The routed plane (run 047): the four partitions in grey, 2 x 2 around the
cross-shaped spine, the scheduler and credit counters in the centre and the
30 um of each arm next to it, the APB slave, statistics counters and their
two memories along the north edge, and the pass-through stages in the north
and south strips. The routed partition is in
`doc/images/xbs_group_routed.png`. Both are drawn by
`flow/common/picture.py` from the routed DEF.*

## Status

The design is **not signed off**. Both levels are routed, have GDS, views
and a whole sign-off run in both modes at SS, TT and FF, and every miss is
listed below with its cause. The RTL of the base revision is frozen at
commit fd2cb5d. The figures below name their run; `runs/runs.csv` gives
each run's commit and `runs/` holds the records.

`make ci` passed all 13 of its steps at commit 3a6f81e, in a fresh clone
with an empty home folder, in 15.7 minutes.
The sign-off runs of this page are runs 042 (partition) and 048 (plane),
from the layouts of commits 420ad8f and 73d4aed; `signoff/pending` lists
every miss of theirs.
`make signoff` has not yet been run whole from a clean checkout: these
layouts were built stage by stage, the partition's with 4 threads and the
plane's with 12, which `make signoff` now uses too. A clean clone at
5747a34 rebuilt the partition's final netlist and DEF exactly (run 049),
and at 8f4b37a the plane's, with the partition's views of that clone (run
051). The sign-off command and the own checks have not been rerun on
those rebuilds. The partition's layout moves
widely with any change before placement (`runs/036-partition-layout.rst`).

| Work | State |
|---|---|
| Specification, interface, integration notes | done, `doc/` |
| Design review R1 to R18, with the second review's cases and the review of the revised scheduling algorithm | done; R15, R16 and R18 open for the final revision, R17 stated in the specification, `doc/design_review.rst` |
| Murphi models of the queue manager and of the request and credit messages | done, `make model` (not in CI) |
| Full-size RTL of both levels, with SRAM, clock-gate and synchronizer wrappers | done, frozen at fd2cb5d, `rtl/` |
| Scheduler: output pointers that name the served group, registered link pointers (R11, R12) | done; the `fairness` run passes |
| Reference model, scheduler unit test, top-level bench with 12 runs | done; 108,039 unit-test checks and all 12 bench runs pass |
| Coverage and mutants, in CI | done: partition 100% of lines and branches, mutants 30 of 30 and 20 of 20; plane 98.6% and 98.4%, 29 of 30 and 20 of 20 |
| Constraints of both levels in the functional and shift modes, sign-off configurations | done |
| Partition: floorplan, power grid, scan, placement, clock tree, routing, final ECO, GDS, views | done; 9 router faults left (run 036) |
| Partition: whole sign-off | run 042: 24 checks pass; routing, ir and electrical fail |
| Plane: synthesis, placement, clock tree, routing, final ECO, GDS, views | done; no router fault (run 047) |
| Plane: whole sign-off | run 048: see the misses below |
| Own checks (`tests/checks.mk`) | written, seen to fail on broken inputs, run on both routed levels (see the table) |
| Final revision (priority path) | open |

### Misses

| Level, check | Miss | Cause and state |
|---|---|---|
| partition, routing | 9 router faults: 5 on M4 at the seam between the two macros of a stack, 3 end-of-line and 1 spacing on M5 and M4 beside a register file | the upper macro's lowest pin lies within M4's spacing of the lower macro; half a row between the macros clears it but moved the placement, which then missed timing and routed worse (runs 038, 039) |
| partition, ir | 1.576% on VDD, 1.644% on VSS, against the partition's share of 0.75% | worst at the next-pointer register file of channel B, which one M5 strap crosses; straps over the register files (run 034), at every row end (run 037) and at a shifted offset (run 043) each cost the router thousands of tracks of overflow; listed after three attempts |
| partition, electrical | 3 SE pins at 0.333 ns, against 0.32 ns | one leaf of the scan enable tree; the ECO's SLVT tree took it from 69 pins at 0.384 ns; the tree's repair has no slew margin |
| plane, electrical | 16 partition scan outputs at up to 0.394 ns, against 0.32 ns | the partitions' scan outputs drive the chains' wires from a BUFx2 inside the partition, and the plane finds no row for a buffer beside those pins |
| plane, ir | 6.692% on VDD, 4.846% on VSS, against the top's share of 2.25% | each partition draws its own run's 143.6 mW through the top's M7 straps at 10.8 um over it, and the worst point is a partition's own node; the top's grid is the next work |
| plane, drc | 38 of M4.S.2 (40 nm spacing), at (206.25, 362.94) um and others | all at the pin edges of memories that ship no layout (the buffer memories of each partition's stack A1, a counter memory); the partition's own DRC passes; not yet traced further, and the router's own check finds none |
| plane, levels | the partition's run says FAIL | follows from the partition's misses |
| own, ir-sum | 8.268% on VDD, 6.490% on VSS, against 3% | the sum of the two levels |

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | partition: setup +32.3 ps at SS, hold +10.3 ps at FF, extracted; plane with the partitions' views: setup +41.2 ps, hold +15.0 ps | runs 042, 048 |
| | | flat across both levels: +50.7 ps setup at SS, +9.0 ps hold at FF | `make flat-timing`, run 048's layouts |
| Throughput, permutation traffic | 16 cells per cell time | 16.000 | bench at fd2cb5d |
| Throughput, uniform random traffic | at least 13.6 | 15.535 | bench at fd2cb5d |
| Grant to first egress beat | at most 9 cycles | 9 cycles, asserted on every cell in every bench run, and 9 on the routed netlists | `make latency`, run 047 |
| Size, partition | about 22,000 cells, 12 macros | 18,558 cells at synthesis, 25,016 routed, 12 macros | run 042 |
| Size, top | about 17,000 cells, 2 macros | 12,316 cells at synthesis, 24,033 routed, 2 macros | run 048 |
| Partition utilization | 51% (base), fixes the outline | 51.4% from the synthesized netlist, 59.9% routed | `make utilization`, run 036's layout |
| Channels between partitions | at most 12 um | 11.97 um and 11.87 um | `make channels`, run 047 |
| SLVT share | at most 25% of cells | 11.3% in the partition, 9.9% in the whole plane | `make threshold`, runs 042 and 047 |
| Static IR drop | 3% per rail: 0.75% in the partition, 2.25% in the top | partition 1.576% VDD, 1.644% VSS; top 6.692% VDD, 4.846% VSS | runs 042, 048 |
| Mutants caught | 26 of 30 and 14 of 20 | partition 30 of 30 and 20 of 20, plane 29 of 30 and 20 of 20 (the survivor is equivalent, `runs/014-signoff-function.rst`) | runs 042, 048 |
| Coverage | 90% of lines and branches | partition 100% and 100%, plane 98.6% and 98.4% | runs 042, 048 |
| Scan chains | every chain shifts | 4 of 4 partition chains (1,343 flops each), 20 of 20 plane chains | `make scan-shift`, runs 036 and 047 |
| Clock tree, partition | skew within 55 ps (own limit) | 54.9 ps at SS, 43.7 ps at FF; mean insertion 368.2 ps and 200.3 ps | `make clock-report`, run 036 |
| DRC, LVS | per the kit | partition pass; plane LVS pass, DRC 38 M4 spacing faults | runs 042, 048 |
| Power | about 0.45 W estimated | partition 143.6 mW each, plane 604.3 mW in all | runs 042, 048 |

The outline is frozen with the RTL: the partition is 111.672 um by 174.96 um
with its core inset by 1.08 um (51.4% standard-cell utilization on the base
netlist), and the plane 255.366 um by 397.98 um. Both stand as goals in the
sign-off configurations.

## Use

```
make ci                       # what CI runs; the test command of this repository
make synth|floorplan|place|cts|route|final|views NAME=xbs_group|xbs_plane THREADS=8
make clock-report NAME=xbs_group   # insertion delay and skew of the routed tree, by corner
make signoff                  # every level to GDS, the sign-off command on each, then the own checks
make own-checks               # scan shift, flat timing, latency, utilization, channels, SLVT share, IR sum
make test                     # scheduler unit test, four-state reset check, floorplan check's bad inputs
make model                    # the Murphi models (outside CI)
signoff run signoff/xbs_plane.toml --only design,bench
```

`make` rebuilds every result from the committed files into `build/`, and a
stage is redone only when the content of its inputs changes. The machine
needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, rumur
for `make model`, and the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` lists with their versions and steps. `.ci/run`
installs the rest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `mem/` SRAM wrappers, `group/` the partition, `plane/` the top |
| `sim/` | own simulation models of the three SRAM macros, with the pins of their LEF |
| `tb/` | top-level testbench and the reference model of the scheduler and cell flow |
| `tests/` | scheduler unit test, four-state reset check, floorplan check, the own sign-off checks (`checks.mk`) and their broken cases |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and view scripts by level |
| `designs/`, `signoff/` | sign-off design descriptions, configurations and the specification's limits |
| `tools/` | the make include, synthesis script and notes on the tools |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
