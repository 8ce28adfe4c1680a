Partition floorplan: seam faults, grid cuts and placement spread
================================================================

The partition of run 060 failed its sign-off only on the routing check, with
four M4 spacing faults at the seam between the two macros of a stack, and
the plane's DRC found M4 spacing faults at the memory pins of every
partition's stack A1. This record covers both, and the trials that tried to
make the placement stand still under small floorplan changes. Every layout
was built with ``THREADS=4``, and runs 061 to 079 are in ``runs/runs.csv``.

Seam faults
-----------

The route stage of run 060 reported, at each of the four stacks::

   violation type: Metal Spacing
       srcs: net:_05629_ inst:u_cell_buffer.g_pair\[0\].g_half\[0\].u_sram.u_macro
       bbox = (18.2760, 85.6360) - (18.3000, 85.6840) on Layer M4

The macro placement snaps each macro so that its pins lie on the M4 tracks,
which put the lower macros at y = 1.636 um and the upper ones at 85.636 um.
The upper macro's lowest pin (``rd_out[0]``) then spans 85.684 to 85.708
um, 48 nm above the lower macro. The lower macro's obstruction is 16.72 um
wide, and the technology's spacing table asks 72 nm between such wide metal
and any wire, so no wire can reach that pin without a fault. The pin is on
its track, and the wire in the fault report is the router's only access to
it (run 072 blocked the track below and the faults stayed, unchanged).

``flow/xbs_group/floorplan.tcl`` now lifts the upper macro of each stack
by two M4 pitches, which the snapping keeps on the tracks. One pitch (run
074) cleared the faults at the pins, but left the two macros' obstructions
48 nm apart, and the router then reported that gap itself::

   srcs: inst:u_cell_buffer.g_pair\[0\].g_half\[0\].u_sram.u_macro
         inst:u_cell_buffer.g_pair\[1\].g_half\[0\].u_sram.u_macro
   bbox = (1.5800, 85.6360) - (18.3000, 85.6840) on Layer M4

With two pitches the macros stand 96 nm apart and the lowest pin's wire
144 nm above the lower macro. Rows, halos and the band along the north
edge are unchanged, since the lift stays inside the row that the halos
already cut.

Grid cuts at the memory pins
----------------------------

The plane's DRC marks pairs of edges 39 nm apart, for example at
(49.220, 349.108) and (49.259, 349.108) um in ``u_group0``, which is
(39.140, 150.196) um in the partition. The first edge is the end of a wire
on a pin of the R0 macro whose west edge lies at 39.116 um. The second is
the M4 enclosure of the V4 cut that joins the M5 strap at 39.12 to 39.24 um
to the macro's VDD bar, which starts 48 nm inside the macro. The kit's deck
asks 40 nm (M4.S.2). Only stack A1 has a strap within reach of its pin
edge, so the faults stood at A1 in every partition.

``flow/xbs_group/pdn_cuts.tcl`` runs after the grid is built. It reads the
band of each macro's M4 signal pins from its pins and orientation, and
removes every V4 cut on the macro whose M4 enclosure comes within 40 nm of
that band. On this floorplan it removes the 220 cuts of one VDD strap on the
two A1 macros, and every bar keeps its cuts on the other straps. The script
stops if a macro is left with no cut on either supply. With this change
alone the placement moved by at most 3.1 um against run 060 (median
0.05 um, run 071), because the placer does not read the cuts. The plane has
not been laid out again on it, so the plane's DRC is not yet read.

Why the placement moves
-----------------------

A rebuild of trial 055, one row between the macros of a stack, came out as
before (run 061): congestion 5,863 against 1,686 in run 060, and::

   [INFO LPN-0116] The worst path runs from lk_col_in[234] to lk_row_out[490], with slack -62.478.

The placed pictures show two arrangements. In run 060 the ingress fills
channel A above the middle, the queue manager channel A below it, and the
link output both ends of channel B around the egress selects. In run 061 the
queue manager sits at the top of channel B and the link output splits over
the bottoms of both channels. The relay keeps its input buffer at the column
pin in both, but its output buffer stood a median 14 um from the height of
its row pin in run 061 against 1 um in run 060, and the route over the
middle stacks' lower half crowded on M6.

The arrangement is not decided by the floorplan. The placer's seed alone,
on the floorplan of run 060, gave the arrangement of run 061 (run 073),
which then routed with 1,506 of congestion and the relay at -7.5 ps after
repair. Any move of a macro, even the 48 nm lift, changed the whole placement
(median move 11.8 um, run 074 against run 072), while the grid cuts, which the
placer does not read, moved nothing of note. Over the free placements, the
global route's congestion ranged from 1,506 to 5,863 and the worst path at
global route from +0.5 to -117.7 ps.

The trials that held parts of the placement by rule are listed below.
Congestion is the global route's total after its repair, and the worst path
is the flow's own at global route. All had the seam row of run 061.

======  ==========================================================  ==========  ==========
Run     Rule                                                        Congestion  Worst path
======  ==========================================================  ==========  ==========
062     port buffers fixed beside their pins, link registers in      16,675     -220.1 ps
        columns over their column pins, through global placement
