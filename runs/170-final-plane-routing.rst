Final plane congestion
======================

Run 155 left the final plane unrouted. Its trial global route overflowed by
17,362 tracks, 8,426 of them in the north strip over the counter memories
and 6,343 in the vertical arm and centre, and the north strip's share moved
between placements of the same netlist (1,066 in run 154). Runs 170 to 178
find the cause of each crowded spot and change only the final revision's
floorplan script (``flow/xbs_plane/floorplan_final.tcl``). Every run used
``make REVISION=final NAME=xbs_plane THREADS=4 place report`` on the final
partition's views of its clock tree stage (run 130).

North strip
-----------

The counter memories stand in the north strip between the three bands of
pass-through pins. Over a memory, the M5 to M8 vias of its own supply grid
leave few M6 tracks, and M6 is the only horizontal layer there. In run 155,
186 of the 576 north stage registers sat beyond both memories from their
pins (bits 0 to 47, with pins near x = 50 um, were placed near x = 191 um),
so their nets and the repair chains on them crossed both memories. The
base regions allow this, because each stage may slide along the full width
of its strip and the side repeaters share one region with a box on each
side of the horizontal arm. Run 154 happened to keep most bits on their
own side.

Run 170 gives each band of 192 bits its own region in each strip, 36 um
wide and centred on its pins, and puts the side bands' repeaters in the
restored rows of the horizontal arm below their pins. The north stage
registers now sit 8 um from their pins on average (75 um in run 155).
The counters still spilled past the east memory from the 40 um gap between
the memories, and 234 counter nets crossed a memory. Run 171 moves both
memories to the ends of the strip, pins facing the centre, so that the
counters have the whole strip between them. The strip's overflow fell from
8,426 to 13.

Order of the cells
------------------

From run 170 on, every region's cells rejoin it in name order after the
regions are built. The committed scripts of runs 171 and 175 each rebuilt
their own placed DEF byte for byte, and that of run 178 its floorplan
database.

Threshold registers
-------------------

With the strip cleared, the worst path of run 171 (-91.2 ps) and of the
trials 172 and 173 ran into ``u_threshold``, whose registers and write
logic had no region and were strung along the vertical arm between the
APB slave and the partitions' ``sc_thresh`` pins. Run 175 puts them in the
scheduler's centre region. It also gives the centre 12 um of each
horizontal arm, where the vertical layers have room, and lets the blocks
reach 51 um. Every path then meets the clock after placement.

Centre and vertical arm
-----------------------

The trial global route's guides of run 175 give the nets that cross a line
across the vertical arm on each vertical layer. Between a quarter and a
third of them belong to the repeater chains of the centre pass-through
band (bits 192 to 383)::

   y = 184 um   M3 319 (pass 71)   M5 212 (pass 78)   M7 180 (pass 53)
   y = 202 um   M3 359 (pass 93)   M5 235 (pass 83)   M7 197 (pass 75)

The arm is 11.97 um wide, so it has 332 tracks on M3, 249 on M5 and 187 on
M7, less the supply straps and vias. The chains come from repair. The
centre band's repeater sits halfway down the bus, and repair put buffers
on both of its 190 um wires in the nearest rows, which are the ends of the
vertical arm's rows at y = 157 um and y = 230 um. Each bit then crossed
the centre on the lower layers. Run 178 drives each of these bits from a
BUFx12f next to its north stage register, makes the repeater an INVx8,
and keeps repair off both long wires, as the link hops are. Repair may
still size the cells, and it made every repeater a CKINVDCx20. The bits
now cross the centre as single wires, and the pass-through path meets the
clock by 171.3 ps after placement.

Two other trials did worse. Run 173 moved the centre band's stages off the
vertical arm, but repair still put the chains in the arm's rows. Run 177
gave the repeaters eight rows of their own in the horizontal arm beside
the vertical arm, and the via stacks of the 192 repeaters cut the
horizontal arm's horizontal tracks, which overflowed by 12,413.

Results
-------

