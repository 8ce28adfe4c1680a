Final scheduler in parts
========================

The final revision's scheduler placed in its region of run 140, but 656
nets had to cross the horizontal arm 5.75 um west of the vertical arm
(base 266), against 704 horizontal tracks, and detailed routing diverged
(run 142). Runs 150 to 158 change the scheduler's RTL structure so that its
parts sit next to the state they read, give the parts regions of their own,
and take the final plane through routing. The scheduling rules are
unchanged. Every layout ran with ``make REVISION=final NAME=xbs_plane
THREADS=4`` on the final partition's views of its clock tree stage (run
130), and ``make report`` gave the trial global route and the timing by
path kind. The crossing counts come from the placed DEF, counting the
nets with pins on both sides of a cut and none in the north or south
strip, as in run 140.

What crossed
------------

On run 140's placed DEF the registers west of the cut at x = 116 um were
those of group 1's links (``link_pointer``, ``grant_output`` and
``sc_grant`` of group 1) together with those of the outputs of block 1
(``output_pointer``, ``spare_pointer`` and the pending and priority bits
of outputs 4 to 7 of every group) and the credit counters of outputs 0 to
7. East of the vertical arm the placer made the same mix of group 3 and
block 2. The scheduler is a crossbar between 16 links and 16 outputs, so a
cut through a group's links and a block's outputs at once takes both
directions of it: every pick of group 1 for an output elsewhere, every
pick of another group for an output of block 1, and the pointer, level
and grant bits that go back. Most of the 656 nets run between the round
loop's cones and have no register of their own at the cut. The step from
the link's choice to the output's selector also carried four bits for
each queue (the pick and its three levels), where one is enough.

Changes
-------

The scheduler now has four output blocks (``xbs_output_block``) and four
link groups (``xbs_link_group``), described in the specification under
"Parts of the scheduler". A block holds everything that its 16 queues and
4 outputs need: backlog, priority, pending and granted registers, ``P2``
and ``P3``, the reach tests, the spare masks, step 2 and the pointer
updates. It sends each link one level per queue (``named``,
``eligible_priority``, ``eligible_plain``) and one grant bit per queue,
and takes one pick bit per queue. The snapshot keeps backlog and priority
(2 x 64) instead of the three request bits and the last grant (4 x 64),
and a 64-bit granted register in the blocks gives the next snapshot its
last grants without wires from the grant word. Both parts keep their own
hierarchy through synthesis, so that ``floorplan_final.tcl`` can find them
by name: blocks 0 and 1 go to the west arm and blocks 2 and 3 to the east
arm, from 6 um to 45 um of the vertical arm, each with its outputs' credit
counters, while the link groups, the grant word and the selects stay in
the centre. The cells that hang free off the scheduler (the inverters
before the grant and select pins and the capture registers of the grant
events) join the part that drives them, because the placer had put them
in the arms' rows beyond the scheduler.

Runs
----

Run 150 kept run 140's floorplan and changed only the RTL to one pick bit
per queue and the two-register snapshot. The placer still mixed a group's
links with a block's outputs in each arm (group 1 with block 0, group 3
with block 2), and the count rose to 716. Run 151 added the blocks and
their regions, run 152 put the link groups of groups 0 and 2 in the north
part of the vertical arm and those of groups 1 and 3 in the south, run 153
added the free cells to the scheduler's parts, and run 154 took the link
groups back to the centre in a working copy of the script. Run 155 is the
committed script, taken through the clock tree and routing. Its placement
differs from run 154's only in the order in which cells join the regions.

=================================  =======  ======  ======  ======  ======  ======
Figure, placed plane               140      150     151     153     154     155
=================================  =======  ======  ======  ======  ======  ======
Nets across x = 116 um (west)      656      716     494     416     424     440
Nets across x = 139.37 um (east)   611      682     493     437     455     472
Nets across y = 204.66 um (north)  668                      763     568     594
Nets across y = 181.29 um (south)  755                      681     649     648
Round path slack, placed (ps)      +137.3           +82.6   +97.9   +83.2   +10.8
Worst slack, placed (ps)           +86.0            +61.5   +81.6   +72.8   -9.3
Global route overflow, total       19,151           24,849  21,697  8,000   17,362
in the horizontal arms             8,613            4,549   3,029   1,592   2,019
in the vertical arm and centre     7,971            7,705   9,383   4,814   5,415
in the north and south strips      123              11,385  8,310   1,066   9,448
elsewhere                          2,444            1,210   975     528     480
=================================  =======  ======  ======  ======  ======  ======

The base plane has 266 nets across the west cut, 564 and 530 across the
two cuts of the vertical arm, and a trial global route of 1,772. Run
152's placement, not reported here, gave 510, 521, 708 and 698 nets. The
global route figures are those of the trial report after placement. The
horizontal arms are the gcells within 15 um of the arm's axis outside the
vertical arm, the vertical arm and centre those of the vertical arm between
the strips, and each row counts horizontal and vertical overflow together.