063     as 062, all link registers in channel B                      10,204     -190.7 ps
064     unit registers held on their side of the middle stacks       failed     GPL-0303
065     every cell held on a side by connectivity (seed 1; seed 2    43,526     not read
        in 066: 40,372)
067     as 065, macros vote for their logic's side, port buffers     11,349     -49.9 ps
        by vote (seed 1; seed 2 in 068: 10,300)
069     as 067, then a timing pass without the sides (seed 1;        8,986      -86.3 ps
        seed 2 in 070: 4,959)
======  ==========================================================  ==========  ==========

The fixed link registers did not hold the arrangement (the queue manager
went east again), and the column of fixed port buffers along stack B1
crowded M3 in channel B. The placer keeps the cells of a region inside it
and bars all other cells, whatever the region's type (GPL-9040), so regions
for the registers alone left the logic no rows (run 064). Held on a side by
connectivity, every cell stayed where the rule put it in both seeds, but
the first read multiplexers of bank group A went east with the link output
until the macros voted (514 crossing nets, then 2), and a placement without
timing left the later repairs 1,040 buffers to add where run 060's added
396. The sides were not kept.

Results
-------

The flow now builds the grid cuts and the lift by two pitches (run 077).

=================================  ============  ============  ============  ============
Figure                             Run 060       Run 072       Run 074       Run 077
=================================  ============  ============  ============  ============
Stacks                             abutted       abutted,      lift 48 nm    lift 96 nm
                                                 seam blocked
Global-route congestion            1,686         2,697         2,683         1,202
Worst path at global route         -4.8 ps       +0.5 ps       -8.1 ps       -4.7 ps
Router faults, route stage         9             82            70            37
Router faults after routed ECO     4             52            not run       0
Seam faults                        4             4             0 (6 between  0
                                                               macros)
=================================  ============  ============  ============  ============

Run 072 kept the seam faults and left 44 shorts on M6 along the east pin
edge of stack B0 (x = 70.8 to 72.7 um), and the extraction refused it
(RCX-0577). Run 074 ended with 59 shorts on M6 over the west part of stack
B1 at y = 60 to 100 um, where the row hops cross it. Those two places, the
pin edges facing channel B, are the most crowded of every layout in this
record. Run 077 left 34 shorts there after the route stage, and the routed
ECO, which routes those nets again, cleared them all.

The final report of run 077 misses setup on one egress select::

   _28528_/Y (AO221x1_ASAP7_75t_SL)   45.34 fF  514.34  137.15  1268.15
   u_crossbar_slice.g_egress[1].u_egress_port.select_data_q[24]$_DFF_P_/D  191.41  1459.56
   slack (VIOLATED)                                                      -168.30

The last gate of the 16-to-1 select drives 45 fF of wire to its register,
which the repairs before routing did not see. With placement seed 2, the
one-pitch and two-pitch lifts (runs 075 and 078) missed by 118 and 145 ps
already at global route, so a clean, timed layout of this floorplan is
still a matter of the draw.

Sign-off of run 077
-------------------

``signoff run signoff/xbs_group.toml --only slack,routing,electrical -j 4``
on run 077 (run 079)::

   FAIL  routing      6 of 7 items passed
           fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row
           xbs_group:routing:rules/Metal_Spacing/M4: remove the row
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.1482 ns (at least 0), lk_row_in[472] to
           u_crossbar_slice.g_egress[1].u_egress_port.select_data_q[24]$_DFF_P_/D; 2 of 12243 endpoints miss
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst ...select_data_q[24]$_DFF_P_/D 0.6993 ns (at most 0.32)
   figures: setup_slack_ns=-0.1482 hold_slack_ns=0.008865

The partition's DRC ran once on run 077, with ``--only drc --seed 1``::

   PASS  drc          3 of 3 items passed, 703 s
           note: the deck ran on 44 of the die's 216 windows; --seed draws others

The check does not print which windows it drew, so the seeds needed to
cover the die are not known, and no further seed was run.

The routing row is gone from ``signoff/pending``. The setup and slew misses
are one net, and stand there as rows of their own. Hold at FF is +8.9 ps
with the repair margin left at 10 ps. In run 060 the flat check read the
partition's inner hold paths at +10.3 ps, the same as the partition alone,
so the margin keeps flat hold inside the partition above 5 ps. The flat
worst, +1.8 ps, is the top's own ``pt_in[55]`` input and does not depend on
the partition. The flat check was not run on run 077, whose plane was not
laid out.

Routed repair of the egress select
----------------------------------

Two trials added a repair of the routed design to the final stage's routed
ECO (runs 163 and 164). After the first reroute, which leaves no router
fault, the wires were extracted and read at both corners. ``repair_design``
(10% slew and load margin) and ``repair_timing -setup`` (10 ps setup
margin, no cell moves, no buffer removal, no logic rebuilt and no change to
the clock tree) then ran on them. A hold repair to 10 ps was set to run only
if the setup repair lowered hold, which it did not. The changed cells were
legalized alone and their nets routed again. Neither trial was kept, and
``flow/xbs_group/route_eco.tcl`` is unchanged, because the miss is in the
route and not in the cells.

