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

*The routed plane (run 240): the four partitions in grey, 2 x 2 around the
cross-shaped spine, the scheduler and credit counters in the centre and the
30 um of each arm next to it, the APB slave, statistics counters and their
two memories along the north edge, and the pass-through stages in the north
and south strips. The routed partition of run 240, whose upper macros stand
96 nm above the lower ones, is in `doc/images/xbs_group_routed.png`. Both are drawn by
`flow/common/picture.py` from the routed DEF.*

## Status

The base revision's partition `xbs_group` is **signed off**; the plane and
the final revision are not. `make signoff` rebuilds every level from a
clean checkout to GDS and views, runs the sign-off command on each in both
modes at SS, TT and FF, and then the own checks. A level whose router
leaves faults between nets still reaches GDS and views: its final stage
extracts the layout with the faults kept, and its sign-off lists them.

Its last run, run 254, covered both revisions (`make signoff THREADS=6`
in the project's checkout, without `--record`). It started at commit
814ff99; before the final revision's layout the checkout moved on to
28d5287, which changes only the final partition's routed repair. The base
levels' stages came from the checkout's build (runs 249 and 250, made at
99c6b40 from an empty build), but for their final stages, which ran again
on the new files; the base partition's final DEF is that of run 240. The
final revision's layouts were built
by the same make targets in a second make beside it (runs 258 and 259),
which `make signoff` then found current; it was held between its steps
while they ran.

* Base partition: SIGNOFF PASS, 29 checks passed, lock and record
  included.
* Base plane: SIGNOFF OPEN, 28 checks passed; electrical (31 slew pins)
  and ir (the `tool:` rows) are open on `signoff/pending`, as in run 240.
* Base own checks: 10 of 10 pass; the partition's clock report fails
  (61.2 ps and 39.1 ps at SS).
* Final partition: SIGNOFF FAIL, 28 checks passed, on clocks (the ECO's
  new request registers 150 ps from the mean at SS against 55.6 ps, and
  198.7 ps clock edges at TT on 39 pins) and record (no recorded figures
  of the final partition yet). Slack, electrical and routing pass: the
  router left no fault. A sign-off of the same layout with `--record`
  (run 260) wrote its figures to `runs/signoff.csv` and fails on clocks
  alone: setup +3.3 ps at SS, hold +8.5 ps at FF, 144.4 mW, 521,438 um of
  wire.
* Final plane: its layout stops in the route stage, at the stock flow's
  check for unrouted nets: the global route overflows by 24,187 tracks
  (run 259; 21,012 in run 231's placement) and the detailed router rests
  at 45,579 violations with nets left open. `make signoff` therefore ends
  there, with exit status 2, and neither the final plane's sign-off nor
  the final revision's own checks run. A look-ahead on an earlier state
  of the final partition's views routed with 48,030 violations and went
  through the final stage with 5,577 faults between nets (run 252).

The partition's release run (`signoff run --release`, from a checkout of
4065216 with the specification's lock) gives SIGNOFF PASS, 29 checks
passed (run 246). Every miss is on `signoff/pending` or in the table
below. The base RTL is frozen at commit fd2cb5d. `runs/runs.csv` gives
each run's commit, `runs/240-clean-signoff.rst` describes the base's last
recorded sign-off and `runs/248-final-partition-stop.rst` the final
partition's stop at 99c6b40 and its cure.

`make ci` passed all 16 of its steps at commit 856485b, in a fresh clone
with an empty home folder, in 19.4 minutes (run 261), and at 814ff99 in
20.5 minutes (run 257). Later commits change only this README and the run
records.

| Work | State |
|---|---|
| Specification, interface, integration notes | done, `doc/` |
| Design review R1 to R32, including four independent reviews of the final revision (R19 to R32) | done; covers in `doc/design_review.rst`; R17, R23, R26 and R28 stated in the specification; the fourth review of R25's round 0 test found the loss of R28 (runs 206 to 208) and left its round path open (R32) |
| Murphi models of the queue manager and of the request and credit messages | done, `make model` (not in CI) |
| Full-size RTL of both levels, with SRAM, clock-gate and synchronizer wrappers | done, base frozen at fd2cb5d, `rtl/` |
| Reference model, scheduler unit test, top-level bench with 12 runs | done; all 12 bench runs pass on the base revision |
| Coverage and mutants, in CI | done: partition 100% of lines and branches, mutants 30 of 30 and 20 of 20; plane 98.6% and 98.4%, 29 of 30 and 20 of 20 |
| Constraints of both levels in the functional and shift modes, sign-off configurations | done |
| Partition: floorplan, power grid, scan, placement, clock tree, routing, routed ECO, GDS, views | done; no router fault: the routed ECO lifts each stack's upper macro by two M4 pitches and routes its pins' nets again (runs 213 to 219, 237); the grid's V4 cuts beside the buffer memories' pins come off the routed design, which cleared the plane's 46 M4.S.2 markers (runs 195, 200) |
| Partition: whole sign-off | run 240: SIGNOFF PASS, 27 checks pass; `--release` passes too, 29 checks (run 246) |
| Plane: synthesis, placement, clock tree, routing, final ECO, GDS, views | done; no router fault; the top's grid has 21 V6 cuts at each partition pin crossing and M5 pairs over the counter memories (runs 106 to 118); its stages estimate wires by the kit's extraction rules and its hold repair keeps 25 ps (runs 182 to 189) |
| Plane: whole sign-off | run 240: FAIL, 26 checks pass; electrical fails on 31 slew pins, ir open on its `tool:` rows |
| Own checks (`tests/checks.mk`) | 10 of 10 pass in run 240; each check seen to fail on broken inputs (31 cases) |
| Stage stamps | hash content alone, so a build copied into another checkout redoes no stage (run 105); the options that only choose what `make signoff` runs stay out of them |
| Final revision: specification, four independent reviews, patches in `eco/final` (RTL, model and unit test, bench) | done; the bench passes all 16 runs on the final RTL (run 204), and the unit test passes with R28 (run 207) |
| Final revision: build, sign-off configurations with `[frozen]`, hand-off target | done (`make final-source`, `REVISION=final`, `signoff/*_final.toml`, `make handoff`); the partition, laid out as an ECO of the base's final partition, keeps the base's pins and outline, routes with no fault and passes slack (+3.3 ps), electrical and routing, but fails clocks (runs 254, 260); the plane does not route (run 259); neither is signed off |
| Release 1.0 | not made |

### Misses

| Level, check | Miss | Cause and state |
|---|---|---|
| plane, electrical | 31 pins over the 0.32 ns slew limit at SS, worst `rebuffer3488/A` 0.391 ns; 20 of them scan enable pins of `u_counters` behind one leaf, 8 the partitions' `lk_row_in[63]` and `lk_row_out[63]` by under 4 ps (run 240) | the plane was laid out again on the partition's new views and came out with 533,364 um of wire against 518,688 um in run 200, which had no slew miss; its final stage has no slew step of its own; not traced further |
| plane, ir | 4.543% on VDD, 3.220% on VSS in the sign-off's model, against the top's share of 1.1% (run 240, tried again) | a fault of the check's model (a `tool:` row): it puts each partition's 0.2 A on one node at the partition's centre (runs 102 and 115). `make ir-top` stands in and reads 0.823% and 0.764% (run 240) |
| own check, clock report | 61.2 ps of skew at SS against the specification's 50 ps, a link register 39.1 ps from the mean at SS and 31.9 ps at FF against 25 ps (runs 217, 240; run 200 read 54.9 and 34.9 ps) | the link output's gated branches come late after routing, behind clock gates whose first buffer drives 140 to 240 um of wire, and the lift's new routes beside the clock nets added 6 ps; a routed step that moves late registers to earlier leaves met the budget (46.6 ps and 22.4 ps at SS) but broke the sign-off's clock slew on one pin by 0.16 ps and left hold at +4.5 ps, so it is not in the flow (runs 241 to 244); earlier trees and repairs are in runs 080 to 088, 192, 193, 201 and 218 |
| partition, floorplan check (`make floorplan-check`) | 152 column hop pins of channel B, bits 0 to 75 of `lk_col_in` and `lk_col_out`, lie 19.1 to 29.9 um from the south-east corner, inside the 30 um kept for the scheduler (run 247) | listed in `tests/floorplan_listed` by the corner rule, bus range and distance alone, so any other rule they break fails; they moved under the channels for the partition's routing, and the plane routes with them (runs 022, 027, 044 to 048) |
| final revision, utilization | 51.3% on the final partition's netlist against about 55% (run 130) | the final revision adds its logic in the top's scheduler, and no logic is added to reach a size |
| final revision, partition | clocks: the ECO's new request registers lie 150 ps from the mean at SS against 55.6 ps (32 of 1,443 port registers over; 95.8 ps at TT, 64.6 ps at FF), and 39 of their clock pins see 198.7 ps edges at TT against 60 ps; the clock report reads 242.3 ps of skew at SS (runs 254, 260) | the 27 new registers are moved to y = 120 um in channel A for their wires' sake and hang on the clock nets that the ECO gave them, far from their leaf buffers; run 254's record check failed because no figures of the final partition were recorded, and run 260 recorded them |
| final revision, plane | the route stage stops at the stock flow's check for unrouted nets: global route overflow 24,187 tracks, 45,579 router violations (run 259) | the round 0 test of R25 and the link pointer of R15's update need about 550 horizontal tracks at a column in the arms against 400 to 450 (runs 230 to 236); the same flow gave 6,190 tracks of trial overflow on the rules before R15's update, so the overflow needs a rule or RTL decision with its own review; `make signoff` ends here |

### Known weaknesses

- The route stage's further detailed routing runs up to 900 s of wall
  time, so a layout that does not converge in that time, such as the final
  plane's, can come out differently on a loaded machine (by reasoning; not
  measured). The final partition's routed repair had the same limit and
  kept another round on a loaded machine, and no longer has it (runs 251,
  256).
- A layout with faults between nets is extracted with the faults kept, so
  its final report, views and parasitics describe a layout that does not
  work; its sign-off's routing check fails on the faults.
- `make signoff` ends at the first level whose layout stops, and nothing
  after it runs, the later revision's levels and own checks included.
- The partition's placement moves widely with any change before placement,
  even a 48 nm move of one macro or another placer seed, and lands in one
  of two unit arrangements; rules tried to hold it routed worse (runs 052 to
  055, 061 to 079). Its route moves too: the seam lift made before the
  clock tree, on the same placement, left 31 to 81 faults on M6 at channel
  B's pin edges (runs 213 to 215), so the lift is made on the routed design,
  and the placement still sees the stacks abutted.
- Flat hold at the pass-through inputs keeps exactly the 5.0 ps asked (run
  240), and the partition's hold at FF is +9.4 ps.
- A change of the partition's views lays the plane out again, and run 240's
  plane came out with 31 slew misses where run 200's had none.
- The partition's drc draws 44 of its 216 windows a run. On run 240's
  layout the default draw and seeds 2 to 4 drew 96 windows, each passing
  (run 238), and on earlier layouts up to 115 windows were drawn with the
  later seeds adding few (runs 168, 211), so the die is not covered.
- The partition's stages estimate wires by the platform's layer values and
  the plane's by the kit's extraction rules, because the partition's
  placement moved with the rules and routed worse (runs 184, 185). The
  partition's grid cuts beside the memory pins come off after routing, for
  the same reason (run 195).
- Flat hold at the pass-through inputs is the flat worst, because the top's
  registers are clocked some 20 ps after the mean of all registers at FF
  and the top's hold repair keeps 25 ps against its own mean.
- The pass-through pins of the plane are placed on M7 tracks free of supply
  shapes, so a change of the top's M7 straps moves them.
- `make ir-top` splits a partition pin's current evenly among the pin's
  crossings, and takes the split between pins from the partition's own
  analysis, whose pins are ideal supplies.
- The views follow the date of the level's layout rather than a stage
  stamp, so a change of `flow/common/views.tcl` alone does not write them
  again (run 105).
- The floorplan check's listing lets a listed column hop move within its
  bus range and its 19.0 to 30.0 um of distance from the corner without a
  failure (run 247).
- The bench expects `COUNT_HI` to read 0 in every run, since no run counts
  past 2^32 cells.
- The final revision's round 0 test of the spare levels (R25) leaves a
  queue without priority unserved when the named group spends a link on a
  round 0 spare grant (R28, 11.00 cells per cell time in its pattern, run
  206). The loss is stated, since an exact test needs a second step 1 in
  series. The round path, which in round 0 now crosses between the
  scheduler's output blocks and link groups five times, misses by 0.2 ps
  at placement, where it had 87.3 ps before the spare rule changes, and
  that placement's trial global route overflows by 21,707 tracks (run
  212). With a region for each output block the round path meets by
  46.7 ps, but the overflow stays at 21,012, against 6,190 for the rules
  before R15's update in the same floorplan (runs 230 to 236). No bench run sets a threshold
  below 8, where the unit test gives 13.68 to 13.72 cells per cell time
  with low thresholds in two groups (run 203). CI runs only the lock and
  design checks of the final configurations.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | partition: setup +29.1 ps at SS, hold +9.4 ps at FF, extracted; plane with the partitions' views: setup +38.3 ps (`func`) and +28.5 ps (`shift`) at SS, hold +19.2 ps at FF | run 240 |
