Synthesis and first placement of the final revision
===================================================

Both levels of the final revision were synthesized with ``make synth
NAME=... THREADS=2`` in a copy of the repository whose ``rtl/``, ``tb/``,
``sim/`` and ``tests/`` had the patches of ``eco/final`` applied. The base
revision was synthesized the same way in a clean copy, so that both sets of
figures come from one tool version and one set of settings. The scheduler
was also synthesized alone, with the same script and settings and
``xbs_scheduler`` as the top. The plane was synthesized twice, first with
the partitions as black boxes without timing and then with the partition's
views from its clock tree stage (``make views VIEW_STAGE=cts``), and then
placed (run 122).

Round path
----------

The first RTL of the final revision kept the base revision's structure,
with the request bits held in natural order and rotated into the round's
frame at the start of every round. Each of its worst paths started at the
rotation register, which drove over 300 gates once the priority terms were
rotated too, and ran through a rotation multiplexer into the four level
masks, step 1, step 2 and the link's grant:

::

   Endpoint u_sched.link_pointer[12]$_SDFF_PP1_/D, slack -21.4204
   Startpoint u_sched.rotation[0]$_SDFF_PP1_/CLK, rising edge of clk
     103.3896   189.2804 ^    152   117.7085   206.1433  _21116_/A -> Y (INVx6_ASAP7_75t_SL)
   1088.5536   arrival at u_sched.link_pointer[12]$_SDFF_PP1_/D

Three changes to the RTL took the rotation out of the start of the round:

* The snapshot is rotated into the frame of round 0 as it is taken, on the
  request inputs, whose budget leaves the top 540 ps. It then moves by one
  position each round, like the pending register, so the backlog, the
  priority terms and the level masks are a few gates from registers.
* The link pointer moves on the named picks of round 0, which are always
  granted, instead of on the grant that step 2 returns.
* The credit terms are rotated under a copy of the rotation register.

That version gave +21.4 ps. A later change that searches the output
pointer's priority and backlog requests with one pair of round-robins,
which saves 191 cells off the loop, gave -28.5 ps, on a path that starts at
a credit counter, passes the credit's rotation and the level masks and ends
at the grant register:

::

   Endpoint u_sched.sc_grant[60]$_SDFF_PP0_/D, slack -28.4719
   Startpoint u_credit.count[1][3]$_SDFF_PP1_/CLK, rising edge of clk
   1076.5006   arrival at u_sched.sc_grant[60]$_SDFF_PP0_/D

So these slacks move by about 50 ps with changes off the loop, and only a
placed layout will tell the round path's margin.

Figures
-------

Slack is at SS with ideal clocks, wires by fanout and no repair. The
estimate rows are synthesis's own estimate of the layout for the whole
level. The partition's area leaves out the macros.

==========================================  ==========  ==========
Figure                                      Base        Final
==========================================  ==========  ==========
Plane cells, partitions without timing      13,101      16,675
Plane flops                                 3,235       3,523
Plane area (um2)                            2,440.6     2,828.5
Plane worst slack (ps)                      +4.6        -28.5
Plane negative slack total (ps)             0           -153.2
Plane estimate (ps)                         +6          +5
Plane worst slack with partition views      -87.6       -123.1
Negative slack total with views (ps)        -4,979.1    -15,352.7
Plane estimate with views (ps)              +6          +22
Scheduler alone, cells                      4,151       7,269
Scheduler alone, flops                      730         942
Scheduler alone, area (um2)                 542.9       883.8
Partition cells                             18,570      18,188
Partition area (um2)                        2,880.0     2,872.2
Partition estimate (ps)                     +5          +4
==========================================  ==========  ==========