Trial global route of the placed plane, in tracks, and the slack at SS
after placement repair. The zones are those of the congestion report's
entries: the strips lie above y = 373.9 um or below y = 12.08 um, the
vertical arm between x = 121.75 um and x = 133.72 um, and the horizontal
arms between y = 187.04 um and y = 198.91 um. They differ slightly from the
zones of runs 150 to 158.

======  ===========================================  =======  ======  =====  ======  =======  =======
Run     Change                                       Total    Strips  V arm  H arms  Round    Worst
======  ===========================================  =======  ======  =====  ======  =======  =======
155     before                                       17,362   8,426   6,343  1,862   +10.8    -9.3
170     stages and repeaters by band, name order     10,374   1,144   6,928  1,487   +90.3    +61.4
171     memories at the strip's ends                 9,707    13      6,655  1,826   -6.3     -91.2
172     trial: centre band repeaters in a row slice  8,454    5       6,302  1,220   -21.3    -308.8
173     trial: centre band stages off the arm        11,857   2       7,580  2,455   +4.1     -376.9
174     trial: centre 12 um of each arm              9,728    31      5,640  3,676   +68.4    +47.4
175     174 with the threshold logic in the centre   9,566    6       5,670  3,640   +83.3    +64.9
176     trial: 175 with the centre at 6 um           10,097   35      7,156  2,088   +84.1    +83.8
177     trial: repeaters in the horizontal arm       17,453   0       4,589  12,413  +77.6    +76.4
178     175 with strong drivers, no repair chains    5,206    25      2,468  2,613   +87.3    +87.0
======  ===========================================  =======  ======  =====  ======  =======  =======

Slack is in ps. The worst paths of runs 172 and 173 are APB crossings
into ``u_threshold`` under their maximum delay, from
``u_apb.threshold_index[1]``. The trials were run from working copies of
the script and are not committed. ``signoff run`` with ``--only frozen`` on
a copy of ``signoff/xbs_plane_final.toml`` that reads run 175's placed DEF
passed 3 of 3 in ``build/signoff/175-frozen``, and on run 178's placed DEF
in ``build/signoff/178-frozen`` (run 179). Run 178's placed netlist, with
its 192 added buffers, was proved equal to the RTL by a scratch copy of the
equivalence job with both clocks and the rule on clock and reset controls
turned off, as in run 158 (``build/equiv178``). Glitches on clocks and
resets went unchecked there.

Route stage
-----------

Run 178 was taken through the clock tree and the route stage's global
route, to judge it before detailed routing, and stopped when detailed
routing began. The global route overflowed by 6,376 tracks, against 2,524
for the base revision and 18,081 in run 155::

   M3              751080        261253           34.78%             0 /  4 / 1208
   M6              401312        126496           31.52%             3 /  0 / 1070
   M7             1671182        191903           11.48%             0 /  3 / 1213
   Total          4484566       1031787           23.01%            10 / 10 / 6376

Repair inserted 1,199 hold buffers after the clock tree and 4,626 after the
global route, whose hold repair started from -1.748 ns at
``u_sched.sc_xsel[76]``. Run 155 inserted 648 and 3,361. After the global
route the worst setup slack is -57.7 ps, with 32 failing endpoints and a
total of -1,052 ps. The guides of run 178's trial route still show the
centre band's wires on M3 and M5 near the crossing, where their INVx8
repeaters sit in the scheduler's region (212 of the 605 crossings of the
line y = 184 um on M3, M5 and M7).

What is open
------------

Run 178's trial global route (5,206) is still three times the base's
1,772, and its overflow lies at the centre, in both arms within about
15 um of the crossing. Its detailed routing was not run. The hold repair
after the global route, which adds thousands of buffers around the centre,
was not analysed. The final partition's views at its final stage were
not built, so no routed sign-off was run. The counter memories now stand at
the die's north-west and north-east corners, and the top's static drop,
which was worst at ``u_count_ram1``, was not analysed with them there. The
pass-through wires that repair may no longer touch rely on the sizes above
for their slew, which the electrical check has not yet judged. The
repeaters of run 178 sit low in the centre region (median y = 165 um), so
the upper wire of every bit crosses the crossing, and keeping them nearer
the crossing was not tried. Run 178's
floorplan was rebuilt from the committed script and its database came out
byte for byte the same, so its placement was not repeated.