| | | flat across both levels: setup +66.6 ps at SS, hold +5.0 ps at FF | `make flat-timing`, run 240 |
| Throughput, permutation traffic | 16 cells per cell time | 16.000 | bench, run 240 |
| Throughput, uniform random traffic | at least 13.6 | 15.535 | bench, run 240 |
| Grant to first egress beat | at most 9 cycles | 9 cycles, asserted on every cell in every bench run, and 9 on the routed netlists | `make latency`, run 240 |
| Size, partition | about 22,000 cells, 12 macros | 18,558 cells at synthesis, 25,022 routed, 12 macros | run 240 |
| Size, top | about 17,000 cells, 2 macros | 12,274 cells at synthesis, 24,417 routed, 2 macros | run 240 |
| Partition utilization | 51% (base), about 55% (final), in one outline | base 51.4% from the synthesized netlist, 59.9% routed; final 51.3% from its netlist | `make utilization`, runs 240 and 130 |
| Channels between partitions | at most 12 um | 11.97 um and 11.87 um | `make channels`, run 240 |
| SLVT share | at most 25% of cells | 11.4% in the partition, 9.4% in the whole plane | `make threshold`, run 240 |
| Static IR drop | 3% per rail, shared as 1.9% in the partition and 1.1% in the top | partition 1.576% VDD, 1.644% VSS; top 0.823% VDD, 0.764% VSS by `make ir-top` (the sign-off's model: 4.543% and 3.220%); both levels together 2.399% VDD, 2.409% VSS | run 240, `make ir-top`, `make ir-sum` |
| Mutants caught | 26 of 30 and 14 of 20 | partition 30 of 30 and 20 of 20, plane 29 of 30 and 20 of 20 (the survivor is equivalent, `runs/014-signoff-function.rst`) | run 240 |
| Coverage | 90% of lines and branches | partition 100% and 100%, plane 98.6% and 98.4% | run 240 |
| Scan chains | every chain shifts | 4 of 4 partition chains (1,343 flops each), 20 of 20 plane chains | `make scan-shift`, run 240 |
| Clock tree, partition | all registers within 50 ps, port registers within 25 ps of the mean, at SS and FF (specification's budget, derived under "Clock skew") | fails: 61.2 ps and 39.1 ps at SS, 47.8 ps and 31.9 ps at FF; mean insertion 371.8 ps and 202.1 ps | `make clock-report`, run 240 |
| DRC, LVS | per the kit | partition DRC (44 windows, 96 with seeds 2 to 4 in run 238) and LVS pass; plane DRC (208 windows) and LVS pass | run 240 |
| Power | about 0.45 W estimated | partition 143.7 mW each, plane 603.8 mW in all | run 240 |

The outline is frozen with the RTL: the partition is 111.672 um by 174.96 um
with its core inset by 1.08 um (51.4% standard-cell utilization on the base
netlist), and the plane 255.366 um by 397.98 um. Both stand as goals in the
specification's limits.

## Use

```
make ci                       # what CI runs; the test command of this repository
make synth|floorplan|place|cts|route|final|views NAME=xbs_group|xbs_plane THREADS=8
make final-source             # the final revision's sources: a copy with eco/final's patches applied
make place NAME=xbs_group REVISION=final   # any level target, on the final revision, in build/final
make handoff                  # GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both revisions
make clock-report NAME=xbs_group   # insertion delay and skew of the routed tree, by corner
make signoff                  # both revisions (REVISIONS=base for one), every level to GDS, the sign-off command on each, then the own checks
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
| `eco/final/` | the final revision: patches of the RTL, the reference model and unit test, and the testbench, applied by `make final-source` to a copy, with the scripts that write them |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and view scripts by level |
| `designs/`, `signoff/` | sign-off design descriptions, configurations and the specification's limits |
| `tools/` | the make include, synthesis script and notes on the tools |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
