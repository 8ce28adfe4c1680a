Final plane arms after the spare rule changes
=============================================

Run 212 placed the final plane with the spare rules of R15's update and
R25's round 0 test. Its trial global route overflowed by 21,707 tracks
(run 178, before the rule changes, 5,206), the round path missed by
0.2 ps and the worst path was a partition scan output at -115.0 ps.
Runs 230 to 236 find where the overflow arises and what moved it. Every
run used ``make REVISION=final NAME=xbs_plane THREADS=4 place report`` on
the final partition's views from its clock tree stage (run 191), with
ideal clocks. Runs 230 and 236 ran in scratch copies of the checkout that
differ from the committed one only in ``eco/final``. The zones below are
those of run 178's record, with the crossing of the arms counted apart
from the vertical arm, and the nets across a cut are counted from the
placed DEF as in runs 140 to 158.

Where it overflows
------------------

Of run 212's overflow, 14,534 tracks lie in the horizontal arms and
almost all of them are horizontal. They lie in the output blocks'
regions and the centre's part of each arm, from 25 um out to the
vertical arm on each side, while the vertical arm and the crossing hold
3,431 and the strips 8::

   M2              617685        131581           21.30%             5 /  0 / 5039
   M4              561446        183170           32.62%             4 /  0 / 6281
   M6              401312        129513           32.27%             4 /  0 / 7202
   Total          4484732       1039776           23.18%            13 / 13 / 21707

The arm is 11.87 um tall and the top has no horizontal layer over the
partitions, so every net between an arm's two output blocks and the link
groups in the centre crosses the arm's root on M2, M4 or M6. At a column
inside the block regions the global route counts about 400 to 450
horizontal tracks, and run 212 asks about 550 there. The total wire
demand of the plane is within 1% of run 230's, so the overflow comes
from where the wires run, not from how many there are.

What moved it
-------------

Run 230 placed the RTL from before R15's update with the present flow,
views and floorplan, and run 236 the RTL with R15's update alone. The
rest is unchanged.

==========================================  ========  ========  ========
Figure, placed plane                        230       236       212
==========================================  ========  ========  ========
Spare rules                                 before    R15 upd.  R15, R25
Trial global route overflow                 6,190     9,964     21,707
in the horizontal arms                      2,876     5,669     14,534
Nets across x = 116 um                      530       540       627
Failing endpoints before setup repair       74        267       680
Cells sized up by setup repair              1,430     1,861     3,214
Output block, synthesis / placed (um2)      114.9/124 about 126 117.8/139
Link group, synthesis / placed (um2)        73.8/80   about 82  81.2/103
Arm rows filled in the block regions        61-65%    60-66%    68-76%
Round path slack (ps)                       +41.9     +57.5     -0.2
Worst slack (ps)                            +1.6      +15.7     -115.0
==========================================  ========  ========  ========

Areas are per block or link group, mean of the four. The round 0 test
adds only 32 nets between the parts (``single_priority`` and
``spare_open``), but it puts round 0's path across the root five times
where it crossed three times, and R15's update makes the link pointer's
select wait for step 2. Before setup repair at placement nine times as
many endpoints fail as in run 230. Repair sizes up more than twice as
many cells, rebuilds logic across the boundary of the parts and adds
640 buffers at the centre where run 230 had 350, and the parts grow by
12% to 27% from synthesis, against 8% before. The root then carries
about 100 more nets, and the block regions are 8 to 10 points fuller.
Merging repair buffer chains, 590 logical signals cross the west root in
run 212 against 502 in run 230.

Floorplan trials
----------------

=====  ===================================================  ========  ======  ===============  ======  =======
Run    Change                                               Total     H arms  V arm, crossing  Round   Worst
=====  ===================================================  ========  ======  ===============  ======  =======
212    before                                               21,707    14,534  3,431            -0.2    -115.0
231    a region of its own for each output block            21,012    12,575  4,954            +46.7   +31.4
232    231 with round 0's spare test cone in the centre     22,085    12,309  5,027            +46.0   +19.9
233    231 with the centre 4 um into each horizontal arm    35,069    16,324  8,998            -34.1   -44.0
234    231 with setup repair that rebuilds no logic         18,732    10,615  5,358            -20.7   -27.8
235    the committed script (run 231 again)                 21,012    12,575  4,954            +46.7   +31.4
=====  ===================================================  ========  ======  ===============  ======  =======

Slack is in ps, at SS after placement repair. In one region per arm the
placer split each arm's outer block in two, its round logic near the
root and its registers outside, and the inner block lay between them
(run 212). With a region for each block, the inner one by the root, the
blocks lie whole and the round path meets the clock by 46.7 ps, but the
overflow falls by 3% only. Run 232 kept the cells of each block's round
0 spare test (164 cells, found forward from the link groups' gates that
reach more than one block) in the centre, which takes two crossings off
the round path, and repair worked as hard as before. Run 233 pushed the
link groups into the vertical arm, which routes badly across. Run 234
kept setup repair from rebuilding logic, cloning and swapping pins
(``-skip_pin_swap -skip_gate_cloning``, given on the make line), and the
round path then missed. Runs 232 to 234 ran from working copies and are
not committed.

The committed floorplan script is that of run 231, with its two passes
that join logic to the parts of the scheduler in one procedure. Run 235,
from the committed script, rebuilt run 231's floorplan database and
placed DEF byte for byte.

Cause and what remains
----------------------

The horizontal arms cannot carry the final scheduler's round logic under
the round 0 test of R25 and the link pointer move of R15's update. The
floorplan and repair trials put the overflow between 18,732 and 35,069,
three to six times run 230's and ten to twenty times the base plane's
1,772. Since
the arms are at the specification's 12 um and the outline and pins are
frozen, the fix lies in the RTL or in the spare rules, which need an
independent review. No rule or RTL was changed here.

What was not done
-----------------

No clock tree, route stage or detailed route was run, since no placement
came near the base's overflow, and no ``signoff run`` either. The round
path figures are single placements, which moved by 70 ps between
placements of one netlist in runs 154 and 155. The R15-only and earlier
RTL of runs 236 and 230 were not checked for equivalence or simulated
here; they are the committed patches of 8371b42 and 89dacef.
