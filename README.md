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

*The routed plane (run 060): the four partitions in grey, 2 x 2 around the
cross-shaped spine, the scheduler and credit counters in the centre and the
30 um of each arm next to it, the APB slave, statistics counters and their
two memories along the north edge, and the pass-through stages in the north
and south strips. The routed partition is in
`doc/images/xbs_group_routed.png`. Both are drawn by
`flow/common/picture.py` from the routed DEF.*

## Status

The design is **not signed off**. `make signoff` rebuilds both levels from
a clean checkout to GDS and views, runs the sign-off command on each in both
modes at SS, TT and FF, and then the own checks. Its last whole run, run
060 at commit e62f65e, gives the figures below, and every miss of the
sign-off is on `signoff/pending`. The partition ends OPEN. The plane ends
FAIL on the record check alone, since its wire length was recorded before
the last change of its power grid; it has been recorded again since, and
the plane's whole sign-off has not been rerun. The RTL of the base
revision is frozen at commit fd2cb5d. `runs/runs.csv` gives each run's
commit and `runs/` holds the records, `runs/058-clean-signoff.rst` for the
clean runs.

`make ci` passed all 13 of its steps at commit cb0d46c, in a fresh clone
with an empty home folder, in 18.5 minutes.

| Work | State |
|---|---|
| Specification, interface, integration notes | done, `doc/` |
| Design review R1 to R24, with the second review's cases, the review of the revised scheduling algorithm and two reviews of the final revision's specification | done; R15, R16, R18 to R22 and R24 open for the final revision's bench runs, R17 and R23 stated in the specification, `doc/design_review.rst` |
| Murphi models of the queue manager and of the request and credit messages | done, `make model` (not in CI) |
| Full-size RTL of both levels, with SRAM, clock-gate and synchronizer wrappers | done, frozen at fd2cb5d, `rtl/` |
| Scheduler: output pointers that name the served group, registered link pointers (R11, R12) | done; the `fairness` run passes |
| Reference model, scheduler unit test, top-level bench with 12 runs | done; 108,039 unit-test checks and all 12 bench runs pass |
| Coverage and mutants, in CI | done: partition 100% of lines and branches, mutants 30 of 30 and 20 of 20; plane 98.6% and 98.4%, 29 of 30 and 20 of 20 |
| Constraints of both levels in the functional and shift modes, sign-off configurations | done |
| Partition: floorplan, power grid, scan, placement, clock tree, routing, routed ECO, GDS, views | done; 4 router faults left at the macros' seam |
| Partition: whole sign-off | run 060: OPEN, 26 checks pass; routing and ir open |
| Plane: synthesis, placement, clock tree, routing, final ECO, GDS, views | done; no router fault |
| Plane: whole sign-off | run 060: FAIL on the record check alone, whose wire length was recorded before the M8 change (recorded again since); 25 checks pass; ir, drc and levels open |
| Own checks (`tests/checks.mk`) | written, each seen to fail on broken inputs (31 cases, run 104), run on both routed levels: 10 of 10 pass (run 060); the top's drop passes at 0.827% on the plane laid out with its new grid (run 116) |
| `make signoff` whole from a clean checkout | done, runs 053, 058 (stopped) and 060 |
| Final revision (priority path): build from `eco/final`, sign-off configurations, hand-off target | build and configurations done (`REVISION=final`, `signoff/*_final.toml`, `make handoff`); the partition places at 51.3% utilization against about 55% (run 130); the plane places in a floorplan of its own; with the scheduler split into output blocks in the horizontal arms and link groups in the centre, 440 nets cross the arm's root instead of 656 and the horizontal arms route, but detailed routing rests at 10,060 violations in the centre, the vertical arm and the north strip (runs 150 to 158); not signed off |

### Misses

| Level, check | Miss | Cause and state |
|---|---|---|
| partition, routing | 4 router faults on M4 at the seam between the two macros of a stack | the upper macro's lowest pin lies within M4's spacing of the lower macro; routed again by the final ECO they stayed; one row between the macros moved the placement, whose global route then crowded 3.5 times as much and missed setup on the relayed links (run 055) |
| plane, ir | 4.540% on VDD, 3.218% on VSS in the sign-off's model, against the top's share of 1.1% | a fault of the check's model (a `tool:` row): it puts each partition's 0.2 A on one node at the partition's centre (runs 102 and 115). `make ir-top`, which spreads that current over the 176 crossings of the partition's M6 pins with the top's M7 straps, stands in |
| plane, drc | 46 of M4.S.2 (40 nm spacing), at (206.25, 362.94) um and others | all at the buffer memories of stack A1 inside the partitions, where a wire end on a pin stands 39 nm from the partition grid's via on the memory's supply bar, whose abstract the top's check does not draw; the counter memories add none, since the check leaves out the 24 nm between a pin and a supply bar inside their abstract (`runs/090-plane-memory-pins.rst`) |
| partition, clock-report | skew 54.9 ps against 50 ps, a link register 34.9 ps from the mean against 25 ps (SS) | the gated branches of the link output have the longest nets of the tree, which routing slows by 19 to 28 ps more than estimated, and the memory clock buffers load the parents of their neighbours' leaves; trials 080 and 081 of the tree settings were stopped, `runs/080-partition-clock-skew.rst` |
| plane, levels | the partition's run says OPEN | follows from the partition's rows |
| plane, record | wire length 513,501 um against the 542,350 um recorded | recorded before the plane's M8 pairs went to 5.4 um; recorded again from run 060's layout, with no whole sign-off of the plane since |

