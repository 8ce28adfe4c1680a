Spare grants of round 0 move the link pointer
=============================================

The plane bench's ``one_group`` run on the final revision delivered 15.500
cells per cell time on the R15 pattern against 16 (runs 160 and 180), and the
reference model gave 15.48 from the same start (run 181). Runs 196 to 199
find why no choice in step 2 can reach 16 from that start, change the rule
so that a spare grant of round 0 moves its link pointer, and check the
change in the reference model, the scheduler unit test, synthesis and the
bench.

Cause
-----

In the R15 pattern every output pointer names group 0, which spends its
four links on named picks in round 0. Groups 1 to 3 are served by spare
grants alone, and a spare grant moved no link pointer, so their pointers
never changed. Their three links that carry one diagonal in a round then
picked the same block, and each diagonal got at most one spare grant a
round. A link that carries diagonal ``c`` in round 0 carries ``c + r`` in
round ``r``. With group 0's pointers at 1, 1, 1 and 0 and the others at 0,
every fourth cell time has three diagonals whose spare picks of round 0
all fall on group 0's named pick. Each of them needs a spare grant in every
one of rounds 1 to 3, and in round ``r`` the ``r``-th of them after the
fourth diagonal is carried only by the three links that carried the fourth
diagonal in round 0. Round 0 has already granted one of these, so at most
15 outputs are granted in that cell time, whatever step 2 chooses. The
other short cell time of the 15, 16, 16, 15 cycle comes from the spare
pointer's choice.

Study
-----

``make test-spare-starts REVISION=final`` runs the reference model alone
(``tests/sched/xbs_spare_starts_tb.sv``, part of ``eco/final/20-model.patch``)
on the R15 pattern from the bench's pointers in each of the four phases
and from 4,000 random starts of every link, output and spare pointer and
the phase. It counts the grants of 64 cell times after 32 and fails on any
cell time with fewer than 16. It also runs 500 permutations with random
priority bits from random starts, and the saturated uniform traffic of the
unit test with its seven threshold settings and seeds 1 to 3 for 1,500 cell
times each, and fails below 16 and 13.6. One run takes 17 s on one thread.

Run 196 is the study on the present rule at commit 8077bea. It fails::

   R15 from link pointers 1 1 1 0, phase 0: 15.500 grants per cell time, fewest 15, cell times 15 16 16 15 15 16 16 15 ...
   R15 from 4000 random starts, 64 settled cell times each after 32: fewest 13, mean 15.2638, worst start 14.250 grants per cell time
   FAIL R15 from random starts: 3901 of 4000 starts have a settled cell time with fewer than 16 grants

The candidate rule of the earlier finding, under which the spare pick of
the group with the most free links at the start of the round goes first
and ``P3`` breaks ties, was run from a working copy of the model and not
committed. It gives the same 15.500 from the bench's start and a short
cell time in 3,914 of 4,000 starts, as the cause above predicts.

Fix
---

A spare grant of round 0 now moves the link pointer of its link past the
granted block, as a named grant does. A link that wins looks one block
further in the next cell time and a link that loses keeps its pointer, so
the four groups' pointers on one diagonal come apart, from reset within
the first 8 cell times of the unit test's R15 case. Once apart every pick of round 0 is granted and moves its
pointer by one block, so they stay apart and round 0 grants all 16. A spare
pick of round 0 is made only on a link without a named candidate, so the
move never passes a queue that its output pointer names, and the service
rules keep their argument. In the RTL, ``link_update`` of
``xbs_link_group`` takes the link's grant instead of its named pick. The
unit test's two R15 cases now also fail when a grant falls after round 0
once the first 8 cell times have passed.

Results
-------

Runs 197 (reference model study and unit test), 198 (synthesis) and 199
(bench) are on the rule of this change.

=================================================  ===============  ===============  ================
Figure                                             Present rule     Most free links  Link pointer
                                                                    first (trial)    moved (new)
=================================================  ===============  ===============  ================
R15 from pointers 1 1 1 0, cells per cell time     15.500           15.500           16.000
R15, 4,000 random starts, starts with a short      3,901            3,914            0
cell time
R15, 4,000 random starts, mean and fewest          15.264, 13       15.261, 13       16.000, 16
Permutations, fewest in a cell time                16               16               16
Uniform, threshold 3 in group 0, seeds 1 to 3      13.84 13.82      13.89 13.81      13.78 13.79
                                                   13.85            13.79            13.82
Uniform, threshold 8 in group 0                    14.44 14.45      14.40 14.42      14.47 14.53
                                                   14.44            14.42            14.41
