Scan chain order and the first placement
========================================

The first placement of ``xbs_group`` met no routing target: a trial global
route of the placed design asked for 106% of the derated tracks, with 82%
of the die over capacity.

::

   [WARNING GRT-9012] 82% of the die asks for more than detailed routing can
   fill, up to 323% near (39.9, 27.4) um.
   M3              244728        317459          129.72%
   M5              481959        573044          118.90%
   Total          1356742       1442030          106.29%

Cause
-----

Grouping the routed length by net showed that the nets which feed a scan
input carried 318 of the 825 mm. The chain order sorted the flops of each
5 um band by x after sorting them by y, so consecutive flops jumped across
the whole height of a channel, and every jump loaded a functional output
with up to 200 um of wire.

Fix
---

The chains are now sorted by x last only within equal y, so that a chain
runs down one band and up the next. Nothing else changed.

============================== ============ ============
Figure                         Before       After
============================== ============ ============
Trial global route wire        956 mm       616 mm
Track usage                    106.3%       67.3%
Overflow (tracks)              322,376      36,000
Worst slack after placement    -94 ps       -14 ps
Total negative slack           -954 ps      -56 ps
Cells                          22,667       21,343
Utilization of the free core   56.7%        55.2%
============================== ============ ============

What is left
------------

The overflow that remains lies in the lower half, over the two stacks that
stand back to back between the bank channels and over the east stack,
where only M6 runs across a macro. Most of it is traffic between the link
output, the crossbar slice and the hop pins. A trial that held the link
registers and the egress select registers in a region beside the hop pins
made it worse (73% usage, 72,410 tracks over, -107 ps), and a placement
density of 0.55 instead of 0.62 changed little (67.9%, 37,550 tracks over,
-23 ps). Neither was kept.

Slack is timed at the slow corner with ideal clocks, placement parasitics
and the SDC's 5% derates and 33 ps uncertainty, before any timing repair.
Hold is not timed before the clock tree.