With the partition views, the worst paths of both revisions start at
registers that drive 20 to 30 gates without a buffer (218 ps from a
rotation register's clock pin in the final revision), which repair will
buffer. The partition changes only in its request unit, 11 threshold flops
and 16 priority flops with their compares, and its cell count falls within
the noise of synthesis. Its utilization stays near 51%.

Placement
---------

The plane's placement on the final netlist stops in global placement,
because the scheduler's region is full:

::

   In region scheduler: the cells, with padding, take 1053.68 um^2, and the
   rows have 1029.35 um^2 beside taps, fixed cells and blockages
   [ERROR GPL-0301] Utilization 102.364 % exceeds 100% in region scheduler.

The region holds the scheduler, the credit counters and the logic that
drives them. The base revision's own fill of it was not read. Two trials
were made on the floorplan script of a scratch copy, and none is kept:

=====================================================  ===========  ============
Floorplan                                              Region rows  Fill
=====================================================  ===========  ============
Base, 30 um along each arm                             1,029 um2    102.4%
50 um along each arm                                   1,070 um2    98.5%
30 um along the vertical arm, 73 um along the          1,029 um2    102.4%
horizontal arm
=====================================================  ===========  ============

The arms' rows are cut from the first to the last hop pin of each kind,
from 17 um of the centre on the horizontal arm and from 32 um on the
vertical arm, so a longer reach finds no rows. At 50 um the placer packed
the region at a density of 0.99, and the timing of that placement, -927 ps
at worst, says nothing about the design. On the horizontal arm the rows
between the two column-hop channels, about 39 to 71 um from the vertical
arm, carry no hop. A trial that cut the rows only across each channel
stopped in the floorplan's macro placement, which expects exactly two
column channels.

Spare grants after the specification review (runs 123 to 129)
--------------------------------------------------------------

An independent review of the final revision's specification showed two
faults of the spare grants (R19 and R20 of ``doc/design_review.rst``). A
spare grant in round 1 or 2 could take an output that the named group's
priority queue would have been granted later in the same cell time, and a
queue without priority could starve on an output that idled in three of
four cell times, because its group's round 0 grants used the only links
that carried its diagonal in rounds 1 to 3. The RTL patch now makes a spare
pick in rounds 1 to 3 only when the named group has no free link left for
the output in a later round, and lets round 0 grant a spare pick when the
named group makes a named pick on all four links. The ``THRESH`` read
register lost its reset (R21).

The scheduler unit test gained a directed case for each of R19 and R20 and
a check of every spare grant against the named group's links. On the
patched RTL it passes with seeds 1 to 3 (runs 123 and 129). Run on the
earlier rules in a scratch copy (run 124), where RTL and model still agree
in every cycle, it fails as follows:

::

   FAIL R19 case: output 7 went 749 times to group 1 without priority and 750 times to group 0's priority queue in 1500 cell times
   FAIL R20 case: queue (1, 5) waited up to 1497 cell times (16 allowed), and group 3 was granted output 5 374 times
   ERROR: tests/sched/xbs_scheduler_tb.sv:857: 1914 spare grants took an output that its named group could still reach

Both levels were synthesized again as above, with the earlier patch in a
second copy in the same runs, which reproduced the figures of this record
exactly. The worst round path still starts at a credit counter and ends at
the grant register:

::

   Endpoint u_sched.sc_grant[56]$_SDFF_PP0_/D, slack -16.3658
   Startpoint u_credit.count[12][1]$_SDFF_PP0_/CLK, rising edge of clk
   1064.3757   arrival at u_sched.sc_grant[56]$_SDFF_PP0_/D

==========================================  ============  ============
Figure                                      Before R19    After R19
                                            and R20       to R21
==========================================  ============  ============
Plane cells, partitions without timing      16,675        17,109
Plane area (um2)                            2,828.5       2,864.6
Round path worst slack (ps)                 -28.5         -16.4
Plane estimate (ps)                         +5            +4
Round path worst slack with views (ps)      -123.1        -102.0
Plane estimate with views (ps)              +22           +4
Scheduler alone, cells                      7,256         7,561
Scheduler alone, area (um2)                 882.9         910.6
Scheduler alone, worst slack (ps)           -14.2         -25.2
Unit test checks, none failed               228,074       252,083
==========================================  ============  ============

The scheduler grows by 305 cells and 27.6 um2 (3.1%), and the flop count
stays at 942. A trial in a scratch copy with the round 0 spare grants
switched off gave 7,408 cells in 900.8 um2, so the reach test of R19 and the
round 0 spare grants of R20 take about 150 cells each. Writing the reach
terms once per link instead of once per output gave the same netlist size,
because synthesis already shares them. With the partitions' views the plane's worst path, -108.8
ps, now lies in the counters' initialization, off the round loop. The same
RTL with the ``THRESH`` read register still reset gave +0.2 ps and -88.2 ps
on the round path, so 11 flops off the loop moved it by 16 ps, and these
slacks keep their spread of 20 to 50 ps between versions. One round still
runs in one cycle and the grant register still loads after round 3, so the
9-cycle latency is unchanged.

The plane bench ran on the patched RTL with the thresholds at reset (run
128). It needs the final revision's ``ID`` and the ``THRESH`` addresses
taken off its unmapped list, which were changed by hand in a scratch copy
of the bench. All 12 runs pass, with 16.000 cells per cell time on
permutations and 15.541 under uniform traffic. The same 12 runs also pass
in Verilator with timing, where the uniform figure is 15.535, and the
four-state reset check passes 6,363 checks. With thresholds of 0 every backlogged queue has
priority, so these runs exercise neither the reach test nor the spare
grants.

Not run: the bench with thresholds programmed, the directed bench runs of
R19 and R20, a ``THRESH`` access during a core reset (R21), placement of
the new netlist and equivalence. The region of the scheduler in the base
floorplan was already full before these 27.6 um2.

Spare grants after the second review (runs 133 to 139)
------------------------------------------------------

A second review of the specification found that a spare grant without
priority could still take an output from a group's priority queue, when
that group was not the named one (R22 of ``doc/design_review.rst``). The
round 0 gate and the reach test of rounds 1 and 2 looked only at the named
group. In its case the named group spends all four links in round 0, group
2's pick of output 2 without priority is granted there, and group 1, whose
link in round 1 would have taken the output with priority, loses it in one
cell time of three. The RTL patch now gives a spare candidate without
priority no level while a group other than the named one holds a priority
queue for the output and still has a free link for it in a later round. In
round 0 every link is free, so there any such group bars it. The term is
formed from ``P2``, the snapshot's priority bits and the link-free register
beside the existing reach test.

The scheduler unit test gained the R22 case, a check of every spare grant
without priority against the other groups' priority queues, the R23 case of
the stated loss and a threshold of 3 in one group. It passes with seeds 1 to
3 (runs 133 and 135). On the rules of 90768eb in a scratch copy (run 134),
where RTL and model agree in every cycle, it fails:

::

   FAIL R22 case: output 2 went 499 times to group 2 without priority and 999 times to the priority queues of groups 0 and 1 in 1500 cell times
   ERROR: tests/sched/xbs_scheduler_tb.sv:948: 574 spare grants without priority took an output that another group could still take with priority

Both versions were synthesized again in one run as before. The earlier patch
reproduced the figures of runs 125 to 127 exactly. With the partitions as
black boxes the worst path of the new RTL still lies on the round loop, but
it now starts at the credit rotation register and ends at a credit counter:

::

   Endpoint u_credit.count[8][3]$_SDFF_PP1_/D, slack 15.5265
   Startpoint u_sched.rotation_credit[0]$_SDFF_PP1_/CLK, rising edge of clk
   1032.4872   arrival at u_credit.count[8][3]$_SDFF_PP1_/D (DFFHQNx1_ASAP7_75t_R)

==========================================  ============  ============
Figure                                      Rules of      With R22
                                            90768eb
==========================================  ============  ============
Plane cells, partitions without timing      17,109        16,982
Plane area (um2)                            2,864.6       2,861.9
Round path worst slack (ps)                 -16.4         +15.5
Plane estimate (ps)                         +4            +17
Round path worst slack with views (ps)      -102.0        -102.1
Plane estimate with views (ps)              +4            +5
Scheduler alone, cells                      7,561         7,481
Scheduler alone, area (um2)                 910.6         905.5
Scheduler alone, worst slack (ps)           -25.2         -7.4
Unit test checks, none failed               276,092       276,092 [#]_
==========================================  ============  ============

.. [#] On the rules of 90768eb the same checks agree but the test fails
   its R22 case and 574 spare checks (run 134).

The new term adds no flop, and the scheduler came out 80 cells smaller.
The slack with black boxes moved by 32 ps, within the spread of 20 to 50 ps
seen before between versions of the RTL, and with the views the round path
stays at -102 ps. So synthesis shows no cost of the term, and the scheduler
still does not fit its region of the base floorplan.

The plane bench ran on the patched RTL with the thresholds at reset and the
same hand changes to a scratch copy of the bench as in run 128 (run 139).
All 12 runs pass, with 16.000 cells per cell time on permutations and
15.541 under uniform traffic. They also pass in Verilator with timing
(uniform 15.535), and the four-state reset check passes 6,363 checks, as
in run 128. With thresholds of 0 these runs exercise neither the reach
tests nor the spare grants. The RTL already served ``THRESH`` and
``COUNT_LO`` requests only once the initialization was done (R24), so no
RTL changed for it, and no bench run makes an access across a short core
reset.

Not run: the bench with thresholds programmed, the directed bench runs of R19, R20 and R22,
placement of the new netlist and equivalence.

The bench with thresholds programmed gives 15.500 cells per cell time on
the R15 pattern in its ``one_group`` run, against the 16.0 that it expects
(run 180, the same figures as run 160):

.. code-block:: text

   FIGURE spare_cells_per_ct 15.500
   one_group: group 0 with priority and groups 1 to 3 without delivered 500 469 500 468 cells
   BENCH FAIL one_group: R15 pattern delivered 15.500 cells per cell time, expected 16.0

A trace of the grant word in a scratch copy of the bench shows that the
RTL follows the specification and that the R22 term plays no part. Every
output pointer names group 0, the only group with priority queues, so no
other priority group can bar a spare grant. The bench starts the pattern
after group 0 alone has filled the receivers, which leaves group 0's link
pointers at 1, 1, 1 and 0. From there the grants repeat every four cell
times as 15, 16, 16 and 15. In the short cell times one group keeps three
free links for round 3, one of which carries a diagonal whose outputs are
all granted, and one output (15, then 12) idles with credit. The turn of
``P3`` chooses the spare winner without regard to the links that a group
has left. The specification's 16 for R15 holds only when group 0's link
pointers stand equal, as from a reset.

The scheduler unit test now has this start as a directed case (run 181).
Group 0 alone requests the outputs off diagonal 3 until its first round 0
grant, and then the R15 pattern follows. The RTL matches the reference
model in every cycle, and the model gives 15.48 grants per cell time, with
746 of 1,492 cell times short of 16. The case fails, and it stays in the
unit test as a listed miss. The R15 case from a reset still gives 16 in
every cell time after the first 8.

.. list-table:: R15 pattern
   :header-rows: 1

   * - Start
     - Unit test, reference model
     - Plane bench
   * - all pointers from a reset
     - 16 in every cell time after the first 8
     - not run
   * - group 0's link pointers 1, 1, 1, 0
     - 15.48
     - 15.500

Either the statement of R15 in the specification or the spare selection
must change, and a change of rule needs an independent review first. The
specification, the RTL and the bench are unchanged, and the bench's
``one_group`` run stays on ``signoff/pending``. Whether the rules before
R22 gave 16.0 on this bench because of another pointer state after the
preamble was not checked.

What was not checked
--------------------

No placed timing of the final revision exists, so its round path has no
figure beyond synthesis. Equivalence was not run on these netlists. The
trial RTL versions and the floorplan trials are in scratch copies and are
not committed.