The repair saw the miss and cured it by its own estimate (run 164, whose
first round repeats run 163)::

   Routed ECO round 1: worst setup -166.5 ps, worst hold 9.8 ps, 4 slew and 0 load violations
   [INFO RSZ-0038] Inserted 9 buffers in 8 nets.
   Routed ECO round 1: after setup repair, worst setup 10.1 ps, worst hold 9.8 ps

It placed one buffer at each end of the egress select's crossing (the last
gate stands at x = 86 um and the register at x = 33 um, with stacks A1 and
B0 between them), and the router took the new crossing net on the same
detour as before. The final report then read::

   load_slew10055/Y (BUFx2_ASAP7_75t_R)   43.19 fF  359.00   87.86  1267.10
   load_slew10056/A                                 599.55  179.71  1446.81
   slack (VIOLATED)                                                  -182.15

On that layout the global route gives the crossing net 10.3 fF, and the
extraction 42.7 fF. The routed wire runs down over the stacks on M5 as far
as y = 38 um and back, because M6 has no free track across them near the
register's row: 142 of the 157 M6 track positions between y = 80 and 90 um
carry a wire across x = 40 to 56 um. The wire alone sets the edge at the
register, so no driver closes it. In a timing session on run 163's layout,
with the extracted wire kept and the crossing's driver swapped, SS read:

===============  ============  ==============
Driver           Setup slack   Slew at load
===============  ============  ==============
BUFx2 (run 163)  -182.2 ps     600 ps
BUFx6f           -96.5 ps      470 ps
BUFx12f          -83.9 ps      441 ps
BUFx16f          -86.1 ps      434 ps
BUFx24           -92.9 ps      429 ps
===============  ============  ==============

The repair prices every net that it changes by estimate, so run 164 ran the
extraction and repair again, up to three rounds. Round 2 found the
crossing at -180.4 ps and 7 pins over the slew limit, and the reroute of its
351 nets ended with 10 router violations, which the extraction of round 3
refused (``RCX-0577``, 20 faults). The register's output feeds only
``eg_data[24]`` and the next scan input beside it, with 865 ps of slack, so
the crossing would be better carried after the register than before it.
That needs the placement to change and, like any crossing of the middle
stacks, a free M6 track.

=================================  ============  ============  ============
Figure                             Run 077       Run 163       Run 164
=================================  ============  ============  ============
Repair rounds                      none          1             2 of 3
Worst setup, final report (SS)     -168.3 ps     -182.2 ps     not reached
Worst hold, final report (FF)      +9.8 ps       +9.5 ps       not reached
Slew violations, final report      4             7             not reached
Router faults after the ECO        0             0             10
=================================  ============  ============  ============

The build was made again from the unchanged script after these trials
(run 165), and its DEF is equal to run 077's. ``make NAME=xbs_group
clock-report`` fails on it at SS::

   FAIL: slow: skew 72.9 ps over the limit of 55 ps
   Clock report: slow  registers: insertion mean 372.9 ps, min 357.9, max 430.8, skew 72.9; memories 379.4 to 448.3 ps

The same script at FF, run on its own because the target stops at the first
corner that fails, reads a register skew of 37.7 ps (insertion 199.2 to
236.9 ps, memories 215.4 to 254.3 ps). Run 060 read 54.9 ps at SS on the
same limit. The report gives no figure for the port registers alone, so
their skew was not checked. The tree was not changed, and the cause of the
late registers was not read. No sign-off ran on runs 163 to 165.

What was not done
-----------------

The placement is still not held: no rule tried here kept the arrangement
and routed as well as a free placement does on a good draw, and run 077's
one failing net was not repaired, because its route, not its cells, misses
(runs 163 and 164). The clock tree's skew at SS on run 077 is over its
limit and was not looked into. The partition's drop, the plane's layout
on the new views, its DRC and the flat timing check were not run on these
layouts. The partition's DRC ran with seed 1 alone (44 of 216 windows), so the
die is not yet covered.

Not adopted
-----------

Neither the two-pitch lift nor the V4 cuts are in the main flow: run 077,
the one layout with both that routes with no fault, misses setup by
148.2 ps on a net whose detour over the stacks no cell change cures
(runs 163 and 164), and a second draw of the same floorplan missed by
145 ps at global route (run 078). The partition is laid out as in run 060,
with the 4 seam faults and the plane's 46 M4.S.2 markers listed, until a
floorplan holds the placement and carries both changes.

Run 166 tried the V4 cuts alone on the floorplan and clock tree of run 060.
Its detailed routing ended its sixth iteration with 1,064 violations,
where the same commit without the cuts had 250 (run 167, the clean
sign-off in ``runs/167-clean-signoff.rst``), so it was stopped. The cuts change
the placement little, but their effect on routing goes with the draw.
