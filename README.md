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

![The placed plane](doc/images/xbs_plane_placed.png)

*The plane at placement (run 013): the four partitions as hard
blocks around the 12 um arms, the scheduler and credit counters in the
centre, the counters and APB slave with their two memories in the north
strip, the pass-through stages along the north and south edges. Drawn by
`flow/common/picture.py` from `build/xbs_plane/out/placed.def`.*

## Status

The design is **not signed off**. The RTL, its specification, reference
model, Murphi models and testbench are complete at full size, and both levels
are placed at 1.111 ns with the real floorplan, scan chains and constraints.
Clock trees, routing, GDS and the sign-off of either level have not been run.

`make ci` passed all 11 of its steps at commit f102eb5, in a fresh clone
with an empty home folder, in 12 minutes.

| Work | State |
|---|---|
| Specification, interface, design review (R1 to R11), integration notes | done, `doc/` |
| Murphi models of the queue manager and of the request and credit messages | done, `make model` (not in CI) |
| Full-size RTL of both levels, with SRAM, clock-gate and synchronizer wrappers | done, `rtl/` |
| Reference model of the scheduler, unit test against the RTL, top-level bench with 12 runs | done, all pass |
| Constraints of both levels in the functional and shift modes, sign-off configurations | done |
| Synthesis, floorplan, power grid, scan, placement of the partition | done, timing met at placement |
| Synthesis, floorplan, power grid, scan, placement of the plane | done, timing met at placement |
| Clock trees, routing, GDS, hand-off views, whole sign-off of both levels | open |
| Four-state reset check of the plane's RTL (no control output unknown after reset) | done, `make test` |
| Own scripts for flat timing, scan shift through the chains, IR sum, SLVT share and channel widths on the final layout | open |
| RTL freeze and coverage in CI | open |
| Final revision (priority path) | open |

## Targets and results

Figures come from the runs named, at the commit given; `runs/` holds the
table and the records. Every timing figure is at SS (0.63 V, 100 C) with
ideal clocks before the clock tree, 5% derates, 10% on the SRAMs' typical-only
views, and 33 ps of setup uncertainty.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | partition placed, worst slack +9.1 ps | run 012, e3f3ee7 |
| | | plane placed, worst slack +106 ps | run 013, a31430e |
| Throughput, permutation traffic | 16 cells per cell time | 16.000 | bench `permutation` in CI, 0df089b |
| Throughput, uniform random traffic | at least 13.6 | 15.562 | bench `workload` in CI, 0df089b |
| Grant to first egress beat | at most 9 cycles | 9 cycles, asserted on every cell | RTL assertion, every bench run |
| Size, partition | about 22,000 cells, 12 macros | 17,749 cells at synthesis, 12 macros | run 001 |
| Size, top | about 17,000 cells, 2 macros | 11,426 cells at synthesis, 2 macros | synthesis at a31430e |
| Partition utilization | 51% (base) | 51.0% at the floorplan, 55.2% placed | runs 001, 008 |
| Channels between partitions | at most 12 um | 11.97 um and 11.87 um | plane floorplan, run 013 |
| SLVT share | at most 25% of cells | 2.5% at the partition's synthesis | run 001 |
| Mutants caught | 26 of 30 and 14 of 20 | plane 29 of 30 and 20 of 20, partition 30 of 30 and 20 of 20 | sign-off `mutants` in CI, 0df089b |
| Coverage | 90% of lines and branches | 98.5% and 98.3% | sign-off `coverage`, 6421f08 |
| Hold at FF, IR drop, DRC, LVS, routing layers | per the specification | not run | |

## Use

```
make ci                       # what CI runs; the test command of this repository
make synth|floorplan|place|views|report NAME=xbs_group|xbs_plane THREADS=8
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
| `tests/` | scheduler unit test, floorplan check and its broken cases |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, placement and view scripts by level |
| `designs/`, `signoff/` | sign-off design descriptions, configurations and the specification's limits |
| `tools/` | the make include, synthesis script and notes on the tools |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