Uniform, thresholds 32 in groups 0 and 1           15.31 15.18      15.31 15.18      15.31 15.19
                                                   15.20            15.20            15.20
Unit test, R15 from the bench's start              15.48, fails     not run          15.98, passes
Bench ``one_group``                                15.500 (run 180) not run          16.000
=================================================  ===============  ===============  ================

The uniform rows of the table come from the study. Thresholds of 0, of
2,047 and of 62 in every group give 15.35 with each rule, and a threshold of
4 gives 13.90 to 13.96 with the present rule and 13.92 to 13.94 with the
new one.

The scheduler unit test (``make test-scheduler REVISION=final``) passes
with seeds 1, 2 and 3 on the new rule, and the RTL matches the model in
282,100 checks each. Both R15 cases give 16 grants, all in round 0, in
every cell time after the first 8. The R16, R17, R19, R20, R22 and R23 cases
give the same figures as on the present rule (output 13 to groups 1 and 2
499 times each, output 7 to group 0 1,499 times, output 5 1,123 times to
group 1 and 374 to group 3, output 2 never to group 2, 5.99 cells per cell
time in R23, and 4.99, 6.99 and 7.99 in R17). The unit test with the new
round 0 check on the present rule fails both R15 cases, with 1,491 and
1,492 cell times that have a grant after round 0. Saturated uniform traffic
in the unit test gives 13.73 to 15.39 over the seeds and thresholds, the
lowest for a threshold of 3 with seed 3::

   phase threshold 3 in 0   1500 cell times, 13.73 grants per cell time, 282100 passed, 0 failed, service misses 0 0 0, spare grants 49503
   priority: 564261 named grants judged with 0 misses, 49503 spare grants judged with 0 misses, 47989 of them without priority judged with 0 misses

Run 199 is ``signoff run signoff/xbs_plane_final.toml --only
lock,design,bench -j 2`` on the new rule. Every one of the 16 bench runs
passes, and the only failed item was the pending row of ``one_group``,
which the run asked to remove::

   [33051] one_group: group 0 with priority and groups 1 to 3 without delivered 500 500 500 497 cells, 16.000 cells per cell time
   fail pending/run/test=one_group: nothing fails under the pending row xbs_plane_final:bench:run/test=one_group: remove the row

With the row removed the same command gives SIGNOFF PARTIAL, with lock,
design and bench passed (16 of 16 items), and these figures::

   figures: bench_permutation_cells_per_ct=16 bench_permutation_thresholds_cells_per_ct=16 bench_uniform_cells_per_ct=15.535 bench_uniform_thresholds_8_cells_per_ct=15.046 bench_uniform_thresholds_32_cells_per_ct=14.512 bench_uniform_thresholds_62_cells_per_ct=15.209 bench_spare_cells_per_ct=16

Round path
----------

Run 198 synthesized the final plane with the final partition's LEF and
Liberty views, copied from another build of it, by the project's synthesis
script with extra endpoint reports added in a scratch copy, on three
threads, once with the present RTL and once with the new. ``make synth
NAME=xbs_plane REVISION=final THREADS=3`` on the present RTL gave the same
16,092 cells. Slacks are at SS with ideal clocks and
wires by fanout before repair.

=================================================  ===============  ===============
Figure                                             Present rule     New rule
=================================================  ===============  ===============
Cells                                              16,092           16,325
Worst slack                                        -91.9 ps         -105.5 ps
Total negative slack                               -7,598 ps        -16,154 ps
Link pointer, worst                                +212.9 ps        -101.8 ps
Link-free register, worst                          -61.6 ps         -58.4 ps
Grant register, worst                              -91.3 ps         -105.5 ps
Estimate of the layout, worst                      +5 ps            +5 ps
=================================================  ===============  ===============

The new worst link pointer path runs from an output pointer through step
1, step 2 and the link's grant, then four gates of the pointer's
multiplexer. The link-free register, which ends the same path one gate
after the grant, moved by 3 ps. The grant register and the credit
counters moved by 7 to 14 ps with no change of their logic, which is the
noise that changes off the loop have shown before (run 120). The layout
estimate meets the clock with the same margin in both, but its worst path
now ends at a link pointer.

Open
----

* The rule has not had an independent review.
* The round path has been timed by synthesis alone. Run 155 left
  +10.8 ps on the round path after placement, and the link pointer path
  now ends about 40 ps later than the link-free register in synthesis, so
  the placed margin must be read again. If it is lost, the move can wait
  for a register and be applied at the end of round 1, which takes the
  pointer off the round path at the cost of 64 flops and a change of the
  rule's statement. That has not been tried.
* The uniform figures come from queues without limit. No bench run
  measures a threshold of 3 or 4.
