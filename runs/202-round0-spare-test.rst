Round 0 test of the spare levels
================================

Since R15's update (runs 196 to 199) a spare grant of round 0 moves its
link pointer, and a link whose spare pick loses keeps its pointer. The third
independent review of that rule found a pattern (R25) in which a spare pick
of round 0 loses in every cell time, so its link pointer never leaves that
block and a queue behind it on the same diagonal starves while its output
idles. Runs 202 to 205 add the pattern to both tests, see them fail on the
rule of R15's update, and check the review's fix in the reference model,
the unit test, the bench and synthesis.

Cause
-----

In R25 group 1 keeps queues without priority for outputs 0 and 7, blocks 0
and 1 of diagonal 0, and its round 0 grants of outputs 11, 8 and 9 take the
links that carry diagonal 0 in rounds 1 to 3. The queues are therefore
offered only on the round 0 link for diagonal 0, which has no named
candidate and picks at level 4 from its pointer. Output 0 is the only level
1 candidate of group 0's link for the diagonal, so group 0 takes it in every
cell time and group 1's pick of it always loses. Once the pointer stands on
block 0, group 1 never picks output 7, although group 2, the named group of
output 7, takes output 10 in every other cell time and leaves output 7 idle
with credit.

Run 202 is the study and the unit test at commit 8371b42, which adds the
case to both on the rule of R15's update. Both fail::

   R25 from 16 set and 1000 random starts: 11.000 cells per cell time on average, queue (1, 7) granted 0.00 times in 64 cell times, longest wait 64 cell times
   FAIL R25: queue (1, 7) never granted from 1016 starts and waited more than 16 cell times from 1016
   FAIL R25 case: queue (1, 7) waited up to 1498 cell times (16 allowed) with 0 grants, and group 2's priority queue was granted output 7 750 times

Fix
---

The fix is the one that the review proposed and tested in its own model. In
round 0 a candidate stands at level 2 or 4 only when the named group holds a
priority queue for the output and a named candidate on each of its four
links, and the output is not the only level 1 candidate of that group's link
for its diagonal. The first term was the gate that step 2 applied to round
0's spare winner, now moved into the masks, so the gate goes and every
output with a pick is granted in every round. The second term removes the
picks that must lose.

In the RTL each link group sends ``single_priority`` (at most one level 1
candidate, one bit per link) beside ``named_full``, and each block forms
``spare_open`` per output, which the link groups AND into their spare masks.
An assertion in the blocks checks that every spare grant finds
``spare_open`` set. The reference model flags a spare pick of round 0 whose
named group has a free link.

Results
-------

Runs 203 (study and unit test), 204 (bench) and 205 (synthesis) are at
commit 9b498dc.

=================================================  =================  =================
Figure                                             R15's update       Round 0 test
                                                   (run 202)          (runs 203, 204)
=================================================  =================  =================
R25, starts of 1,016 in which queue (1, 7) is      1,016              0
never granted in 64 settled cell times
R25, cells per cell time                           11.000             11.500
R25 in the unit test, grants of output 7 to        0, 750             748, 750
groups 1 and 2
R15, 4,000 random starts, mean and fewest          16.000, 16         16.000, 16
R15 with group 3 on outputs 0 to 3, 1,000 starts   13.000 at each     13.000 at each
Permutations, fewest in a cell time                16                 16
Study, thresholds 3 and 6, seeds 1 to 3            13.66 13.69        13.72 13.67
                                                   13.66              13.70
Study, thresholds 4 and 6, seeds 1 to 3            13.71 13.71        13.72 13.71
                                                   13.67              13.66
Unit test, thresholds 3 and 6, seed 1              13.62              13.72
Bench ``one_group``                                16.000 (run 199)   16.000
=================================================  =================  =================

