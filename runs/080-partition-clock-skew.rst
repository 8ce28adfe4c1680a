Partition clock skew
====================

The partition's register skew read 54.9 ps at SS and 43.7 ps at FF in run
060, against 37.8 ps and 33.1 ps in run 030. The specification now gives
the tree a budget (section "Clock skew"): registers on port paths within
25 ps of the mean arrival and all registers within 50 ps of each other, at
SS and FF. ``make clock-report`` holds the routed partition to it and lists
the arrivals by unit and by gated or free branch.

Run 060 against the budget
--------------------------

The clock report, run on the database and parasitics of run 060, fails both
bounds at SS and the port bound at FF::

   slow  registers: insertion mean 368.3 ps, min 348.3, max 403.2, skew 54.9;
         port registers within 34.9 of the mean; memories 370.9 to 407.5 ps
   FAIL: slow: register skew 54.9 ps over the budget of 50 ps
   FAIL: slow: port register u_link_output.g_link[1].data_q[39]$_DFF_P_/CLK
         lies 34.9 ps from the mean, over the budget of 25 ps
   fast  registers: insertion mean 200.4 ps, min 185.4, max 229.2, skew 43.7;
         port registers within 28.8 of the mean
   FAIL: fast: port register u_link_output.g_link[1].data_q[39]$_DFF_P_/CLK
         lies 28.8 ps from the mean, over the budget of 25 ps

With limits of 60 ps and 40 ps the same layout passes, and a limit that is
not a number stops the report with an error. The sign-off's own port skew
of this layout is 35.3 ps over 1,416 port registers, the same set that the
report finds.

Diagnosis
---------

The report's sink groups at SS, after routing (run 060) and as the tree
step left them with estimated wires (same database before routing):

============================ ======= ============= =============
Group                        Sinks   Tree step     Routed
                                     mean, max     mean, max
============================ ======= ============= =============
``g_ingress`` gated          2,064   365.9, 375.0  358.5, 370.4
``u_link_output`` gated      1,728   366.5, 377.6  380.0, 403.2
``u_crossbar_slice`` gated   512     366.2, 374.3  369.4, 386.8
``u_queue_manager`` free     854     368.6, 387.7  366.6, 394.7
all registers                5,372   366.9, 388.6  368.3, 403.2
port registers from the mean 1,416   21.8          34.9
============================ ======= ============= =============

With estimated wires the tree step's database is within the budget (33.0 ps
of skew, port registers within 21.8 ps of the mean). Two groups of sinks
leave it.

The gated branches of the link output come late after routing. Every
clock gate drives one buffer, whose net fans out to the leaf buffers of
the gate's registers. The link registers are spread over both channels and
both hop edges, so these nets are the longest of the tree (140 to 240 um,
against at most 135 um in the ungated trunk). Routing made them slower than
the estimate by far more than other nets: on the branch of link 1 the wire
from the gate's buffer to the farthest leaf took 31.6 ps against 12.7 ps
estimated, and that leaf's BUFx12 took 73.6 ps against 56.4 ps, for 4
registers over 86 um. The leaves of the link output's gates moved by 19 to
28 ps between the tree step and the routed layout, while the ingress
leaves moved by -11 ps. The link registers feed the ``lk_`` ports, so the
latest port register of run 060 is ``g_link[1].data_q[39]``.

The free leaves beside the memories come late at every stage. The memory
clock buffers of commit 339593c copy a register leaf and hang on that
leaf's parent net after the tree is balanced, with their wire to the
memory pin. The four parents that carry them drive 2 to 4 leaves and 2 to 4
memory buffers each (``clknet_6_4__f_clk``: 2 leaves, 4 memory buffers),
and their leaves are the latest free leaves of the tree step (374 to
388 ps against a mean of 367 ps), ``u_queue_manager.second_q`` among them.

The memory buffers were already in run 030. The link output's long gated
nets follow the placement: since run 036 the relayed links' row pins sit
by the corner and the link registers are spread further, which the layouts
after run 036 share. The tree's settings did not change after run 030
(``-max_skew 25`` since run 026). The router's tree step itself reports a
skew of 19.6 ps and warns that routing may add 27.2 ps.

