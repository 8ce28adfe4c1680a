Partition seam: the upper macros lifted on the routed design
=============================================================

Every base partition up to run 200 routed with four M4 spacing faults at
the seam between the two buffer macros of a stack::

   Metal Spacing/M4: _05629_ and inst:u_cell_buffer.g_pair[0].g_half[0].u_sram.u_macro at 18.288 85.660 um
   Metal Spacing/M4: _05757_ and inst:u_cell_buffer.g_pair[0].g_half[1].u_sram.u_macro at 39.128 85.660 um
   Metal Spacing/M4: _06141_ and inst:u_cell_buffer.g_pair[2].g_half[0].u_sram.u_macro at 72.544 85.660 um
   Metal Spacing/M4: _06269_ and inst:u_cell_buffer.g_pair[2].g_half[1].u_sram.u_macro at 93.384 85.660 um

Each net is ``rd_out[0]`` of an upper macro. That pin spans 48 to 72 nm
above the macro's lower edge and lies wholly inside the x span of the
macro below, whose M4 obstruction covers its whole 16.72 um width and asks
72 nm to any wire (``runs/061-partition-floorplan.rst``). No wire can reach
the pin in that floorplan without the fault. The lift of the upper macro
by two M4 pitches clears it, but every earlier trial put the lift into the
floorplan, and the placement then came out in another arrangement (runs
061 to 079). Runs 213 to 219 and 237 move the lift later in the flow.
Every run starts from run 200's floorplan and placement, which the
current commit rebuilds exactly (its placed DEF equals run 200's), and
uses 4 threads.

Lift before the clock tree
--------------------------

A step ahead of the clock tree lifted the four upper macros, checked that
no placed cell lay within a row of their new top edges, and laid the grid
again so that its V4 cuts follow the macros' supply bars. The placement is
then run 200's, but the tree, the repairs after it and the routes are not:

======  ========  =====================  ===================  ==============  ====================
Run     Lift      Global route overflow  Worst path at         Router faults,  After the routed ECO
                  after repair           global route          route stage
======  ========  =====================  ===================  ==============  ====================
200     none      135                    -49.7 ps              9               4 (the seam)
213     96 nm     1,214                  -27.8 ps              80              78
214     144 nm    810                    -74.1 ps              81              527
215     192 nm    745                    -31.1 ps              31              35
======  ========  =====================  ===================  ==============  ====================

None of the three could be extracted (``RCX-0577``). The faults of run 213
are 67 shorts on M6 along the pin edges that face channel B (x = 70.7 to
72.6 um and 93.0 to 95.1 um, y = 45 to 98 um), where the row hops cross
the middle stacks, the place that run 072 and run 074 crowded too. The
seam faults were gone in all three. In runs 214 and 215 the final stage
first stopped in its port driver step, because the repairs had left
``scan_out[3]`` on an inverter (``rebuffer5398``, INVx2). That step now
gives such a port a BUFx6f beside its pin in place of stopping.

Lift on the routed design
-------------------------

The lift now runs in the partition's final stage, in the routed ECO of
``flow/xbs_group/route_eco.tcl``, by ``flow/xbs_group/seam_lift.tcl``.
After the port drivers are changed and legalized, the four upper macros
are lifted by two M4 pitches, the grid is laid again (the V4 cuts on the
four macros move by 96 nm and no other shape of the grid changes, checked
by a comparison of every supply shape before and after), and every net on
the lifted macros' pins is routed again together with the ECO's own nets.
Run 216 routed 946 nets this way on run 200's route, and the router ended
with no violation.

The whole sign-off of run 216 passed every check but one::

   PASS  routing      6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst u_link_output.g_link[0].data_q[52]$_DFF_P_/SI 0.3352 ns (at most 0.32), hold7814/A 0.3243 ns (at most 0.32)
   SIGNOFF FAIL xbs_group (not signed off): 28 passed; failed: electrical

The scan input's net (``net1618``, driven by an INVx1) was routed round
the crowded pin edge and grew from 42.4 to 87.0 um. ``_07444_`` kept its
217 um, but its neighbours changed. The routed ECO therefore extracts the
design after its route, runs ``repair_design`` on the extracted wires,
legalizes the changed cells alone and routes their nets again. In run 217
that resized 3 cells, added 2 buffers and routed 9 nets again, and the
router ended with no violation::

   PASS  routing      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   figures: wire_length_um=4.9749e+05 period_ns=1.111 setup_slack_ns=0.029094 hold_slack_ns=0.009389

========================  ============  ============  ============
Figure                    Run 200       Run 216       Run 217
========================  ============  ============  ============
Seam faults               4             0             0
Router faults             4             0             0
Setup, ``func`` at SS     +31.3 ps      +29.1 ps      +29.1 ps
Hold at FF                +10.3 ps      +9.4 ps       +9.4 ps
Slew pins over, SS        0             3             0
Static drop, VDD and VSS  1.58%, 1.64%  1.58%, 1.64%  not run
Power                     143.6 mW      143.7 mW      not run
Wire length               497,492 um    497,610 um    497,490 um
========================  ============  ============  ============

Run 216 also passed drc (default draw), lvs, equiv, gatesim, grid, ir,
power and record. Run 217 ran only the four checks shown.

Clock tree
----------

``make NAME=xbs_group clock-report`` reads more skew after the lift:

=========================  ============  ============
Figure                     Run 200       Run 217
=========================  ============  ============
Register skew, SS          54.9 ps       61.2 ps
Worst port register, SS    34.9 ps       39.1 ps
Worst port register, FF    28.8 ps       31.9 ps
=========================  ============  ============

The register is ``u_link_output.g_link[1].data_q[39]`` in both. The
lengths of the clock nets changed by under 1 um, so the later arrival
comes from the new routes beside them, not from the tree's own wires. The
gated branches of the link output are the late ones: behind each clock
gate, the first buffer drives 140 to 242 um of wire to the next level,
and the ingress's gated branches are the early ones (``g_ingress`` gated,
mean 361.5 ps, against ``u_link_output`` gated, mean 384.6 ps, at SS).

Run 218 gave the 30 clock nets longer than 100 um twice the width and
spacing of their layers and routed them again in the same ECO. It routed
with no violation, but the skew rose to 104.2 ps at SS (port register
73.8 ps) and 88.7 ps at FF, and the flow's hold fell to -21.0 ps, so it
was dropped. The clock report stays a listed miss.

Variations
----------

Runs 219 and 237 lift the upper macros by three and four M4 pitches in the
same ECO on run 200's route, as variations of the chosen seam.

Not done
--------

The lift is not in the floorplan: the placement is made with the macros
abutted, and the lift stays inside the rows that the halos cut, which the
script checks. A floorplan that holds the placement under such a change
was not found (runs 061 to 079). The partition's layout still depends on
its draw: a lift before the clock tree, which leaves the placement as it
is, changed the route enough to leave 31 to 81 faults on M6 at channel B's
pin edges.