The study's other uniform settings give the same figures under both rules,
from 13.78 to 15.35. The scheduler unit test passes with seeds 1, 2 and 3
(``--seed N`` of the simulator, whose banner prints seed 1 in every run),
and the RTL matches the model in 312,109 checks each. R15 gives 16 grants in
every cell time after the first 8 from both starts, and the R16, R17, R19,
R20, R22 and R23 cases give the figures of run 197, except that R16 with a
single credit gives 157 and 156 grants where it gave 155 and 154, because
the random credit delays of the earlier phases differ. Saturated uniform
traffic gives 13.68 to 15.41 over the seeds and thresholds::

   phase R25 held pointer   1500 cell times, 11.48 grants per cell time, 186073 passed, 0 failed, service misses 0 0 0, spare grants 41579
     output 7 granted to groups 0 to 3 0 748 750 0 times, longest waits 1498 2 1 1498 cell times
   phase thresholds 3 6     1500 cell times, 13.72 grants per cell time, 300106 passed, 0 failed, service misses 0 0 0, spare grants 54932
   priority: 613858 named grants judged with 0 misses, 58748 spare grants judged with 0 misses, 56860 of them without priority judged with 0 misses

Run 204 is ``signoff run signoff/xbs_plane_final.toml --only
lock,design,bench -j 2``. It ends SIGNOFF PARTIAL with lock, design and
bench passed (16 of 16 bench items)::

   [33051] one_group: group 0 with priority and groups 1 to 3 without delivered 500 500 500 497 cells, 16.000 cells per cell time
   figures: bench_permutation_cells_per_ct=16 bench_permutation_thresholds_cells_per_ct=16 bench_uniform_cells_per_ct=15.535 bench_uniform_thresholds_8_cells_per_ct=15.05 bench_uniform_thresholds_32_cells_per_ct=14.863 bench_uniform_thresholds_62_cells_per_ct=15.36 bench_spare_cells_per_ct=16

Round path
----------

Run 205 synthesized the final plane as run 198 did, with the final
partition's views and the same scratch copy of the synthesis script with
extra endpoint reports, on three threads. Slacks are at SS with ideal
clocks and wires by fanout before repair. The middle column is run 198.

=================================================  ===============  ===============
Figure                                             R15's update     Round 0 test
=================================================  ===============  ===============
Cells                                              16,325           16,626
Worst slack                                        -105.5 ps        -107.7 ps
Total negative slack                               -16,154 ps       -26,215 ps
Link pointer, worst                                -101.8 ps        -107.7 ps
Link-free register, worst                          -58.4 ps         -73.0 ps
Grant register, worst                              -105.5 ps        -100.0 ps
Output pointer, worst                              -60.7 ps         -75.7 ps
Last grants, worst                                 -13.8 ps         -63.1 ps
Estimate of the layout, worst                      +5.3 ps          +6.5 ps
=================================================  ===============  ===============

The worst path now starts at a priority bit of block 0, forms the named
masks, crosses to link group 2 for ``named_full`` and ``single_priority``,
returns to block 1 for ``spare_open``, runs step 1 in link group 3 and
step 2 in block 3, and ends at a link pointer of link group 1::

   Endpoint u_sched.g_link_group[1].u_links/link_pointer[8]$_SDFF_PP1_/D, slack -107.6584
   Startpoint u_sched.g_block[0].u_block/priority_queue[3]$_SDFF_PP0_/CLK, rising edge of clk
      59.2284   624.8896 v     12    12.4442    55.7471  u_sched.g_block[1].u_block/_1216_/A -> Y (OR3x2_ASAP7_75t_SL) _07223_
      51.7559   812.7108 ^      8     7.5343    47.0426  u_sched.g_link_group[3].u_links/_0835_/A1 -> Y (AO221x2_ASAP7_75t_SL) _07227_
      47.6592  1003.4070 v      6     6.0772    52.2892  u_sched.g_block[3].u_block/_1205_/A2 -> Y (AO22x1_ASAP7_75t_SL) _07411_

The round 0 path crosses between blocks and link groups five times, where
it crossed three times. Synthesis sees no distance, but the placed
floorplan keeps the blocks in the horizontal arms 12 to 51 um from the
centre and the link groups in the centre, so each crossing adds wire.

Open
----

* The fixed rule has not had a second independent review.
* The round path has been timed by synthesis alone. The placed margin of
  +87.3 ps (run 178) predates both R15's update and this test.
* The R15 variant with a partial backlog stays at 13.00, a stated loss.
* No bench run measures thresholds below 8, in one group or in two.