Trials
------

Both trials changed only the tree's settings and started from the placed
database of run 060, which this worktree rebuilt exactly (same tree step
database).

====== ======================================== ======== ========= ========== ===========
Run    Tree settings added                      Clock    Insertion Hold       Result
                                                buffers  at SS     buffers
====== ======================================== ======== ========= ========== ===========
060    (``-max_skew 25``)                       366      365-385   710        54.9 ps
080    at most 60 um between tree cells, leaf   680      408-418   986        stopped in
       clusters at most 30 um wide                                            routing
081    at most 40 um between tree cells         712      437-449   1,039      stopped at
                                                                              global route
====== ======================================== ======== ========= ========== ===========

Insertion is the tree step's own range, with estimated wires. In trial 080
the report on the tree step's database gave 30.8 ps of skew and 23.0 ps at
the port registers, but the memories came at 423 to 467 ps, up to 63 ps
after the registers' mean, and detailed routing converged more slowly than
in run 060 (888 violations after the sixth iteration, against 47 after the
fifth). It was stopped at 237 violations, which was early.

Trial 081 bounds only the wire between tree cells. The gated groups came
within 427 to 440 ps, but the free registers beside the memories reached
469 ps, 34.9 ps after the mean on a port register
(``g_egress[1].u_egress_port.eg_first``), before routing. Its repair at global
route read -41.1 ps of setup, and it was stopped there. It shows the second
cause alone, and that bounding the wire everywhere deepens the whole tree
by 70 ps.

The fix (runs 082 to 088)
-------------------------

Both causes are now treated where they arise, in the tree step's own
scripts (``flow/common/cts_macro_clocks.tcl`` and the partition's tree
settings). The placement was rebuilt in this worktree, and its tree step
with the old settings gave run 060's figures (365.3 to 384.9 ps, 19.6 ps
of skew with estimated wires).

Gated branches. Before the tree is built, every clock gate whose
registers lie on both sides of the core's middle gets one ``BUFx12f`` for
each side, at the centre of that side's registers, and the tree is built
with ``-no_gate_clones``. The tree builder treats each such buffer as a
gate and balances the tree behind it. Left free to copy gates, it made 217
copies of those buffers and clustered them across the channels again, so
copies are off. In the tree step's database no gated net with more than
two loads crosses the middle stacks any more, against 44 nets with up to
42 loads in run 060. The nets that still cross carry the gate's clock to
the far side's buffer alone.

Memory clock buffers. In trial 082 each memory buffer was moved beside the
leaf buffer that it copies. The parents were relieved, but the memories
then came at 405.7 to 442.6 ps against a register mean of 386.5 ps, and
hold repair after the tree took 979 buffers against 710, so it was stopped
after the tree step. From run 083 each memory clock pin gets a
``BUFx6f`` where it stands before the tree is built, on the clock net. The
tree builder takes it for a sink with the memory behind it and balances
the memories with the registers. No memory buffer is added after the tree
any more.

Trial 084 split the gated registers by quarter of the core and held the
buffers in place. The tree took 343 buffers, but it was built from chains
of small cells. Its repair after the tree read -23.7 ps of setup and took
1,694 hold buffers, and at global route the clock report read 73.0 ps of
skew at SS and 75.9 ps at FF, so it was stopped in detailed routing.

Run 083 was routed through the final stage. Its routed ECO stopped at
first, because the scan chains, ordered by clock leaf, now end on other
registers and repair left ``scan_out[2]`` behind a hold buffer and
``scan_out[3]`` behind an inverter pair. The ECO now gives such a port a
buffer of its own. The sign-off then failed electrical on hold buffers of
the slow corner::

   fail slew/func/SS: 26 pins over; worst u_crossbar_slice.g_egress[3].
        u_egress_port.eg_data[27]$_DFF_P_/D 0.5755 ns (at most 0.32),
        hold9563/Y 0.5698 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst hold9563/Y 24.59 fF
        (at most 23.04)

