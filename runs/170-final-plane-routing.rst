Final plane congestion
======================

Run 155 left the final plane unrouted, with its north strip's trial
overflow at 9,448 tracks against 1,066 for the same netlist in run 154.
Runs 170 to 172 find the cause of the north strip's overflow and remove it,
and make the placement independent of the order in which cells join the
regions. The centre and the vertical arm are not fixed, so no run was
routed. Every run used ``make REVISION=final NAME=xbs_plane THREADS=4 place
report`` on the final partition's views of its clock tree stage (run 130).

North strip
-----------

The counter memories stand in the north strip between the three bands of
pass-through pins. Over a memory, the M5 to M8 supply vias of its grid
leave few M6 tracks, and M6 is the only horizontal layer there. In run
155, 186 of the 576 north stage registers sat beyond both memories from
their pins (bits 0 to 47, whose pins lie at x = 50 um, were placed near
x = 191 um), so their nets and the repair buffer chains on them crossed
both memories. The base regions let this happen: the stages could slide
along the full width of each strip, and the side repeaters had one region
with a box on each side of the horizontal arm. Run 154 happened to keep
most bits on their own side.

Run 170 gives each band of 192 bits its own region, 36 um wide and centred
on its pins, in both strips, and puts the side bands' repeaters in the
restored rows of the horizontal arm below their pins. Every region's cells
then rejoin it in name order. The north stage registers now sit 8 um from
their pins on average (75 um in run 155), and none sits beyond a memory.

The counters still spilled past the east memory from the 40 um gap
between the memories (234 counter nets crossed a memory in run 170). Run
171 moves both memories to the ends of the strip, with their pins facing
the centre, so that the counters have the whole strip between them.

Centre and vertical arm
-----------------------

The centre's overflow is in the vertical direction along the vertical arm,
between y = 170 um and y = 215 um. The largest share of its nets joins a
centre band pass-through repeater to a repair buffer at the last row of
the arm near y = 230 um. The placer spread these 192 repeaters over the
scheduler's vertical box (y = 157 to 170 um), so each bit ran about 60 um
down the arm below M7. Run 172 tried four rows of their own across the
crossing for them. The vertical arm's overflow moved only from 6,655 to
6,302, and the worst path fell to -308.8 ps, so that change was not
committed.

Results
-------

=================================  ======  ======  ======  ======
Figure, placed plane               155     170     171     172
=================================  ======  ======  ======  ======
Trial global route, total          17,362  10,374  9,707   8,454
in the north and south strips      8,426   1,144   13      5
in the vertical arm and centre     6,343   6,928   6,655   6,302
in the horizontal arms             1,862   1,487   1,826   1,220
Round path slack, placed (ps)      +10.8   +90.3   -6.3    -21.3
Worst slack, placed (ps)           -9.3    +61.4   -91.2   -308.8
=================================  ======  ======  ======  ======

The zones here are those of the congestion report's entries: the strips
lie above y = 373.9 um or below y = 12.08 um, the vertical arm between
x = 121.75 um and x = 133.72 um, and the horizontal arms between
y = 187.04 um and y = 198.91 um. They differ slightly from the zones of
runs 150 to 158. Run 171's worst path runs from ``u_counters.core_ready``
to ``u_threshold.threshold_value[3]``, and run 172's from the APB clock's
``u_apb.threshold_index[1]`` to ``u_threshold.threshold_value[7]``.

What was not done
-----------------

The layout is not near the base's congestion of 1,772, so the plane was
not routed, the final partition's views at its final stage were not built,
and ``signoff run`` was not run. The round path and the worst path still
move by tens of picoseconds between placements, now with changes of the
floorplan rather than of the cell order. Run 171's timing regression was
not analysed. Placing the scheduler's repair buffers inside its regions
and giving the link groups more vertical tracks were not tried. Run 170's
and 171's scripts were not rerun to confirm that they reproduce their own
placements.
