Final plane floorplan
=====================

The final revision's scheduler, 1,046 um2 of cells with the credit counters
and the logic that the region traces back from them, overfilled the
scheduler's region of the base floorplan (103.6%, run 131). That region
takes the centre of the cross and 30 um of each arm, but the rows of the
horizontal arm end 17 um from the vertical arm, where the column hop
channel cut them. Runs 140 to 143 give the final revision a floorplan of
its own and take it through placement and, once, routing. Every run used
``make REVISION=final NAME=xbs_plane THREADS=4`` on the final partition's
views of its clock tree stage (run 130), with the patches of ``eco/final``
as committed, and ``make report`` for the timing by path kind and the trial
global route.

Where the room is
-----------------

The partitions' ``lk_col`` pins are not spread evenly along the horizontal
arm. On each side they form two clusters of 256 pins, 18.3 um long, with
35.5 um between them::

   Column hop pins from 30.501 to 48.825 um
   Column hop pins from 84.357 to 102.681 um
   Column hop pins from 152.793 to 171.117 um
   Column hop pins from 206.649 to 224.973 um

The base floorplan cuts the rows from the first pin to the last, so the gap
between the clusters has no rows either. The column hops cross the arm on
M3 and M5, at right angles to the rails, so rows can run under them. Some
hop pins stand within 20 nm of one of the top's M5 straps (101 of the 512
on M3 and 67 of the 512 on M5 of the west and east partitions), and the
strap's stacks down to the restored rails lie in their way. The row hops
across the vertical arm are a different case. They run on M4 and M6 along
the rails, so a stack at every rail crossing of an M5 strap would land on
their tracks, and the vertical arm keeps its cut 32 um from the centre.

``flow/xbs_plane/floorplan_final.tcl`` runs the base floorplan and then
rebuilds the 43 rows of the horizontal arm from the outer clusters inward,
from 50.825 um to 204.649 um. The scheduler's region keeps its vertical box
(30 um of the vertical arm on each side) and gets a horizontal box that
reaches a set distance from the vertical arm along the horizontal arm, the
only arm whose rows can grow. The ``sc_`` pins all sit on the vertical arm,
within 2 to 22 um of the centre, but in run 140 the placer still put most
of the scheduler's registers in the horizontal arm (60 of the 80 grant
bits and 40 of the 64 request snapshot bits), next to the round logic that
they feed. ``flow/xbs_plane/config.mk``
takes this file for ``REVISION=final`` alone, and the Makefile adds the base
floorplan script to the final floorplan stage's stamp, since the final
script sources it.

Runs
----

Run 140 reaches 45 um along the horizontal arm. Global placement
completes::

   [INFO GPL-0014] Region name: scheduler.
   [INFO GPL-0018] Movable instances area:       1046.042 um^2
   [INFO GPL-0019] Utilization:                    67.136 %

The round path meets the clock at SS after placement repair with 137.3 ps
to spare, from ``u_credit.count[2][1]`` to ``u_sched.sc_grant[75]``, and the
credit counters with 132.3 ps. The worst path of the plane is a partition's
scan output, at +85.8 ps, and no endpoint fails. The trial global route,
however, overflows where the arms meet::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              616665        115259           18.69%             5 /  0 / 2976
   M4              560900        163455           29.14%             4 /  0 / 3225
   M6              402932        118268           29.35%             4 /  0 / 5314
   Total          4494857       1026967           22.85%            13 / 13 / 19151

Of the 19,151, 16,831 lie within about 25 um of the centre. The horizontal arm
overflows on its horizontal layers (7,504) and the vertical arm on its
vertical layers (5,778). The wires that run along each arm are short of
tracks, while the cells have room. Nets of the pass-through bus take 0.3% of
the overflowing cells' nets there, so its 192 repeaters at the centre are
not the cause.

Run 141 gave the region every restored row (70.9 um of each side of the
horizontal arm) to lower the density. The congestion rose to 27,938 and the
round path fell to +39.2 ps. Run 143 took the other direction, with a reach
of 36 um, and gave 19,723 and +89.1 ps. Neither shape helps, because the
wires crossing an arm near its root barely change with its length (below).