These ``HB1xp67`` cells drive 57 to 129 um of routed wire. Run 085 gave
the 52 of them on more than 50 um of wire the next delay cell,
``HB2xp67``, in the routed ECO. That cell only delays more and drives no
harder, and electrical failed again on 29 pins (``hold9563/Y`` 0.5786 ns).
Run 086 gives each of them a ``BUFx4f`` beside it instead, which takes
the long wire, and electrical then failed on one pin alone, the input of
the buffer that the routed ECO puts beside the ``scan_out[0]`` pin
(0.3391 ns at SS). Its driver, at the far end of the chain, now lies over
100 um away, because the chains end on other registers. Run 087 gave that
driver a ``BUFx12f``, which left the edge at 0.3293 ns, since the wire
sets it. Run 088 repeats that wire halfway with a ``BUFx6f`` instead. Runs
085 to 088 share the tree and routing of run 083 up to the final stage.

Results
-------

``make clock-report`` and ``signoff run signoff/xbs_group.toml --only
clocks,slack,electrical,routing`` on the routed layouts:

=================================== ============= ============= =============
Figure                              Run 060       Run 083       Run 088
=================================== ============= ============= =============
skew at SS                          54.9 ps       46.8 ps       47.2 ps
port registers from the mean, SS    34.9 ps       29.3 ps       29.5 ps
skew at FF                          43.7 ps       27.5 ps       27.4 ps
port registers from the mean, FF    28.8 ps       15.5 ps       15.7 ps
mean insertion, SS and FF           368.3, 200.4  355.3, 195.5  355.4, 195.5
memories at SS                      370.9-407.5   348.4-363.2   348.3-363.1
clock buffers                       382           624           624
hold buffers, tree and global route 710, 1,172    744, 1,091    744, 1,091
setup at SS, hold at FF             +31.3, +10.3  +9.1, +0.7    +7.6, +0.6
sign-off clocks                     pass          pass          not run
sign-off electrical                 pass          fail          pass
router faults                       4 (seam)      4 (seam)      4 (seam)
=================================== ============= ============= =============

Clock buffers count the tree's own, the 44 split buffers and the 16 memory
buffers. The sign-off's clocks check takes 35 minutes here and was run on
run 083 alone, whose tree the later runs keep. The sign-off's own port skew of run 083 is 28.0 ps against the
plane's 30 ps bound, which passes, and its clock skew 44.1 ps.

The memories now arrive within 8 ps of the register mean at SS and the
skew over all registers is within 50 ps at both corners. The port bound
still fails at SS by 4.5 ps (run 088)::

   slow  registers: insertion mean 355.4 ps, min 337.7, max 384.9, skew
         47.2; port registers within 29.5 of the mean; memories 348.3 to
         363.1 ps
   FAIL: slow: port register u_link_output.g_link[1].data_q[59]$_DFF_P_/CLK
         lies 29.5 ps from the mean, over the budget of 25 ps

The late registers are those of link 1 in channel B. Its gate's tree
arrives about 20 ps after the mean on every leaf, and its northern branch
8 ps more: the tree builder moved the east buffer to the gate, and one
net of the tree behind it spans 52 um of channel B to three leaf buffers
(69 um of half-perimeter). With estimated wires the same registers lay
within 11 ps of the mean, and at global route the report read 74.0 ps of
skew and 49.2 ps at the port registers against 85.5 ps and 59.5 ps on the
layout of run 060. From the tree step to the routed layout the link
output's gated registers moved by 20 ps on average and the ingress gates'
registers in channel A by 2 ps.

What is open
------------

The port bound at SS is missed by 4.5 ps, so ``make clock-report`` still
fails and the row stays on the pending list. Setup at SS fell from
+31.3 ps to +7.6 ps and hold at FF from +10.3 ps to +0.6 ps (run 088).
Both pass, but the hold slack is below the 5 ps that the specification
keeps in the partition for flat timing across the levels.
The quarter split of trial 084 was not routed to the end. A next step is
to keep the split buffers at the centre of their registers without
holding their size, so that no net behind link 1's east buffer spans half
of channel B. The whole sign-off was not run on these layouts.