The blocks take a third off the nets across the horizontal arms' roots
and four fifths off the overflow in those arms. With the link groups in
the north and south (runs 152 and 153) the vertical arm, which also
carries the pass-through bus and its repeaters, crowded instead, so they
stay in the centre. The round path now runs from a
block's priority register through a link group and back into another
link group's grant register, and meets the clock after placement repair::

   Startpoint: u_sched.g_block[3].u_block/priority_queue[5]$_SDFF_PP0_
   Endpoint: u_sched.g_link_group[0].u_links/sc_grant[2]$_SDFF_PP0_
                                 83.2   slack (MET)

Run 155 placed the same netlist with the cells joining the regions in
another order, and its round path came out at +10.8 ps, from a link group's
link-free register into its own grant register. The slack of the loop
thus moves by 70 ps between placements that differ in order alone, as the
synthesis figures of the specification moved between versions of the RTL.

Synthesis puts 16,092 cells in the top with 3,459 registers, against
15,941 and 3,523 for the RTL of run 140, and its estimate meets the clock
with 5 ps to spare (4 ps for run 140's RTL). The blocks and link groups
are built apart, so synthesis does not optimize across their ports.

Routing
-------

Run 155's clock tree and global route repair left a port path at the worst
(``u_group0/ig_valid[0]``, -41.4 ps after the global route's repair). The
round path reads +58.1 ps on the global routed database by the placement
estimate of the path-kind report. The route stage's own global route
overflowed by 18,081 tracks (horizontal arms 1,775, vertical arm and
centre 6,121, strips 10,024). Detailed routing went as follows::

   [INFO DRT-0199]   Number of violations = 19799.
   [INFO DRT-0199]   Number of violations = 28958.
   ...
   [INFO DRT-0199]   Number of violations = 6148.
   [INFO DRT-0199]   Number of violations = 15460.
   ...
   [INFO DRT-0199]   Number of violations = 10060.

Run 142 stopped at 162,807 violations in its third pass. The router now
comes down to 6,148 in its seventh pass, and it stopped by itself after
two starts in a row left more than 10,000, so the plane is not routed.
Run 142's places come from the report that its router wrote during the
run, as run 140's record gives them, and run 155's from the final report.

=====================================  ================  ===============
Place of the violations                Run 142 (during)  Run 155 (final)
=====================================  ================  ===============
Horizontal arms                        5,929             191
Vertical arm and centre                9,145             5,235
North strip                                              4,612
Elsewhere                              2,750             22
Total                                  17,824            10,060
=====================================  ================  ===============

The horizontal arms now route. What is left lies in the centre and the
south part of the vertical arm (2,442 and 1,978, on M3, M5 and M7 along
the arm), and in the north strip over the two counter memories (x 90 to
110 um and 140 to 170 um, mostly shorts on M6). Of the 200 nets with the
most violations there, 154 are pass-through nets or chains of repair
buffers running across the strip, and 30 reach the counters' registers.
The strips' overflow is not the scheduler's. It rose from 123 in run 140
to between 8,310 and 11,385 in runs 151, 153 and 155, but was 1,066 in run
154, whose placement differs from run 155's only in order, so it moves
with the placement of the rest of the plane and needs a fix of its own.

Checks
------

The scheduler unit test passes 276,092 checks with each of seeds 1, 2 and
3 on the new RTL (run 156), with the same figures as run 135, since the
schedule is unchanged. The plane bench, with the final ``ID`` and the
``THRESH`` addresses taken off its unmapped list by hand in a scratch copy
as in run 139, passes its 12 runs in the simulator with 16.000 cells per
cell time on permutations and 15.541 under uniform traffic, and the
four-state reset check passes 6,363 checks (run 157). The same 12 runs
pass in Verilator under ``signoff run --only bench`` on a copy of the
configuration whose design description names the scratch bench, with
15.535 cells per cell time under uniform traffic
(``build/signoff/158-bench``), and ``--only design`` passes on the
committed configuration (``build/signoff/158-design``). ``signoff run``
with ``--only frozen`` on a copy of ``signoff/xbs_plane_final.toml`` that
reads run 155's placed DEF passed in ``build/signoff/155-frozen`` (run
158). With the final source remade after the last changes to the RTL and
the floorplan script, which touched a comment and an unused wire,
synthesis and placement wrote run 155's netlist and placed DEF byte for
byte. The equivalence check of ``make equivalence`` ends inconclusive on
the plane, because its job names one clock and the plane has two. A
scratch copy of the job with both clocks and the rule on clock and reset
controls turned off proved run 155's placed netlist equal to the RTL with
``scan_en`` held at 0 and the partitions and memories compared at their
pins. Glitches on clocks and resets went unchecked there.

What was not done
-----------------

The plane is not routed, so ``signoff run signoff/xbs_plane_final.toml
--only slack,routing,electrical`` was not run. It also needs the final
partition's views at the final stage, and this build has them only from
the partition's clock tree stage. The bench with thresholds programmed
and the netlist simulations were not run on the new RTL. No proof ties the new RTL's registers to the old ones. Its
schedule rests on the unit test, which compares every cycle with the
reference model. The north strip was not looked at beyond locating its
violations, and no attempt was made to route the vertical arm's remainder.
