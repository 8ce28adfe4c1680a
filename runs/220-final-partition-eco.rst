Final partition as an ECO of the base's routed partition
========================================================

The final revision changes the partition only in the request unit: an
11-bit threshold register on the ``sc_thresh`` pins and a priority register
per output, 27 flops and 187 gates in the final synthesized netlist, which
is otherwise the base's netlist register for register. Laid out from
scratch with the base's settings, the final partition placed in another
arrangement and routed with 3,520 faults (run 191). Runs 220 to 226 build
it instead as an ECO of the base's routed partition (run 200's layout,
whose build was copied), keeping the base's placement, clock tree and
routing. Every layout step ran with 3 threads.

Cause of the difficulty
-----------------------

The request unit sits at the south end of channel A, beside the queue
counts that it compares, and its ``sc_`` pins lie on the east edge between
y = 2 and 22 um. Every wire between them crosses the two middle stacks,
where only M6 runs east to west. In the base's final DEF the horizontal M6
wires that cross the middle of the die number as follows in each 10 um
band:

=================  =========  ==========  ===========
Band (y, um)       x = 50 um  x = 62 um   x = 100 um
=================  =========  ==========  ===========
0 to 30            118-124    121-129     41-56
30 to 110          109-126    111-125     111-128
110 to 160         86-98      90-102      2-106
=================  =========  ==========  ===========

M6 is therefore full across the middle stacks below y = 110 um, and the
final revision adds 27 wires across them (11 thresholds in, 16 priority
bits out) beside the base's 32 request wires.

Runs
----

Run 220 tried the router's one-command ECO on a copy of the base's
``5_route.odb`` with the final synthesized netlist as it stands, without
routing. Its registers pair by name, but the netlist has plain flops, so
all 5,372 scan flops went back to plain flops and 10,852 nets lost their
wires. Run 221 gave the same command a netlist with the base's scan chains
(the form that ``flow/xbs_group/eco_netlist.tcl`` now writes): 257 cells
came, 2 went, and 892 nets lost their wires. The detailed router started
from 5,183 violations and the route stage's second call ended at 456, with
setup at -203.2 ps on ``lk_col_out[158]`` and hold at -37.4 ps on the new
threshold registers.

Run 222 took the change one stage earlier, onto the base's clock tree
database, and routed everything again with the route stage. Its global
route overflowed 9,838 tracks over 115% against the base's 6,101, its
repair saw 538 endpoints missing setup against 147, and the detailed router
stood at 1,624 violations in its sixth iteration when it was stopped. That
is the placement's sensitivity of the earlier runs, moved to the routers,
and it would not have kept the base's routing anyway.