Not adopted
-----------

The tree of runs 083 to 088 and its routed ECO changes are kept out of the
main flow. Run 161 joined them with the floorplan of the seam runs' first
step (the V4 cuts beside the memories' pin bands, on the placement of run
060) and laid out the partition with 4 threads. Detailed routing ended with
44 shorts on M6, 4 M4 spacing faults, 2 M5 end-of-line faults and 3 more,
and extraction stopped on 84 nets that touch metal of another net::

   Violations left: 44 Short on M6, 4 Metal Spacing on M4, 2 Lef58EolKeepOut on M5, ...
   [ERROR RCX-0577] 84 faults of the layout; no parasitics are kept.

With hold at +0.6 ps and setup at +7.6 ps on its own layout, and this
result beside the new floorplan, the tree change needs another round
before it can join the partition's flow. The skew of the signed-off
partition is given in the README with its run.

Late leaves mended in the routed ECO (runs 241 to 244)
------------------------------------------------------

The routed partition that the final stage builds since the seam lift
(commit 9f6d493, the layout of runs 216 and 217) fails the budget by more
than run 200 did::

   slow  registers: insertion mean 371.8 ps, min 349.8, max 410.9, skew
         61.2; port registers within 39.1 of the mean
   FAIL: fast: port register u_link_output.g_link[1].data_q[39]$_DFF_P_/CLK
         lies 31.9 ps from the mean, over the budget of 25 ps

The latest registers hang on leaves of the link output's gated branches.
Behind the gate of link 1 one ``BUFx12`` drives 209 um of wire to five leaf
buffers. Its edge leaves it at 79 ps and reaches the two far leaves at 132
and 148 ps, so the far leaf buffers take up to 76 ps, and their registers
come 38 ps and 28 ps after the mean at SS. The leaves of the other late
branches (the second store's gate, the ungated leaf beside the memories of
``clknet_6_5__f_clk``) lose 10 to 17 ps on the wire of their parent net in
the same way. No leaf of link 1's gate lies near the far registers, so a
move to another leaf alone cannot mend it.

A trial step, ``flow/xbs_group/clock_skew.tcl`` at commit acb5e43, which
is not in the flow, ran first in the routed ECO on extracted wires. Each register more than 22 ps after the mean (late
arrival at SS) moves to the earliest leaf of the same parent net whose
buffer stands within 25 um of it, and a leaf takes at most a quarter more
registers than it drives. A late leaf with registers left, whose parent's
wire costs it at least 10 ps, gets a copy of the parent's driver beside
that driver, on the same input net, so that it stays behind the same
clock gate. The copies are legalized with the other ECO cells, and the
changed clock nets are routed with the nets of the lift.

====== ============================================ ======== ========= ===============================
Run    Rule                                         Moves,   Router    Result
                                                    copies   faults
====== ============================================ ======== ========= ===============================
241    20 ps, 20 um, every register of a late leaf  41, 9    0         hold -17.3 ps at the ECO's check;
       moves                                                           overwritten before the report
242    20 ps, 20 um, late registers alone, a        10, 8    0         SS 49.2 ps, port 26.3 ps (fail)
       quarter more at most
243    22 ps, 20 um                                 3, 7     not run   stopped after the selection
244    22 ps, 25 um                                 7, 6     0         passes at SS and FF
====== ============================================ ======== ========= ===============================

Run 241 moved 26 registers from one leaf of the first store's gate onto
its neighbour, which then drove 62 registers, and the ECO's own check read
hold at -17.3 ps. Run 242 cleared link 1's far leaves (+3 to +10 ps), but
gave link 2's gate two copies, and the gate's ``ICGx1`` then drove three
buffers: its output came 13 ps later, and the leaves of link 2 that the
ECO had not touched moved from +2 to +25 ps::

   FAIL: slow: port register u_link_output.g_link[2].data_q[16]$_DFF_P_/CLK
         lies 26.3 ps from the mean, over the budget of 25 ps

