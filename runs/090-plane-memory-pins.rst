M4 spacing at the plane's memory pins
=====================================

The plane's sign-off of run 060 failed its DRC on one rule::

   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 46 of 'Min. horizontal spacing between M4 : 40nm'

M4.S.2 is the deck's 40 nm spacing between facing vertical edges of M4
shapes. Two causes had been named for the 46 markers: a signal pin of the
counter memory ``fakeram7_128x64`` that stands 24 nm from the memory's own
M4 supply bar, and a wire end on a pin of the partitions' buffer memories
that stands 39 nm from a via of the partition's grid. The markers were
traced one by one on run 060's layout, and the layout was not changed.

Where the markers lie
---------------------

Each marker of the check's list (``drc/violations.txt`` of run 060) was
placed in its partition from the plane's DEF, with the partition's
orientation, and then in a memory from the partition's DEF.

==========  ======================================  =======
Partition   Memory of stack A1                      Markers
==========  ======================================  =======
u_group0    ``u_cell_buffer.g_pair[1].g_half[1]``         8
u_group1    ``u_cell_buffer.g_pair[0].g_half[1]``         8
u_group1    ``u_cell_buffer.g_pair[1].g_half[1]``        10
u_group2    ``u_cell_buffer.g_pair[0].g_half[1]``         6
u_group2    ``u_cell_buffer.g_pair[1].g_half[1]``        14
(top)       ``u_count_ram0``, ``u_count_ram1``            0
==========  ======================================  =======

Every marker is one edge of a pair, so the 46 stand at 23 places. All lie
at x 39.140 um and 39.179 um in the partition's frame (49.220 and 49.259 um
in the plane for u_group0 and u_group1, 206.254 and 206.215 um for
u_group2). The lists of runs 048 and 053 hold the same places, 38 markers
without those of u_group0. None of the three lists has a marker at a
counter memory, although the record of run 048 placed one at u_count_ram0
(x 107.69 um).

The check runs its deck on 208 of the die's 1,040 windows of about 10 um,
so the count follows that draw. u_group3 has no marker only because no
drawn window holds its stack A1, and a check of every window would give
more than 46.

Buffer memories
---------------

The marker at (49.220, 356.020) um in u_group0 is typical. In the
partition's frame the pin of ``g_pair[1].g_half[1]`` is the rectangle
(39.116, 157.108) to (39.140, 157.132), the router's M4 wire comes from
the west and ends on the pin's east edge at x 39.140, and the M4 enclosure
of the partition grid's V4 via on the memory's supply bar is (39.179,
157.096) to (39.225, 157.120). The two edges stand 39 nm apart over 12 nm.
In the partition's own check the memory's abstract is drawn and the
enclosure merges into the bar. The plane's check finds no shapes of the
memory inside the partition's layout, so the enclosure stands alone. The fix
belongs to the partition's grid.

Counter memories
----------------

The kit's abstract of ``fakeram7_128x64`` has its 138 signal pins on M4,
each 24 nm square at x 0 to 0.024 um, every 0.144 um, and its supply bars
on M4 from x 0.048 um. 34 pins overlap a bar's height, so pin and bar face
each other 24 nm apart. In the plane, u_count_ram0 is placed FN at (91.017,
376.084) um. Its ``rd_out[13]`` pin is (107.713, 378.004) to (107.737,
378.028), the VDD bar is (91.065, 378.004) to (107.689, 378.100), and the
router's wire runs east from the pin's centre at x 107.725, so that its end
lies on the pin's own west edge. The facing edges belong to the pin and the
bar, both from the abstract. Any wire onto the pin, on M4 or by a V4 from
M5, and any orientation or track offset of the macro leave the same 24 nm,
so no floorplan, placement or routing setting can change it.

The check does not count that gap. Window 149 of run 060 covers x 98.2
to 108.0 um and y 378.1 to 388.0 um, with u_count_ram0's pin column inside
it. Its deck output marks M4.S.2 at 17 pins there, with edges at x 107.689
and 107.713 um (for ``rd_out[13]`` from y 378.004 to 378.028), 15 of them
inside the window's own area, and none is in the list. Window 154 of runs
048 and 053 gives the same. Both runs name the memory as a black box drawn
from its LEF pins. In the partition's own run 060 the buffer memories'
pins and bars (x 39.140 and 39.164 um in stack A1) are marked in six
windows and left out of the list in the same way. The counter memories
therefore add no marker, and the plane's scripts were left as they are.

Before window 149 was found, the windows' extents had been read from their
via shapes, which put it one column east, and two other draws on run 060's
layout were started to get a counter memory's pin column into a window:

=====  ============  ======================================  ======================
Run    Draw          Pin column in a window                  Result
=====  ============  ======================================  ======================
060    default       u_count_ram0, window 149                46 markers, as above
090    ``--seed 1``  neither                                 stopped after the draw
091    ``--seed 2``  u_count_ram0, window 153                stopped at 38 of 208
                                                             windows
=====  ============  ======================================  ======================

Run 091 would have needed about 2.5 hours at the machine's load, so it was
stopped before its count. u_count_ram1's pin column (x 147.3 to 157.2 um)
has not been in a drawn window.

Figures
-------

==================================================  ===============  ===============
Markers of run 060 by cause                         Before           Traced
==================================================  ===============  ===============
Counter memory pin 24 nm from its own supply bar    not split        0
Wire end 39 nm from the partition grid's via        not split        46
==================================================  ===============  ===============

The pending row of the plane's M4.S.2 now gives all 46 to the partition's
grid.

What was not checked
--------------------

The layout is unchanged, so the slack, routing and electrical checks were
not run again, and run 060's figures stand. The count of every window is
not known, and no plane-level draw has judged a counter memory's pin column.
The buffer memories' markers wait for the partition's grid.