### Known weaknesses

- The partition's layout moves widely with any change before placement:
  a row between the stacked macros, or M5 straps at a finer pitch, each
  took the global route's congestion from 1,686 to 5,863 and more and made
  the relayed links miss setup (runs 052, 054, 055).
- `make ir-top` splits a partition pin's current evenly among the pin's
  crossings, and takes the split between pins from the partition's own
  analysis, whose pins are ideal supplies.
- The views follow the date of the level's layout rather than a stage
  stamp, so a change of `flow/common/views.tcl` alone does not write them
  again (run 105).
- The bench expects `COUNT_HI` to read 0 in every run, since no run counts
  past 2^32 cells.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | partition: setup +31.3 ps at SS, hold +10.3 ps at FF, extracted; plane with the partitions' views: setup +40.8 ps (`func`) and +168 ps (`shift`) at SS, hold +12.3 ps at FF | run 060 |
| | | flat across both levels: +60.4 ps setup at SS, +1.8 ps hold at FF | `make flat-timing`, run 060 |
| Throughput, permutation traffic | 16 cells per cell time | 16.000 | bench, run 060 |
| Throughput, uniform random traffic | at least 13.6 | 15.535 | bench, run 060 |
| Grant to first egress beat | at most 9 cycles | 9 cycles, asserted on every cell in every bench run, and 9 on the routed netlists | `make latency`, run 060 |
| Size, partition | about 22,000 cells, 12 macros | 18,558 cells at synthesis, 25,020 routed, 12 macros | run 060 |
| Size, top | about 17,000 cells, 2 macros | 12,335 cells at synthesis, 23,379 routed, 2 macros | run 060 |
| Partition utilization | 51% (base), fixes the outline | 51.4% from the synthesized netlist, 59.9% routed | `make utilization`, run 060 |
| Channels between partitions | at most 12 um | 11.97 um and 11.87 um | `make channels`, run 060 |
| SLVT share | at most 25% of cells | 11.3% in the partition, 9.7% in the whole plane | `make threshold`, run 060 |
| Static IR drop | 3% per rail, shared as 1.9% in the partition and 1.1% in the top | partition 1.576% VDD, 1.644% VSS (run 103); top 0.827% VDD, 0.766% VSS by `make ir-top` on the plane laid out with its new grid (run 116; the sign-off's model: 4.540% and 3.218%, run 115); both levels together 2.402% VDD, 2.410% VSS | runs 103, 115 and 116, `make ir-top`, `make ir-sum` |
| Mutants caught | 26 of 30 and 14 of 20 | partition 30 of 30 and 20 of 20, plane 29 of 30 and 20 of 20 (the survivor is equivalent, `runs/014-signoff-function.rst`) | run 060 |
| Coverage | 90% of lines and branches | partition 100% and 100%, plane 98.6% and 98.4% | run 060 |
| Scan chains | every chain shifts | 4 of 4 partition chains (1,343 flops each), 20 of 20 plane chains | `make scan-shift`, run 060 |
| Clock tree, partition | all registers within 50 ps, port registers within 25 ps of the mean, at SS and FF (specification's budget, derived under "Clock skew") | fails: 54.9 ps and 34.9 ps at SS, 43.7 ps and 28.8 ps at FF; mean insertion 368.3 ps and 200.4 ps | `make clock-report`, run 060; trials 080 and 081 |
| DRC, LVS | per the kit | partition pass; plane LVS pass, DRC 46 M4 spacing faults at memory pins | run 060 |
| Power | about 0.45 W estimated | partition 143.6 mW each, plane 603.5 mW in all | run 060 |

The outline is frozen with the RTL: the partition is 111.672 um by 174.96 um
with its core inset by 1.08 um (51.4% standard-cell utilization on the base
netlist), and the plane 255.366 um by 397.98 um. Both stand as goals in the
sign-off configurations.

## Use

```
make ci                       # what CI runs; the test command of this repository
make synth|floorplan|place|cts|route|final|views NAME=xbs_group|xbs_plane THREADS=8
make final-source             # the final revision's sources: a copy with eco/final's patches applied
make place NAME=xbs_group REVISION=final   # any level target, on the final revision, in build/final
make handoff                  # GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both revisions
make clock-report NAME=xbs_group   # insertion delay and skew of the routed tree, by corner
make signoff                  # both revisions, every level to GDS, the sign-off command on each, then the own checks
make own-checks               # scan shift, flat timing, latency, utilization, channels, SLVT share, top's drop, IR sum
make test                     # scheduler unit test, four-state reset check, floorplan check's bad inputs
make model                    # the Murphi models (outside CI)
signoff run signoff/xbs_plane.toml --only design,bench
```

`make` rebuilds every result from the committed files into `build/`, and a
stage is redone only when the content of its inputs changes, not their dates
or the folder of the checkout. You can therefore copy a build folder into
another checkout, and `make -n` lists the stages that would be redone. The
machine needs the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
KLayout, Verilator, rumur for `make model`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and steps. `.ci/run` installs the rest.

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