With 22 ps the one late register of link 2 lay 24.7 um from the buffer of
its neighbour leaf, so run 243 gave that gate a copy again and was stopped.
Run 244 reaches 25 um, and link 2 keeps its tree apart from that move.
Link 1's gate drives two copies as well and its output comes 13 ps later,
but the net of its root buffer shrank from 209 um to 67 um, so every leaf
of that gate still comes earlier.

``make clock-report`` on the layout of run 244 (the final stage redone
from run 217's route, 2 threads)::

   slow  registers: insertion mean 372.1 ps, min 351.0, max 397.6, skew
         46.6; port registers within 22.4 of the mean; memories 372.7 to
         415.0 ps
   fast  registers: insertion mean 202.3 ps, min 186.8, max 223.9, skew
         37.0; port registers within 17.4 of the mean

================================== ================ ============ ============
Figure                             Before (9f6d493) Run 242      Run 244
================================== ================ ============ ============
skew at SS                         61.2 ps          49.2 ps      46.6 ps
port registers from the mean, SS   39.1 ps          26.3 ps      22.4 ps
skew at FF                         47.8 ps          39.3 ps      37.0 ps
port registers from the mean, FF   31.9 ps          16.4 ps      17.4 ps
mean insertion, SS and FF          371.8, 202.1     371.4, 202.1 372.1, 202.3
worst hold at the ECO's check      10.5 ps          4.2 ps       5.5 ps
router faults after the ECO        0                0            0
================================== ================ ============ ============

``signoff run signoff/xbs_group.toml --only slack,electrical,routing,clocks
-j 2`` on the layout of run 244 (folder ``so_244`` of the build) passes
routing, electrical and slack, and fails clocks on one pin::

   PASS  routing      6 of 6 items passed, 506 s
   PASS  electrical   13 of 13 items passed, 904 s
   PASS  slack        36 of 36 items passed, 904 s
   FAIL  clocks       8 of 10 items passed, 2680 s
     fail slew/func/TT: 60.155 ps (at most 60), u_crossbar_slice.g_egress[3].
          u_egress_port.eg_data[11]$_DFF_P_/CLK; 1 of 5372 pins over

Setup at SS is +28.9 ps and hold at FF +4.5 ps. The worst hold path runs
from ``u_link_output.g_link[1].data_q[1]`` to the scan input of
``u_link_output.g_double[0].g_store[1].data_q[63]``, whose launching leaf
of link 1 now comes earlier. Before the step the routed ECO left hold at
+10.5 ps.

The pin that fails clocks hangs on ``clknet_leaf_3__06675_``, a leaf of
the fourth egress port's output gate that the step did not touch. Its
``BUFx10`` drives 100 um of wire, and the register lies 44 um from it. At
SS its edge there was 70.2 ps before the step and is 71.0 ps after it,
because the copies load the nets above that gate and the leaf buffer's
input edge slowed. The pin was therefore within a fraction of a
picosecond of the limit at TT before.

What is open
~~~~~~~~~~~~

The specification's skew budget is met at SS and FF on the routed
partition, with no router fault, and setup and hold pass at sign-off. Two
misses are left, so the step is not yet fit to land on its own:

* the sign-off's clock-pin slew at TT, 60.155 ps against 60 ps on one pin
  of a long leaf that the step did not change (above). A larger leaf
  buffer, or a move of the far register to a nearer leaf of the same gate,
  would mend it in the same ECO, but neither was tried.
* hold at FF, +4.5 ps, is under the 5 ps that the specification keeps in
  the partition for flat timing. The routed ECO does no hold repair after
  the reroute.

The clock report and the sign-off were run on the layout of run 244 alone.
Runs 241 and 242 were judged by the clock report and the ECO's own timing,
not by the sign-off. The whole sign-off, the views and the plane's flat
timing were not run on this layout, and the pending row of the clock
report stays until they are.
