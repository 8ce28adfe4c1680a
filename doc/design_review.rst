======================
Riez-XBS design review
======================

The plan was reviewed before design work began, against the requirements,
by working concrete cases through it: areas and pin counts against the
floorplan, timing budgets across the boundaries, the clock and power plans
and the design's own hazards. Each finding below comes with the case that
breaks the plan as first written. The plan was fixed for every finding that
was taken, and no target was eased.

The cover column names the run or check that shows each fix. The bench
runs, the scheduler unit test and the Murphi models have run. The partition
is routed and has had two whole sign-off runs (runs 028 and 030); the plane
has been routed but its detailed routing has not closed. A cover that needs
more is marked "to run" or "open".

Findings R15 to R18 come from a later review of the revised scheduling
algorithm (commit 07dd46d), made independently of the change against the
requirements and the plan. Its figures come from a cell-time model written
from the specification, which reproduces the worked example exactly and
gives about 2% more uniform throughput than the bench. The base revision
keeps the revised algorithm. R17 is not fixed, and the specification states
its loss. R15, R16 and R18 concern the priority path, so their fixes and
covers belong to the final revision's patch.

Findings R19 to R21 come from an independent review of the final
revision's specification (commit 94c7360), made against the requirements,
the plan and the specification. Its figures come from a cell-time model
written from the specification alone, which reproduces the worked example
and the R15, R16 and R17 cases. The figures given for the fixes come from
the reference model in the scheduler unit test, which the RTL matches in
every cycle. The same review found three points that the specification
left open, and the specification now settles them: the credit counter
counts a returned credit at every edge and a grant at T0, the level masks
are formed again in every round, and the yield applies to the group named
in round 3 whenever it became named. It also asked why spare grants are
limited to mixed outputs, which narrowed the fix of R15, and the reason
now stands under "Step 2 with spare grants" in ``doc/spec.rst``.

Findings R22 to R24 come from a second independent review of the final
revision's specification (commit 90768eb), made against the requirements,
the plan and the specification. Its figures come from a cell-time model
written from the specification alone, which reproduces the R15, R16, R17,
R19 and R20 cases within one grant. The figures given for the fixes come
from the reference model in the scheduler unit test. The same review found four
points that the specification left open, and the specification now settles
them: round 0 takes the levels in the order 1, 3, 2, 4 without merging the
named ones, rounds 1 to 3 take them in the order 1, 2, 3, 4, the clk side
serves no APB request during a core reset or the initialization, and the
registers of the round loop (the frame, the pending, link-free and
output-done registers) are defined under "Round loop".

Findings R25 to R27 come from a third independent review, of the move of
the link pointer on a spare grant of round 0 (R15's update, commit
f93d032), made against the requirements, the plan and the scheduling
chapters of the specification. Its figures come from a cell-time model
written from the specification alone, which reproduces the worked example
and the R15 to R23 cases within one grant. The fix of R25 is the one that
the review proposed and tested in its model. The figures given for it come
from the reference model, in the scheduler unit test and in the
spare-grant study (``make test-spare-starts``). The fourth review below
took up the fixed rule. The same review found two statements that
two engineers could build differently, and the specification now settles
them: a named candidate is a candidate at level 1 or 3, and a link pointer
moves to one past the granted block, not one past its old value.