Runs 223 to 226 use the project's own ECO in ``flow/xbs_group/eco_route.tcl``:
the netlist change alone, the new cells legalized with every kept cell
locked, the wires of the nets whose pins changed destroyed, and an
incremental global and detailed route. With the new cells beside the
request unit (run 223) 514 nets were routed again, the first call of the
detailed router stood at 943 violations and the run was stopped. Moving
the 27 new registers and the 38 new cells between them and the ports to
y = 120 um in channel A (run 224) let the router close: 4 violations at
best and 7 at the end, all at the seam of stack 1 and the other three
seams. But nothing repaired the new logic, and a threshold register's
inverter drove 21 pins through 46 fF with a 622 ps edge, so setup missed
by 1,049 ps and 689 pins broke a limit. Run 225 adds repair of the new
logic before routing, with every kept cell and every unchanged net held:
95 buffers and 150 resized cells, 577 nets routed again, 7 violations at
the seam, and hold met (+8.5 ps in the router's extraction). Setup still
missed at 29 endpoints by up to 353.0 ps:

* ``u_link_output.g_double[1].g_store[1].data_q[17]`` at -353.0 ps, a kept
  net that the incremental route took round the new wires, now 67 fF with
  a 1,201 ps edge at its loads,
* ``u_request.sc_req_prio[11]`` at -214.5 ps, the compare chain, whose
  buffers came out with longer wires than the placement estimate gave,
* ``u_request.threshold[4]`` at -74.9 ps, whose clock arrives 200 ps after
  the edge against the 418 ps mean that the port budgets count from,
* ``sc_req_prio[9]`` at -32.0 ps.

Run 226 is ``make REVISION=final NAME=xbs_group THREADS=3 final``, which
adds the router's repair on the extracted routed layout after the route
stage's second call, and then the final stage. Of its seven repair rounds
four were kept, and they took setup from -351.1 ps to -323.3 ps and the
pins over a limit from 95 to 71. The other rounds' routing left 34 to 103
violations and was taken back. The final stage ran as for the base: the
driver ECO rerouted 29 nets, 220 grid cuts came off, and the threshold
ECO swapped no cell, as it swaps none in the base's run either.

Sign-off
--------

Run 227 is ``signoff run signoff/xbs_group_final.toml --only
frozen,equiv,rtl,structure,crossings,slack,clocks,electrical,constrained,sdc,exceptions,corners,parasitics,routing,antenna,placement,grid
-j 3 --out build/signoff_227`` on run 226::

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.27885 ns (at least 0), u_cell_buffer.read_pair_q[0]$_DFFE_PP_/QN
           to u_link_output.g_double[1].g_store[1].data_q[17]$_DFF_P_/D; 14 of 12297 endpoints miss, by 1.975 ns in all
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 73 pins over; worst u_link_output.store2_q[17]$_DFF_P_/D 1.153 ns (at most 0.32)
   FAIL  routing      5 of 7 items passed
           fail rules/Metal_Spacing/M4: 5 ... fail rules/Short/M4: 1
   FAIL  clocks       5 of 10 items passed
           fail port_skew/func/SS/clk: 0.16048 ns (at most 0.05555), u_request.threshold[5]$_DFF_P_/CLK
           at 0.2126, mean 0.3731; 20 of 1443 port registers over
           fail slew/func/TT: 172.09 ps (at most 60), u_request.sc_req_prio[2]$_DFF_P_/CLK; 39 of 5399 pins over
   SIGNOFF FAIL xbs_group_final (not signed off): 12 passed; failed: routing, slack, clocks, electrical

Structure, crossings, placement, grid, corners, parasitics, constrained,
sdc and exceptions pass as well. ``make scan-shift NAME=xbs_group
REVISION=final`` on the final netlist traced and shifted all four chains
(1,343, 1,343, 1,343 and 1,370 flops, 5,399 of 5,399 scan flops chained)
and passed.

Pins, pin order and outline are the base's, and the routed netlist is
proved equal to the final synthesized netlist and to the final RTL with
``scan_en`` at 0. Hold passes in both modes at every corner. The six
router faults all lie at the seams between the stacked buffer memories:
the base's four, and two more on the seam net of stack 1 (``_05629_``),
which the upper macro's lift now being made to the base removes with the
others.

Setup misses at 14 endpoints. The worst five are the link store registers
of bit 17, and the electrical check's worst pins are those of bits 17 and
244. Their nets are kept nets of the base:
the global router routed them again round the new wires, and the net into
bit 17's stores grew from 64.6 um to 259.7 um. In all, 52 kept nets more
than doubled their length by over 20 um, and the wire grew from 497,492 um
to 523,575 um. Among those nets are three clock leaves and three scan
enable nets that the new registers joined. The netlist step hung each new
register on the leaves nearest to where it first put it, beside the
request unit, and the register was then moved 110 um north, so those
leaves now stretch there. That is the clocks check's failure: the new
threshold registers are clocked up to 160 ps before the mean, and 39 clock
pins have slow edges. The 27 new scan enable pins are
among the 73 pins over the slew limit, because repair leaves the scan
enable alone while the functional constraints hold it at 0, and
``flow/common/cts_repair.tcl`` frees it only during the clock tree stage.

Figures
-------

=====================================  ==============  ==============  ==============  ==============
Figure                                 Run 191         Run 221         Run 225         Run 226
=====================================  ==============  ==============  ==============  ==============
Method                                 from scratch    one command     ECO, repaired   ECO, make
Cells kept in place, of the base's     none            28,312          all             all
Nets routed again                      all             1,811           577             577
Router faults after route stage        3,520           456             7               7
Worst setup, router's extraction       -139.5 ps (GR)  -203.2 ps       -353.0 ps       -323.3 ps
Worst hold, router's extraction                        -37.4 ps        +8.5 ps         +10.3 ps
Sign-off setup, hold (run 227)                                                         -278.9, +8.5 ps
=====================================  ==============  ==============  ==============  ==============

Trial of the next step
----------------------

Run 228 repeated run 226's ECO in a scratch folder with 2 threads, with
two changes to a copy of ``flow/xbs_group/eco_route.tcl`` that are not
committed: each moved register was hung on the clock and scan enable nets
of the nearest kept register that reaches the same port through buffers
alone (54 pins), and the scan enable was freed during the repair of the
new logic. After the route stage's second call the router's extraction
read -215.6 ps and 47 pins over a limit, against -351.1 ps and 95 in run
226, and its repair rounds reached -27.5 ps and 13 pins. But the kept
repair rounds left 36 router violations and 45 open connections, the
final stage's driver ECO still left 41 violations, and the final report
stopped because the extraction refused the layout's 49 faults. Neither the
change nor that layout is kept.

What failed or was not checked
------------------------------

The final partition does not meet its targets: setup misses by 278.9 ps
at SS, 73 pins break the slew limit, 20 port registers lie too far from
the mean clock arrival, and the router leaves 6 faults at the seams
against the base's 4. The next steps follow from the causes
above: hang each moved register on the clock and scan enable leaves
nearest its new place, free the scan enable during the repair of the new
logic, and keep the incremental global route from routing kept nets
again, or route those nets back along their old paths once the new wires
stand. The clock report, the layout's DRC and LVS, gate simulation, power and
drop were not run on it, and neither were its views.

Runs 220 to 225 used copies of the ECO scripts in the build folder while
they were written, and runs 222 and 223 were stopped before their route
stage ended. The timing figures of runs 221, 224 and 225 are the router's
own extraction with both corners loaded, not the sign-off's.