Run 142 is run 140's floorplan taken through the clock tree and routing.
Its placement came out byte for byte equal to run 140's. The global route
of the route stage ended with 14,293 tracks of overflow (base 2,524), and
detailed routing diverged, so it was stopped in its third pass::

   [INFO DRT-0199]   Number of violations = 69513.
   [INFO DRT-0199]   Number of violations = 160414.
   [INFO DRT-9983] At work: pass 3 of this start (iteration 2), 162807 violations before it, 14 % done

The base plane's first pass left 3,145 violations, and it ended with none.
Of the 17,824 entries of the violation report that the router wrote during
the run, 9,145 lie in the vertical arm (4,216 on M7, 1,972 on M3, 1,723 on
M5) and 5,929 in the scheduler's part of the horizontal arm (2,718 on M6,
1,702 on M2, 919 on M4), on the layers that run along each arm. Only 1,109
lie under the inner column hop clusters.

=========================  ======  ======  ======  ======  ======
Figure, placed plane       Base    131     140     141     143
=========================  ======  ======  ======  ======  ======
Horizontal reach (um)      30      30      45      70.9    36
Region fill at placement   64.6%   103.6%  67.1%   51.2%   75.3%
Round path slack (ps)      +143.0  none    +137.3  +39.2   +89.1
Credit counters (ps)                       +132.3  +44.1   +90.4
Congestion total           1,772   none    19,151  27,938  19,723
Nets across x = 116 um     266             656     706     643
=========================  ======  ======  ======  ======  ======

Base figures come from the base plane's placed DEF and trial global route
in this branch's build, whose stamps are unchanged, and its round path
slack from run 131's record.

Why the arms cannot carry it
----------------------------

The top has no horizontal layer over the partitions (they take M1 to M6,
and M8 and M9 carry power), so a net that joins the west part of the
horizontal arm to the centre must cross a vertical line through the arm
within its 11.872 um. On M2, M4 and M6 that width holds about 272, 247 and
185 tracks, 704 in all, and the global route counts 75% of them. The table
gives the nets that must cross the line x = 116 um, 5.75 um west of the
vertical arm, counted from the placed DEFs (nets with pins on both sides
and none in the north or south strip). At other cuts the counts are:

=================  =====  =====  =====  =====  =====
Cut x (um)         116    110    104    98     92
=================  =====  =====  =====  =====  =====
Base               266    192    63     63     65
Run 140            656    606    509    433    362
Run 143            643    540    448    380    300
=================  =====  =====  =====  =====  =====

The base scheduler needs 38% of the raw tracks at the arm's root and
routes. The final one needs 93% of them before any cell in the arm takes
M2 for its pins, whether the arm holds it over 36 um or 45 um. The vertical
arm has the same limit on M3 and M5, and on M7, which it shares with the
pass-through bus (M7 over the partitions adds some room there), and it has
no rows beyond 32 um. The rows are therefore enough (the loop
meets the clock with rows out to 70.9 um, 2,044 um2 of them), but the
scheduler's wiring is not routable through 12 um arms in this outline.
Since the arms may be no wider than 12 um and the outline and pins are
frozen, the scheduler's RTL must reduce the nets between its parts. About
the base's 266 at the arm's root is known to route.

Checks
------

``signoff run`` with ``--only frozen`` on a copy of
``signoff/xbs_plane_final.toml`` that reads run 140's placed DEF passed in
``build/signoff/140-frozen``: pins, pin order and outline show 0 changes
against the base plane's final DEF. With this branch's Makefile and
``config.mk``, ``make -n`` reports every stamp of both base levels, from
synthesis to the final stage, and of the final partition unchanged. The
committed script rebuilt run 140's placed DEF byte for byte.

What was not done
-----------------

The routed checks (``--only slack,routing,electrical``) were not run,
since routing did not converge. No hold, clock tree or routed timing of the
final plane is given beyond the clock tree stage of run 142, whose worst
path after repair was a port path (``ig_valid[8]`` into ``u_group2``,
-2.6 ps) and not the scheduler. Rows under the row hops of the vertical
arm, which would need a power grid without M4 vias there, were not tried,
nor was a route of the pass-through bus's middle 192 bits over the
partitions to free the vertical arm's M7. Both together would let more of
the scheduler sit along the vertical arm, but the horizontal arm alone
already needs 93% of its tracks.
The track counts above are from the track grid and the placed DEFs, not
from the router's own resources.