Findings R28 to R32 come from a fourth independent review, of the move of
the link pointer and the round 0 test of R25, made against the
requirements, the plan and the specification alone. Its figures come from
a cell-time model written from the specification, which reproduces the
worked example exactly and the R15 to R25 cases and the throughput table
within the spread between seeds. It found one loss of service (R28), three
statements open to two readings (R29 to R31) and a timing risk (R32), and
no fault in R16 to R23, permutations or uniform traffic, where its lowest
figure was 13.64 cells per cell time for thresholds of 4 and 6 in two
groups. The figures given for R28 come from the reference model, in the
scheduler unit test and in the spare-grant study.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Two cells on one link in one round. Copy ``i`` projects block ``j``
       onto link ``(j + i) mod 4``. At phase 0, round 0, group 0 sees output
       4 (copy 0) and output 1 (copy 1) on link 1. If port 0 sends to output
       1 and port 1 to output 4, each output has a single candidate and
       grants it, and link 1 carries two cells. A request (``g``, ``o``)
       lands on link ``(o div 4 + o mod 4 - g - p - r) mod 4``, so this
       happens in almost every permutation.
     - serious
     - Each link of each group first picks one of its four candidates, and
       only then does each output choose among the groups, both within the
       cycle of the round.
     - Passed: the RTL assertions of at most one grant per link and per
       output in each cell time, in every bench run, and the bench runs
       ``permutation`` (16.0 cells per cell time) and ``one_group``. The
       scheduler unit test passes 36,021 checks against the reference
       model.
   * - R2
     - The grant-to-egress latency is 9 cycles, not 8. The partition
       registers the grant at T0+1, so link 0's read address is loaded at
       T0+2 and link 3's at T0+5. The link registers load at T0+6, the first
       egress register at T0+7 and the output register at T0+8, and the
       receiver samples beat 0 at T0+9. The spare cycle did not exist, and
       the fallback register in the spine would have made 10.
     - serious
     - The latency table counts edges and gives 9, the limit. The spine has
       no register and its hops close in one cycle by construction. A cycle
       could only be won by a head lookup straight from the scheduler's
       register (about 0.66 ns, estimate).
     - Passed: the RTL assertion of every cell's latency, in every bench
       run, and 9 cycles for a lone cell from each source on the routed
       netlists (``make latency``, run 047). The routed partition, relay
       included, meets its budgets at SS and FF (run 042, setup +32.3 ps),
       and flat timing across the routed plane and its partitions, the
       spine's hops included, gives +66.6 ps of setup at SS and +5.0 ps of
       hold at FF (run 240).
   * - R3
     - One cell store per link is overwritten. Under full permutation load,
       link 0's next cell is read at T0+5 and lands at T0+6, while beats 2
       and 3 of its current cell are still needed at T0+7 and T0+8, and
       link 1 loses beat 3. Link 3 had no store, so a read of the same pair
       at T0+5 changes the macro output before beats 1 to 3 are sent.
     - serious
     - Links 0 and 1 keep two cells, link 2 one cell and link 3 beats 1 to
       3, about 1,470 flops per partition (estimate), counted in the cell
       estimate.
     - Passed: the bench runs ``permutation`` and ``workload`` at full
       load, which check the data of every cell.
   * - R4
     - A core reset misframes ingress cells. Beats 0 and 1 of cell X are
       accepted when ``rst_n`` falls, and the upstream keeps X.2 on the
       port. After initialization the port takes X.2 as beat 0, reads
       ``ig_dest`` there and stores X.2, X.3, Y.0 and Y.1 as one cell, and
       every later cell is split the same way. Also, an ``ig_ready`` from a
       synchronously reset flop stays high until the next edge, so logic
       already in reset accepts a beat.
     - serious
     - ``ig_first`` is added to every ingress port, and after a reset a port
       drops beats until one carries it. ``ig_ready`` comes from a register
       that the synchronized reset clears one edge before the logic behind
       the port is reset (see R13).
     - Passed: the bench run ``core_reset``, with a reset in mid-cell on
       every port while the upstream keeps sending, and the bench runs
       ``first_cycle`` and ``framing``.
   * - R5
     - Credits after a core reset alone. Output 5's receiver holds 8 cells
       and its counter is 0. A core reset sets the counter to 8, and the
       receiver then returns 8 credits, so the counter wraps to 0 and blocks
       output 5 for good, or saturates at 16 and overruns the receiver.
       Cells in the 9-cycle pipeline are lost with their credits.
     - serious
     - The egress credit protocol belongs to the core reset domain. The
       counters return to ``EG_CREDITS``, ``eg_valid`` falls at the third
       edge that samples ``rst_n`` low, and every egress receiver must be
       reset by ``rst_n``, which
       ``doc/interface.rst`` states as an integration rule.
     - Passed: the bench run ``core_reset``, whose receiver model resets
       with ``rst_n`` and checks for overrun and for an exact credit count
       after the reset, the bench run ``hotspot``, which runs outputs out
       of credit, and the Murphi model of requests and credits (11,144
       states, no error). The model's variant with receivers that are not
       reset with the core fails with a credit beyond the receiver's
       space, which confirms the integration rule.
   * - R6
     - Threshold copies disagree after one reset (final revision). Software
       writes group 0's threshold as 100. A core reset alone clears the copy
       on ``clk`` to 0 while the APB register still reads 100, and every
       group 0 queue becomes a priority queue. An APB reset alone does the
       reverse.
     - serious, final revision
     - The thresholds are held only on ``clk`` and reached over APB through
       the handshake, like the counter totals. A core reset returns them to
       0, which APB then reads, and an APB reset leaves them.
     - Passed in the bench on the final revision (run 160): ``core_reset``
       and ``apb_reset`` program the thresholds, read them back, check
       the priority order of one output and access ``THRESH`` in the first
       cycle after each reset; every ``THRESH`` reads 0 after a core reset
       and keeps its value over an APB reset. The handshake that the thresholds use is built like
       the one that passes the base revision's runs ``apb_counters`` and
       ``apb_reset``. A ``THRESH`` write aborted by an APB reset takes
       effect whole or not at all, because its data registers on ``pclk``
       have no reset.
   * - R7
     - The scheduler does not fit the centre. The centre is 12 x 12 =
       144 um2, while the scheduler has about 470 flops (171 um2 of scan
       flops alone) and about 2,500 gates, about 700 um2 at 60% density
       (estimates), and the hop pins were grouped at the same arm ends.
     - serious
     - The scheduler takes the centre and the 30 um of each arm next to it.
       The ``sc_`` pins take the 30 um of the partition edges nearest the
       inner corner, and the hop pins start beyond them.
     - Passed for the base revision: the routed plane's sign-off times
       every path, the scheduler's rounds among them, with at least
       +41.2 ps of setup slack at SS (run 048), and its detailed
       routing ends with no violation at the centre (runs 044, 046, 047).
       The scheduler has 730 flops and about 3,300 gates in the centre and
       arms. Open for the final revision: its scheduler, 942 flops and
       7,269 cells at synthesis, overfills that region (1,054 um2 of cells
       in 1,029 um2 of rows, run 122). The final revision's floorplan
       restores the horizontal arm's rows under the inner column hops and
       takes 45 um of that arm, where the scheduler places at 67.1% with
       the round path at +137.3 ps at SS (run 140). It does not route,
       because 656 of its nets must cross the horizontal arm 5.75 um from
       the vertical arm, against 704 tracks in the arm (base 266), and the
       router diverged (runs 140 to 143). Split into output blocks placed
       in the horizontal arms and link groups in the centre, it puts 440
       nets across that place and the horizontal arms route, with the round
       path at +10.8 to +83.2 ps after placement, but detailed routing rests at
       10,060 violations in the centre, the vertical arm and the north
       strip (runs 150 to 158).
   * - R8
     - Buffer macro pins cannot share one channel. Each
       ``fakeram_256x128`` is 16.72 um by 84 um with all 267 signal pins on
       one long edge. A partition 175 to 210 um tall holds two per stack, so
       eight macros make four stacks, and one channel has only two sides.
     - serious
     - Two logic channels, one per bank group, each between an MY stack and
       an R0 stack.
     - Passed: the floorplan check (macro orientation and pin-edge
       sides) on the placed partition, and the routed partition of run 036,
       whose global route leaves 135 tracks of overflow after the stacks
       moved to the south edge, the column hops under the channels and the
       relayed links' row pins by the corner
       (``runs/017-partition-routing.rst``,
       ``runs/036-partition-layout.rst``). The 4 router faults at the seam
       between the two macros of a stack (runs 058, 167 and 200) are gone:
       the final stage's routed ECO lifts each upper macro by two M4
       pitches and routes the nets on its pins again, and lifts of three
       and four pitches route clean as well (runs 216, 217, 219 and 237,
       ``runs/213-partition-seam.rst``). The partition's sign-off passes
       on that layout (run 240). Made in the floorplan or before
       the clock tree, the lift moved the placement or the route, which then
       crowded (runs 055, 077 to 079, 213 to 215).
   * - R9
     - The utilization measure does not reach 55%. Counting macros, 51% of a
       30,450 um2 core is 15,530 um2, of which 12,360 um2 is macros, and 8%
       more logic gives 51.8%, not 55%. The step from 51% to 55% holds only
       for standard-cell utilization, under which that outline was 64% too
       large.
     - serious
     - Utilization counts standard cells and taps over the core less the
       macros. The partition is 111.672 um by 174.96 um, fixed from the
       first synthesis at 51%, and the plane 255.366 um by 397.98 um.
     - Passed for the base revision: 51.4% from the synthesized netlist and
       59.9% in the routed layout, in the same outline (``make
       utilization`` on the layout of run 036). The outline is frozen as a
       goal of the specification's limits. Open for the final revision: its
       partition's netlist reads 51.3% in that outline, since its added
       logic lies in the top's scheduler (run 130).
   * - R10
     - A next-pointer fetch takes longer than a cell time. Four grants leave
       four new heads in bank group A, whose register file has one read
       port, so the fourth fetch lands at T0+6. That VOQ's next grant
       arrives at T0+5 and pops a stale second pointer.
     - minor
     - The prefetch of link ``l`` is issued at T0+2+l, and a pop that
       meets its own prefetch on the register file's read output takes the
       new head from there. A pop starts a prefetch only from a count of 3
       or more, and an append that leaves the head with exactly one successor
       loads the second pointer directly.
     - Passed: the Murphi model of the queue manager (598,445 states, no
       error), which reaches the pop that takes its head from the read
       output, and the bench runs ``bank_heads``, with four heads in one
       bank group granted in consecutive cell times, and ``buffer_full``.
   * - R11
     - Independent selector pointers starve a queue. With the link step of
       R1 and a separate round-robin pointer in each output's selector, the
       backlogged pattern (group, output) = {(0, 4), (1, 3), (1, 12),
       (2, 12), (3, 12), (3, 13)} leaves queue (1, 12) without a grant for
       200 cell times.
     - serious
     - Link pointers belong to the four fixed output sets (diagonals), not
       to the rotating links, and move only on round 0's grants, where every
       link and output is free. The first fix, a priority taken from the
       cell-time phase, is replaced (see R12).
     - Passed on the revised RTL (fd2cb5d): the ``fairness`` bench run on
       that pattern, longest wait 2 cell times (16 allowed), and the
       scheduler unit test, which compares every grant with the reference
       model (108,039 checks, 0 failed).
   * - R12
     - A priority taken from the cell-time phase starves groups when
       credits return periodically. All four groups keep long queues for
       output 5, whose receiver returns a credit every 16 cell times. Output
       5 is then unmasked at the same phase each time, the output step
       applies the same order, and one group takes every grant. At a period
       of 8 two groups are never served.
     - serious
     - Each output's pointer names the one group to which the output can
       be granted (``doc/spec.rst``, "Scheduling algorithm"). After a grant
       it passes to the next group with a backlogged queue, and otherwise
       it skips only groups without one, so the output waits rather than
       pass a waiting group. A backlogged queue then sees at most three
       grants of its output to other groups, for any traffic and credit,
       and is granted within four cell times with credit once the pointer
       names its group. The first fix, a reserve per group and output set,
       left the output free to go to any group that picked it. With other
       traffic and a period of 2 a group then waited through up to 5
       grants of output 5 to others, and the reserves are removed.
     - Passed on the revised RTL (fd2cb5d): in the ``fairness`` bench run
       every group waits through at most 3 grants of output 5 to others
       at every credit period, alone and with other traffic. The scheduler
       unit test passes 108,039 checks and judges 642,701 grants to other
       groups and 388,918 cell times with pointer and credit, with no miss
       of the service rules. The case is no longer a listed miss.
   * - R13
     - ``ig_ready`` falls asynchronously into running senders. An ingress
       sender keeps running through a core reset. ``rst_n`` falls between
       clock edges, ``ig_ready`` follows it through a gate and changes
       inside the sender's setup window, so its beat counter and its read
       pointer can disagree on whether a beat was taken, and the plane takes
       a misframed cell after the reset. No port budget covers a path from
       an asynchronous reset.
     - serious
     - Both reset synchronizers assert as well as release on their clock.
       ``ig_ready`` and ``eg_valid`` come straight from registers that the
       synchronized reset clears, and the partition's other logic is reset
       one edge later, so a beat taken at the last edge with ``ig_ready``
       high meets logic that is not yet in reset.
     - Passed: the ``core_reset`` run asserts ``rst_n`` at 0.05, 0.37, 0.63
       and 0.93 of a period after an edge with every port in mid-cell, and a
       checker in every run fails on any change of ``ig_ready`` or
       ``eg_valid`` between edges. On the earlier RTL it saw changes 0.056
       to 1.033 ns after an edge. The four-state reset check passes 6,363
       checks.
   * - R14
     - The partition's column hops enter the scheduler's part of the arm.
       To route the partition, the column hop pins moved under its two
       channels (run 022). Channel B lies 18 to 39 um from the inner corner,
       so 256 of the hops cross the horizontal arm 19 to 37 um from the
       centre, inside the 30 um that the plan keeps for the ``sc_`` pins and
       the scheduler. The plane's detailed routing then ends with about
       1,200 faults at the centre of the cross.
     - serious
     - No change of the plan: with the relayed links' row pins by the
       partition's corner and the partition grid of run 030, the plane's
       detailed routing ends with no violation, the centre included (runs
       044, 046, 047). The hops of channel B still cross the scheduler's
       part of the arm.
     - Passed: routing and LVS of the plane's sign-off (run 048). The
       floorplan check lists the 152 pins that lie within 30 um of the
       corner (bits 0 to 75 of ``lk_col_in`` and ``lk_col_out``, 19.1 to
       29.9 um) as a miss of its corner rule alone
       (``tests/floorplan_listed``, run 247), and fails on any other rule
       that they break.
   * - R15
     - Programmed thresholds cut the throughput (final revision). Group 0
       keeps queues at or above its threshold for all 16 outputs, groups 1
       to 3 keep queues below theirs for every output, and every output
       has credit. At the end of each round every output pointer moves to
       the first group with a priority queue, which is group 0. In round 0
       group 0's four links take four outputs. In rounds 1 to 3 group 0
       has no free link, and the other groups have no eligible candidate
       because every pointer names group 0. The plane carries 4 cells per
       cell time, against 16 for the earlier algorithm. Under uniform
       traffic, a threshold of 8 in group 0 gives 9.36 (earlier 15.46),
       32 in groups 0 and 1 gives 7.95 (15.50), and 62 in all four gives
       14.1 to 14.5 (15.3 to 15.5). A bench that leaves the thresholds at
       their reset value of 0 cannot see this, because every backlogged
       queue is then a priority queue.
     - serious, final revision
     - Spare grants in rounds 1 to 3. An output that its named group has
       not taken can go to another group's pick, priority picks first, in
       the turn of a spare pointer per output. A spare grant is made only
       while the output has at least 2 credits, so that the named group
       keeps one, and moves neither link nor output pointers. The model
       gives 16.0 on the failing case and 14.0 to 15.5 on every threshold
       case, and the named group's bounds (3 grants to others, 4 cell
       times) held over 30 random runs. A selection per output returns to
       rounds 1 to 3, so the round path is back to its earlier length and
       must be timed, and rule 1 of the service rules becomes a bound on
       time. The final revision makes spare grants only on mixed outputs,
       those with backlogged queues at both levels, so that an output whose
       queues stand at one level keeps the base rules and the count bound
       of rule 1. The levels of step 1 and the spare selection are fixed in
       ``doc/spec.rst``, "Final revision".
     - Scheduler unit test, which compares the RTL with the reference
       model in every cycle: in the model the R15 case gives 16 grants in
       every cell time after the first 8, and saturated uniform traffic
       gives 14.39 to 15.38 with the thresholds of the finding over three
       seeds (runs 123 and 129). Random
       priority bits. In the bench on the final revision (run 160) the
       ``workload`` run gives 14.492, 15.105 and 14.480 cells per cell
       time with those thresholds, against at least 13.6. The directed
       ``one_group`` run gave 15.500 against 16 (runs 160 and 180), which
       the update of R15 below takes up.
   * - R15, update
     - The spare grants of R15 give 15.5 cells per cell time from the link
       pointers that the plane bench's preamble leaves (final revision).
       Take the R15 pattern with group 0's link pointers at 1, 1, 1 and 0
       and those of groups 1 to 3 at 0. A spare grant moved no link
       pointer, so all links of groups 1 to 3 that carry one diagonal
       picked the same block, and a diagonal got at most one spare grant
       a round. In every fourth cell time three diagonals lose their round
       0 spare grant to group 0's named pick. Each of them then needs a
       grant in every one of rounds 1 to 3, and in round ``r`` the
       ``r``-th of them after the fourth diagonal is carried only by the
       three links that carried the fourth diagonal in round 0, one of
       which round 0 has already granted. At most 15 outputs
       are then granted, whatever step 2 chooses. The bench gives 15.500
       (runs 160 and 180) and the reference model 15.48 (run 181). From
       4,000 random starts of every pointer the model leaves a short cell
       time in 3,901 starts, with 13 grants at worst and 15.26 on average
       (run 196).
     - minor, final revision
     - A spare grant of round 0 moves the link pointer of its link, as a
       named grant does. A link that wins starts one past the granted block
       in the next cell time and one that loses stays, so the four groups'
       pointers on a diagonal come apart and then every pick of round 0 is
       granted. A spare pick of round 0 is made only on a link without a
       named candidate, so the move never passes a priority queue that its
       output pointer names, and the service rules keep their argument for
       priority queues. Choosing
       the spare pick of the group with the most free links, with ``P3``
       for ties, was tried first and still gave 15.5 from the bench's
       start and a short cell time in 3,914 of the 4,000 starts (run 196).
       The pointer's select now waits for step 2, like the link-free
       register. Synthesis puts the worst link pointer path at -101.8 ps
       against +212.9 ps, and the worst round path at -105.5 ps against
       -91.9 ps, with 233 cells more (run 198). The third independent
       review found R25 and R26 in this rule.
     - Passed in the reference model alone (``make test-spare-starts``):
       16 grants in every cell time after the first 32 from the bench's
       pointers in each phase and from 4,000 random starts, permutations
       16, saturated uniform traffic with thresholds 13.78 to 15.35 against
       at least 13.6 (run 197). The same study fails on the earlier rule
       (run 196). Scheduler unit test, seeds 1 to 3: the RTL matches the
       model in 282,100 checks each, both R15 cases give 16 grants, all
       in round 0, after the first 8 cell times, and the R16, R17, R19,
       R20, R22 and R23 cases give the figures of the earlier rule (run
       197). The check of round 0 fails on the earlier rule. Bench on the
       final revision: ``one_group`` gives 16.000 and all 16 runs pass
       (run 199). Open: the round path after placement.
   * - R16
     - Queues without priority starve on an output that has no priority
       request (final revision). At phase 0, group 0 keeps priority queues
       for outputs 0, 7 and 10 (diagonal 0) and 3 (diagonal 3), each fed at
       line rate, and one cell without priority for output 13 (diagonal 0,
       block 3). Groups 1 and 2 keep queues without priority for output
       13. No group has a priority queue for it, so its pointer stays on
       group 0. Group 0 carries diagonal 0 on link 0 in round 0, which
       picks output 0, on link 3 in round 1, which is busy with output 3,
       and then picks 7 and 10 in rounds 2 and 3. Output 13 is never
       picked, and groups 1 and 2 are never granted it. The model gives
       output 13 no grant in 1,000 cell times from any start, where the
       base revision serves all three queues 333 times each.
     - serious, final revision
     - Pointer yield at the end of round 3. When the output had credit and
       was not granted, the named group's queue for it has no priority,
       and that group's round 0 link for the output's diagonal took a
       priority cell, the pointer moves as if the output had been
       granted. This adds one term to the select of the pointer's
       multiplexer and no depth to the round loop. The model then grants
       output 13 500 times each to groups 1 and 2 with full credit and 143
       times each with a single credit. The spare grants of R15 alone give
       0 with a single credit. With both fixes every case passed (uniform
       14.7, 14.9 and 15.5).
     - Scheduler unit test: this pattern with output 13 on full and on
       single credit fails when group 1 or 2 waits more than 16 cell
       times. The reference model's longest waits are 2 and 10 cell
       times. Passed in the bench on the final revision (``fairness``,
       run 160): with full credit groups 1 and 2 wait at most 6 and 4
       cell times, with a single credit 12 and 12, against 16.
   * - R17
     - An output idles while another group requests it on a free link.
       Group 0 is backlogged for all 16 outputs and group 1 for outputs 0
       to 3, with credit everywhere. Group 0's link pointers move in step
       and serve outputs 0 to 3, 4 to 7, 8 to 11 and 12 to 15 in turn.
       After group 1 is granted outputs 0 to 3 their pointers pass to
       group 0, and for the next two cell times these outputs idle with
       credit while group 1's four links are free, because group 0 serves
       outputs 8 to 15. The plane carries 5.0 cells per cell time against
       7.0 for the earlier algorithm, and 6.74 against 12.25 at worst over
       300 random standing patterns. The loss lasts only while a standing
       backlog drains, and arrival-driven traffic showed none.
     - minor
     - None in the base revision, because no target is missed. The
       specification states the loss with these figures under
       "Properties". In the final revision spare grants apply only to
       mixed outputs, so the loss stays when both groups' queues stand at
       one level (4.99 in the reference model under the unit test). With
       priority on one group's queues alone it gives 6.99 or 7.99.
     - Not fixed; the specification states the loss. No bench run
       measures the throughput while such a backlog drains.
   * - R18
     - One grant without priority goes ahead of a priority request (final
       revision). The pointer of output 5 names group 0, whose queue for 5
       has no priority, and group 1's queue for 5 crosses its threshold in
       this snapshot. In round 0 group 0's link 2 (diagonal 2) picks output
       5 and is granted without priority. The pointer moves to group 1
       only at the end of round 0, so group 1 is served a cell time later.
       This happens at most once each time a priority request appears, and
       the bound of three grants holds, but priority requests are no
       longer served first.
     - minor, final revision
     - A candidate without priority is eligible only when no group's
       snapshot holds a backlogged priority queue for its output. This is
       an OR of four snapshot bits from registers, formed in parallel with
       the request, so it adds no level to the round loop.
     - Scheduler unit test: a case of this pattern, a check of every named grant
       against the snapshot, and an RTL assertion that no output is granted
       to its named group without priority while the snapshot holds a
       priority queue for it. The bench on the final revision adds a
       monitor at the ports in every run and the pattern's three cases in
       ``fairness`` (run 160, passed).
   * - R19
     - A spare grant takes an output from a priority queue that would have
       been granted it later in the same cell time (final revision). With
       reset pointers and ``p = 0``, group 0 keeps priority queues for
       outputs 0 and 7 (diagonal 0) and 3, and group 1 a queue without
       priority for output 7. In round 0 group 0's links 0 and 3 take
       outputs 0 and 3. In round 1 group 1's link 2 carries diagonal 0 and
       is granted output 7 at level 4. In round 2 group 0's link 2 carries
       diagonal 0 and would have taken output 7 at level 1, but the output
       is gone. The pattern repeats every other cell time, so the priority
       queue gets half of its output against a queue without priority. With
       one arriving cell per cell time on each of these flows, the review's
       model gives the priority queue 1,001 cells after 2,000 cell times,
       and its group's buffer fills within about 9 us.
     - serious, final revision
     - A spare candidate in round ``r`` of 1 to 3 is eligible only when
       every link of the named group that carries the output's diagonal in
       rounds ``r + 1`` to 3 is already granted at the start of round
       ``r``. The test reads ``P2``, the link-free register and the round
       counter, all registers, so it joins the level masks in parallel with
       the request.
     - Passed in the scheduler unit test: the directed case grants output 7
       to group 0 in 1,499 of 1,500 cell times and never to group 1, and a
       check of every spare grant against the named group's links judges
       28,833 spare grants with no miss (run 123). The same test on the
       earlier rules fails both, with 749 grants to group 1 and 1,914
       misses (run 124). Open, final revision: the pattern as a bench run.
   * - R20
     - A queue without priority starves on an output that idles in three of
       four cell times, while its own group leaves a link unused (final
       revision). Group 3 keeps priority queues on every diagonal, among
       them output 5, and group 1 priority queues for outputs 4, 10 and 6
       and a queue without priority for output 5. Group 3's round 0 link
       for diagonal 2 takes output 5 once in four cell times. Group 1's
       round 0 grants take the links that carry output 5's diagonal in
       rounds 1 to 3, and spare grants were allowed only there, so the
       queue (1, 5) is never offered at level 4. The review's model gives
       it 1 grant in 1,000 cell times while output 5 idles with credit in
       749.
     - serious, final revision
     - Spare picks in round 0. There a link takes its named candidates
       first and makes a spare pick only when it has none. Since the
       link-free register cannot tell in round 0 whether the named group
       will still have a link for the output, a spare pick of round 0 is
       granted only when the named group holds a priority queue for the
       output and makes a named pick on all four of its links, which are
       then all granted. Such a grant moves no link pointer and sets no
       ``F``. R25 later moved this test into the spare masks of round 0.
       The review proposed a round 0 spare for an output that idled
       in the previous cell time. That rule can still take an output from
       a named priority queue that would reach it in rounds 1 to 3, against
       R19. The review's cell-time model, run with each rule, served the
       queue in 250 and in 749 of 1,000 cell times. Stating the case as
       accepted was not taken, because "every round-robin and selector
       serves priority requests first" asks that priority requests go
       first, not that an output idle with credit while another group
       requests it on a free link. Round 0 still runs in one cycle. The
       test comes from step 1's masks and is ready before the picks, and
       synthesis puts the worst round path at -16.4 ps before repair,
       against -28.5 ps before the fix (run 125), which only a placed
       layout can confirm.
     - Passed in the scheduler unit test: the directed case grants output 5
       1,123 times to group 1, with a longest wait of 1 cell time, and 374
       times to group 3, whose share is unchanged (run 123). On the earlier
       rules group 1 is granted it once and waits 1,497 cell times, and the
       case fails (run 124). Open, final revision: the pattern as a bench
       run.
   * - R21
     - A ``THRESH`` write acknowledged just before a core reset ends
       without an error, while the interface asked for an error (final
       revision). The clk side writes ``THRESH[g]`` and raises its
       acknowledge at t = 0, ``rst_n`` falls 0.2 ns later, and the pclk
       edge at 2 ns samples the acknowledge and ``CORE_READY`` both high.
       From the pclk edges at 12 ns and 22 ns the APB side sees the
       acknowledge with a ready core and ends the write with
       ``apb_pslverr`` low, while ``THRESH`` already reads 0. No number of
       wait states closes this window. The read register of ``THRESH`` was
       also cleared by the core reset while the APB side could still be
       sampling it.
     - minor, final revision
     - ``doc/interface.rst`` now defines the outcome from the clk side. An
       access that the clk side served before the reset reached it can end
       with either response, one that it did not serve ends with an error,
       and ``THRESH`` reads 0 after the reset in every case. A testbench
       accepts either response and judges the register afterwards. The
       ``THRESH`` read register has no reset, like the counter totals, so a
       read served before the reset returns a whole value.
     - Partly passed: the bench runs ``core_reset``, ``apb_reset``,
       ``first_cycle`` and ``apb_counters`` and the four-state reset check
       (6,363 checks) pass on the patched RTL with thresholds at reset (run
       128). Open, final revision: a bench run that writes ``THRESH`` while
       ``rst_n`` is asserted at several phases and checks the rule above.

   * - R22
     - A spare grant without priority takes an output from another group's
       priority queue (final revision). Group 0 keeps priority queues for
       outputs 2, 8 and 15 and queues without priority for 0, 6 and 14,
       group 1 priority queues for outputs 2 and 8, and group 2 a queue
       without priority for output 2. When ``P2[2]`` names group 0, group 0
       makes a named pick on all four links in round 0 and none of output 2,
       so group 2's level 4 pick of output 2 is granted in round 0. Group
       1's link for output 2 in round 1 was free and would have taken it at
       level 2. The three queues share output 2 equally, so two priority
       queues that each receive 0.45 cells per cell time grow while the
       queue without priority is served. The same happens in rounds 1 and
       2, where the reach test looked only at the named group. Over 200
       random standing patterns the review's model counts 82 such grants in
       round 0, 76 in round 1 and 7 in round 2.
     - serious, final revision
     - A candidate stands at level 4 only when no group other than the
       named one that holds a priority queue for the output can still reach
       it in a later round. In round 0 every link is free, so there the
       test bars level 4 whenever another group holds a priority queue for
       the output. The test reads ``P2``, the snapshot's priority bits, the
       link-free register and the round counter, all registers, and joins
       the level 4 mask. The review's model found no such grant over the
       200 patterns with the fix, and R15, R20 and the uniform figures
       unchanged.
     - Passed in the scheduler unit test: the directed case grants output 2
       998 times to group 1, 500 times to group 0 and never to group 2 in
       1,500 cell times, and a check of every spare grant without priority
       against the other priority groups judges 29,807 grants with no miss
       (run 133). On the rules of 90768eb group 2 takes output 2 499 times
       and 574 spare grants miss, and the test fails (run 134). Synthesis
       puts the worst round path at +15.5 ps before repair, against -16.4
       ps for the rules of 90768eb in the same run (run 136). Open, final
       revision: the pattern as a bench run.
   * - R23
     - The reach test counts a link of the named group that is granted
       before the round in which it would carry the output, and the output
       idles (final revision). Group 0 keeps queues without priority for
       outputs 0, 8 and 9, group 1 priority queues for outputs 2, 5, 8 and
       15 and queues without priority for 3, 11 and 14. In round 1 group
       0's free link requests output 8, but group 1's link 3, which carries
       output 8 in round 2, is free, so the candidate stands at no level.
       The same link takes output 11 in round 1, and output 8 idles with
       credit in three of four cell times. The plane carries 6.0 cells per
       cell time, and the review's model finds 827 such idle outputs over
       200 random standing patterns.
     - minor, final revision
     - None. The specification states the loss with the case under "Worked
       cases of the final revision". The review proposed to count a free
       link only when it has no open candidate in the rounds before its
       round with the output. In its model that served output 8 to group 0
       in three of four cell times, but 551 spare grants then took an
       output whose named group's link for it ended the cell time free,
       which is the fault of R19 in a narrower form. Priority service is
       the purpose of the final revision and uniform traffic keeps 13.80
       cells per cell time at worst in the unit test, so the stricter rule
       is kept.
     - Stated. The scheduler unit test runs the case and fails if the
       priority queue (1, 8) waits more than 16 cell times: it gives 5.99
       cells per cell time, 374 grants of output 8 to group 1 with a
       longest wait of 3 cell times, and none to group 0 after the first
       cell time (run 133).
   * - R24
     - A ``THRESH`` write cut by a short core reset can still take effect
       (final revision). The pclk side holds a write in wait states with
       its request high. ``rst_n`` is asserted for the minimum of 4 cycles
       before the clk side serves it, and the pclk side learns that
       ``CORE_READY`` fell only 2 or 3 ``pclk`` edges later. Nothing in the
       specification kept the clk side from serving the request still high
       when it left reset, after which ``THRESH`` would read the written
       value, against the interface's rule that it reads 0. A ``COUNT_LO``
       read could be served the same way while the totals are cleared.
     - minor, final revision
     - ``doc/spec.rst`` and ``doc/interface.rst`` now state that the clk
       side serves a request only while its initialization-done flag is
       set. The pclk side drops the request within three ``pclk`` edges of
       seeing ``CORE_READY`` fall, well inside the 128 cycles of the
       initialization. The RTL already gated both handshakes with that
       flag (``core_ready`` in ``xbs_threshold`` and ``xbs_counters``), so
       no RTL changed.
     - Open, final revision: a bench run that writes ``THRESH`` and reads
       ``COUNT_LO`` across core resets of 4 to 8 cycles and checks that
       ``THRESH`` reads 0 afterwards. The plane bench's ``core_reset`` run
       passes on the patched RTL with thresholds at reset (run 139), but it
       makes no such access.
   * - R25
     - A queue without priority starves while its output idles beside a
       free link, because a spare pick of round 0 that can never win holds
       its link pointer (final revision). Group 0 keeps priority queues for
       outputs 0 to 3, group 2 for outputs 7 and 10 (diagonal 0) and 4, 5
       and 6, and group 1 for outputs 11, 8 and 9 and queues without
       priority for outputs 0 and 7 (diagonal 0, blocks 0 and 1). Group 1's
       round 0 grants take the links that carry diagonal 0 in rounds 1 to
       3, so its queues for 0 and 7 are offered in round 0 only. Its pick
       of output 0 loses in every cell time to group 0's only level 1
       candidate on that diagonal, and since R15's update a link pointer
       moves only when its pick wins, so the pointer stays on block 0 and
       the link never picks output 7. Output 7 idles with credit in every
       other cell time, against the specification's statement that such a
       queue is served by spare grants whenever neither the named group
       nor another group with a priority queue can still take it. The
       review's model gives queue (1, 7) no grant from 200 random starts,
       where the rule before R15's update served it from 52.
     - serious, final revision
     - In round 0 a candidate stands at level 2 or 4 only when the named
       group holds a priority queue for the output and a named candidate
       on each of its four links, and the output is not the only level 1
       candidate of the named group's link for its diagonal. Both terms
       come from the masks of levels 1 and 3. The step 2 gate of R20 goes,
       and every output with a pick is granted in every round. The link
       groups send ``named_full`` and ``single_priority`` to the blocks, and
       the blocks send ``spare_open`` back, so round 0 gains two crossings
       ahead of step 1. Synthesis puts the worst round path at -107.7 ps
       before repair against -105.5 ps, with 301 cells more (runs 198 and
       205). The fix and its form come from the review, which found in its
       model 24 patterns better and 9 worse than without it over 400
       random standing patterns, with R15 and the uniform figures kept.
     - Passed in the scheduler unit test, seeds 1 to 3: the directed case
       grants output 7 748 times to group 1, with a longest wait of 2 cell
       times, and 750 times to group 2, the RTL matches the model in
       312,109 checks, and the R15, R16, R17, R19, R20, R22 and R23 cases
       keep their figures (run 203). The spare-grant study serves the
       queue every other cell time from every phase and start of group 1's
       link pointer and from 1,000 random starts, and R15 gives 16 in every
       settled cell time from 4,000 random starts (run 203). Both fail on
       the rule of R15's update, with no grant of queue (1, 7) (run 202).
       Bench on the final revision: all 16 runs pass and ``one_group``
       gives 16.000 (run 204). The fourth review found R28 in the fixed
       rule. Open: the round path after placement (R32).
   * - R26
     - The move of the link pointer does not bring the pointers apart when
       a group served by spare grants lacks candidates in some blocks of a
       diagonal (final revision). Take R15 with group 3 queued for outputs
       0 to 3 only (block 0 of each diagonal). Group 3's pick stays on
       block 0, the pointers of groups 0 to 2 step together, and in three
       cell times of four one of them takes block 0 first. The plane
       carries 13.00 cells per cell time from every start, where the rule
       before R15's update gave 13.00 to 15.00 in the review's model. Over
       800 random standing patterns that model found the new rule lower by
       more than 0.05 in 81 and higher in 58, with means within 0.03.
     - minor, final revision
     - None. No target is missed, since these are standing patterns, and
       the review found no simple rule that recovers them. The
       specification states the loss with the case under "Worked cases of
       the final revision", as it does for R17, and no longer presents the
       move as a general remedy.
     - Stated. The spare-grant study runs the case from 1,000 random
       starts and fails below 13.00: 13.00 at every start (run 203).
   * - R27
     - Uniform traffic with low thresholds in two groups falls below the
       figure that the specification gave as its hardest case (final
       revision, not caused by R15's update). Thresholds of 3 and 6, or 4
       and 6, in groups 0 and 1 gave 13.60 to 13.75 cells per cell time in
       the review's model over three seeds, against 13.71 to 13.75 for a
       threshold of 3 in one group, and 0% to 1.1% above the
       specification's 13.6.
     - minor, final revision
     - The throughput table lists both settings. The reference model gives
       13.68 to 13.72 in the unit test and 13.66 to 13.72 in the
       spare-grant study, which fails below 13.6.
     - Measured in the reference model (run 203). Open: a bench run with
       such thresholds, since the bench's lowest is 8.
   * - R28
     - A queue without priority is never granted while its output idles
       beside a free link, because the named group spends its last link on
       a round 0 spare grant, which the round 0 test cannot see (final
       revision). Group 0 keeps priority queues for outputs 1, 2, 7 and 10
       and a queue without priority for output 3, group 1 priority queues
       for 8, 9 and 11 and a queue without priority for 7, and group 2
       priority queues for 3, 4, 5, 6 and 13. Group 1 offers queue (1, 7)
       in round 0 only. From ``p = 0`` with every pointer at 0 except
       ``P1[2][3] = 1``, in every other cell time group 0's link for
       diagonal 3 has no named candidate, so the round 0 test of output 7
       fails, and then takes output 3 as a spare. Output 7 idles with
       credit, and the plane carries 11.00 cells per cell time. The
       review's model gave the same from 220 of 400 random starts and
       counted the class in 2 of 100 and 5 of 150 random standing
       patterns.
     - minor, final revision
     - None. The specification states the loss with the R28 case, and the
       last property and the reason of the round 0 test no longer promise
       service whenever the named group cannot take the output. An exact
       test must know which round 0 spare picks are granted before round
       0's step 1, since a spare pick's level depends on the round 0 test
       of its own output. That takes a second step 1 and step 2 in series,
       about twice round 0's path, where the round path already misses by
       107.7 ps in synthesis (run 205). The loss is not caused by R25's
       fix: the reference models of R15's update (step 2 gate) and of the
       rule before it give the same 11.000 and no grant of queue (1, 7).
       The review's 11.50 for its rule without the test comes from a round
       0 spare level with no gate at all, which in the unit test takes
       output 7 from group 0's priority queue in the R19 case and makes
       7,721 spare grants against the reach property (run 208).
     - Stated. The unit test (seeds 1 to 3) and the spare-grant study run
       the case and fail if queue (1, 7) is granted, if output 7 is
       granted in other than every other cell time from the stated start,
       if the pattern carries fewer than 11 cells per cell time, or if
       priority queue (0, 7) waits more than 16 cell times. The unit test
       gives 750 grants of output 7 to group 0, none to group 1 and 750
       idle cell times (run 207), and the study 11.000 from the stated
       start and from 1,000 random starts, with no grant of queue (1, 7)
       (run 206). On a model that serves the queue the unit test fails
       with 5 grants, and without the step that sets ``P1[2][3]`` it fails
       with output 7 granted in 1,498 cell times (run 208).
   * - R29
     - The reach property can be read at the start of round ``r``, when
       every link is free in round 0 and no round 0 spare grant could be
       made, or at its end (final revision). The unit test judged it at
       the end of the cell time, which lets a link granted in a later
       round hide a miss.
     - minor, final revision
     - The specification states both reach properties at the end of the
       grant's round, and the unit test judges every spare grant against
       the links as they stand at the end of its round.
     - Passed in the unit test, seeds 1 to 3, with 58,448 to 59,008 spare
       grants judged and no miss (run 207). On a model whose reach test
       reads round 3's link alone, the check finds 661 misses where the
       earlier one found 200 (run 208).
   * - R30
     - The last property of the final revision promised spare service
       whenever neither the named group nor another priority group could
       still take the output, while the round 0 test is narrower (final
       revision). A checker written from the property flags R28, and one
       written from the levels table does not.
     - minor, final revision
     - The property now promises spare levels, in rounds 1 to 3 by the
       reach tests and in round 0 by the round 0 test, and names R28 as a
       queue that can wait for as long as the pattern lasts. The step 2
       section says that both tests err toward an idle output.
     - Stated (specification only).
   * - R31
     - The second term of the round 0 test ("``o`` is not the only level 1
       candidate") and the RTL's ``single_priority`` ("at most one level 1
       candidate") agree only because ``o`` is a level 1 candidate of that
       link whenever the test can open (final revision). An engineer could
       build the literal test with an extra match on ``o``.
     - minor, final revision
     - The specification says that ``o`` is a level 1 candidate there,
       since ``prio[h][o]`` is set and its request reads the same credit
       counter in the same cycle, so the term equals two or more level 1
       candidates and is formed without a match on ``o``. No RTL changed.
     - Stated. The RTL matches the reference model in 318,121 checks on
       each seed (run 207), but both count the level 1 candidates, so no
       check compares the term with its literal form.
   * - R32
     - The round 0 test lengthens round 0's path by about 5 to 6 gate
       levels and two crossings between output blocks and link groups, each
       from an arm 12 to 51 um from the centre (final revision). It reads
       ``P2`` after round 3's grants and yield, so it cannot be formed a
       cycle early without lengthening round 3.
     - risk, final revision
     - None yet. The specification asks for the round 0 path, from ``P2``
       and the credit counters through the round 0 test, step 1 and step
       2 to ``P1``, to be timed on a placed layout before release.
     - Open. Synthesis alone: -107.7 ps against -105.5 ps before the test
       (run 205). Placed with both changes, the worst round path reads
       -0.2 ps with ideal clocks, from a priority queue register of output
       block 0 to a grant register of link group 0, where run 178 read
       +87.3 ps before them, and the trial global route of that placement
       overflows by 21,707 tracks (run 212). With a region for each
       output block the round path meets the clock by 46.7 ps after
       placement repair, but the trial global route still overflows by
       21,012 tracks, 12,575 of them in the horizontal arms (run 231). The
       same flow and floorplan gave 6,190 on the rules before R15's update
       and 9,964 with that update alone (runs 230 and 236), so the round 0
       test is what fills the arms (``runs/230-final-plane-arms.rst``).


Bench runs
==========

Every run of the top-level testbench checks the data of each cell, the order
per ingress and egress pair, loss, duplication and credit use, and the RTL
assertions of R1 and R2 run with it. The results below are those of the
sign-off bench of run 030, with seed 1 and ``clk`` at 1.111 ns, except for
``fairness``, which is from the same bench on the revised RTL (fd2cb5d).
There all 12 runs pass, and the uniform figure is 15.535.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - Stimulus
     - Result
   * - ``permutation``
     - every port loaded with a permutation, prints
       ``FIGURE permutation_cells_per_ct``
     - pass, 16.000 cells per cell time (at least 16.0 required)
   * - ``workload``
     - sustained uniform random traffic, prints
       ``FIGURE uniform_cells_per_ct`` and gives the activity for power
     - pass, 15.489 cells per cell time (at least 13.6 required)
   * - ``one_group``
     - one group queued for all 16 outputs
     - pass, group 0 alone delivers 4.000 cells per cell time
   * - ``hotspot``
     - several ports sending to one output whose receiver returns credits
       slowly
     - pass
   * - ``buffer_full``
     - a group's buffer filled until ``ig_ready`` falls, no completed cell
       lost
     - pass, group 0 pushes back after 1,112 cycles with 1,048 cells
       accepted
   * - ``bank_heads``
     - four heads in one bank group granted in consecutive cell times
     - pass, outputs 0 to 3 took a cell from port 0 together in 8
       consecutive cell times
   * - ``apb_counters``
     - totals read during traffic and against spills, exact after traffic
       stops
     - pass, 96 totals read after traffic, none differs
   * - ``core_reset``
     - core reset alone in mid-cell on every port, receivers reset by
       ``rst_n``, with resets asserted between clock edges
     - pass, resets of the four-cycle minimum, one during the
       initialization, totals exact afterwards
   * - ``apb_reset``
     - APB reset alone during a transfer and during traffic
     - pass, APB resets 0, 1 and 2 cycles into a read, totals exact
       afterwards
   * - ``first_cycle``
     - an ingress beat and an APB access in the first cycle after each reset
       ends
     - pass
   * - ``framing``
     - uniform traffic with stray beats and cells cut short
     - pass, ingress totals count whole cells only
   * - ``fairness``
     - the backlogged pattern of R11, then credits for output 5 every 2, 4,
       8 and 16 cell times, alone and with other traffic (R12)
     - pass, R11's longest wait 2 cell times (16 allowed), and every group
       waits through at most 3 grants of output 5 to others at every
       period, alone and with other traffic (3 allowed)

Findings not taken
==================

A finding held that the kit's ``fakeregfile_128x64`` and ``fakeram7_128x64``
models match their LEF. That holds for their Liberty files, which the design
keeps. Their Verilog models do not match (the register file's has
single-port pins and the 128 x 64 memory's is an empty stub), so the project's
own simulation models stand.

A finding held that the plane's drop analysis leaves out the power of the
four partitions, because the plane's limits give power only to its own two
memories, so that the mesh would carry about 0.45 W while the analysis
counted 6 mW of memories. The sign-off command counts each hardened block
at the top with the power of that block's own sign-off run, which includes
its 12 memories at the 9 mW and 3 mW of the partition's limits, so the
plane's limits need no entry for the partition. The plane's first whole
sign-off run has not been made yet, so its power figure, which should come
to about 0.45 W, is still to be read.
