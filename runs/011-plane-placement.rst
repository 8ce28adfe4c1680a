Placement of the plane
======================

The plane's placed timing at the slow corner was dominated by long wires
that repair had buffered through the margins. Runs 009 to 011 changed the
floorplan, the placement regions and the spill select of the statistics
counters. Timing-driven global placement was on in every run, as at the start, and
finished on the real netlist.

Causes and fixes
----------------

The arms had rows only in the scheduler's 30 um next to the centre, so a
repeater on a north-to-south wire could only land in the side margins or in
the strips. The floorplan now cuts the arms' rows only across the link hop
pins (found from the partitions' ``lk_col`` and ``lk_row`` pins, plus 2 um),
and keeps the rest of each arm for repeaters. The inverter between the two
pass-through stages is the natural repeater. It is steered into the
horizontal arm, beside the column hop pins for the two outer bands and into
the scheduler's region for the band over the vertical arm, because the pins
of the bus are fixed and the outer bands lie right over the column hops.

With rows in the arms, the statistics counters followed their grant events
into the vertical arm, and the spill select then spanned the plane (run
009). They now have a region in the north strip. Their event capture
registers stay outside it, because holding them in the strip put the whole
``sc_ig_cell`` wire into one cycle (run 010).

The 96-to-1 spill select is split into twelve group registers of eight
counters. Each loads its selected counter, or zero, at the edge at which
the counter restarts, and the adder takes the OR of the twelve. The total
is written three cycles after its read as before, so the sweep and the age
of a total are unchanged.

Results
-------

The top-level testbench passes with the new select (16 of 16 items,
``bench_permutation_cells_per_ct`` 16, ``bench_uniform_cells_per_ct``
15.562).

Slack at the slow corner, placement parasitics, before the clock tree
(``make NAME=xbs_plane report``):

=============================================== ========= ========
Path kind                                        0df089b   Run 011
=============================================== ========= ========
Pass-through, north stage to south stage          -838 ps   -536 ps
Statistics counters                               -703 ps   -171 ps
Scheduler round (reset distribution)              -133 ps   +222 ps
Credit counters                                     +4 ps   +243 ps
Grants, scheduler to the partitions               +507 ps   +298 ps
Link spine                                        +128 ps   +128 ps
Total negative slack                            -12.8 ns   -4.5 ns
=============================================== ========= ========

The worst path of run 011 reads::

   Cap   Slew  Delay   Time   Description
   40.3  220.8  118.0  260.6 ^ max_length9761/Y (BUFx3_ASAP7_75t_R)
   41.9  280.0  251.5  512.1 ^ rebuffer4911/Y (BUFx2_ASAP7_75t_L)
   42.4  234.2  279.1 1155.9 ^ rebuffer4912/Y (BUFx3_ASAP7_75t_R)
    2.3  116.7  248.4 1404.3 v _21701_/Y (INVx1_ASAP7_75t_R)
                            -535.6   slack (VIOLATED)

What remains
------------

The target of -56 ps is not reached. The pass-through and the counters'
``ingress_cell`` to ``count`` path are still long wires driven by chains of
BUFx2 and BUFx3 that repair inserted for slew and length alone, each
driving about 40 fF in 120 to 280 ps. Placement runs no timing repair, so
these chains are never upsized. Sizing the pass-through repeaters for their
190 um halves, or a timing repair after placement, is the next step and
was not tried. Each run was placed once, so the spread between seeds is not
known. Congestion and hold were not checked.
