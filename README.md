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

![The routed partition](doc/images/xbs_group_routed.png)

*The partition after routing (run 030): the four stacks of buffer macros on
the south edge with the band along the north edge, the register files in the
two channels, ingress in red, link output in orange, queue manager in brown,
crossbar slice in purple and unnamed logic in grey. Drawn by
`flow/common/picture.py` from the routed DEF. The placed plane of run 013 is
in `doc/images/xbs_plane_placed.png`.*

## Status

The design is **not signed off**. The partition is routed, has GDS and
views, and has had two whole sign-off runs; the plane routes but its
detailed routing has not closed, so it has no GDS and no sign-off run. The
RTL is not frozen. Figures below name their run; `runs/runs.csv` gives each
run's commit, and `runs/` holds the records.

`make ci` passed all 13 of its steps at commit f7e4a3e, in a fresh clone with an
empty home folder, in 13.4 minutes. Its sign-off steps end OPEN, on the rows
of `signoff/pending`.

| Work | State |
|---|---|
| Specification, interface, integration notes | done, `doc/` |
| Design review R1 to R18, with the second review's cases and the review of the revised scheduling algorithm | done, R14 open, R15, R16 and R18 open for the final revision, R17 stated in the specification, `doc/design_review.rst` |
| Murphi models of the queue manager and of the request and credit messages | done, `make model` (not in CI) |
| Full-size RTL of both levels, with SRAM, clock-gate and synchronizer wrappers | done, `rtl/` |
| Scheduler priority from registered link pointers and output pointers that name the served group (R11, R12) | done; the `fairness` run passes |
| Reset asserted through the synchronizers, `ig_ready` and `eg_valid` from registers (R13) | done |
| Reference model, scheduler unit test, top-level bench with 12 runs | done; 108,039 unit-test checks and all 12 bench runs pass at fd2cb5d |
| Constraints of both levels in the functional and shift modes, sign-off configurations | done |
| Partition: floorplan, power grid, scan, placement, clock tree, routing, GDS, views | done; 6 router faults left (run 030) |
| Partition: whole sign-off | runs 028 and 030, not passed; misses below |
| Plane: synthesis, placement, clock tree, routing | detailed routing not closed, run 029 |
| Plane: GDS, hand-off views, whole sign-off, flat timing | open |
| Own checks (`tests/checks.mk`) | written and seen to fail on broken inputs; run on the partition |
| ECO stage for the last router faults | open; taking up the wires of the faulty nets made it worse (run 032) |
| RTL freeze, coverage and mutants in CI | open; coverage and mutants are being measured |
| Final revision (priority path) | open |

### Misses of the partition's last sign-off (run 030)

| Check | Miss | Cause and state |
|---|---|---|
| electrical | scan enable slew up to 0.498 ns at 66 SE pins (0.32 allowed); `eg_credit[2]` without a port buffer | the scan enable tree and kept port buffers are in the flow (339593c, f287d76), but the layouts built with them ended with 73 to 113 router faults, shorts among them (runs 031 to 033) |
| routing | 6 faults on M4 at the seam between the two macros of a stack | a gap at the seam (run 033) did not close the route; open |
| ir | 1.854% on VDD, 2.111% on VSS, against the partition's share of 0.75% | worst beside the register files, whose supply bars meet one or two M5 straps; denser straps (run 031) cost the router too much; open |
| bench, gatesim | the `fairness` run | listed case of R12, which passes in the bench at fd2cb5d (gate-level runs not repeated) |
| coverage, mutants | not taken while a bench run failed | being measured at fd2cb5d |

Passed in run 030: slack (36 of 36 items, setup +0.7 ps, hold +9.6 ps),
clocks, lvs, drc, placement, grid, size, structure, design, crossings, rtl,
equiv, corners, macros, parasitics, power (142.9 mW), sdc, constrained and
exceptions.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | partition routed and extracted: setup +0.7 ps at SS, hold +9.6 ps at FF | run 030 |
| | | plane after the clock tree, with the partition's views: -62.7 ps (row hop); not routed | run 029 |
| Throughput, permutation traffic | 16 cells per cell time | 16.000 | run 030 bench |
| Throughput, uniform random traffic | at least 13.6 | 15.489 | run 030 bench |
| Grant to first egress beat | at most 9 cycles | 9 cycles, asserted on every cell in every bench run; 9 on the placed netlist by `make latency` | RTL assertion |
| Size, partition | about 22,000 cells, 12 macros | 18,558 cells at synthesis, 25,860 routed, 12 macros | runs 030, 028 |
| Size, top | about 17,000 cells, 2 macros | 13,161 cells at synthesis, 2 macros | run 029 |
| Partition utilization | 51% (base) | 51.4% from the synthesized netlist, 60.7% routed | `make utilization`, run 028's layout |
| Channels between partitions | at most 12 um | 11.97 um and 11.87 um | `make channels`, run 013's plane layout |
| SLVT share | at most 25% of cells | 9.3% in the routed partition | `make threshold`, run 028's layout |
| Static IR drop | 3% per rail, 0.75% in the partition | partition 1.854% VDD, 2.111% VSS | run 030 |
| Mutants caught | 26 of 30 and 14 of 20 | being measured; 29 of 30 and 20 of 20 at 0df089b | run 030 |
| Coverage | 90% of lines and branches | being measured; 98.5% and 98.3% at 6421f08 | run 030 |
| Scan chains | every chain shifts | 4 of 4 partition chains, 1,343 flops each | `make scan-shift`, run 028's layout |
| DRC, LVS | per the kit | partition pass | run 030 |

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
