Clean sign-off of the base revision with the lifted stacks
===========================================================

Run 240 is ``make signoff REVISIONS=base THREADS=6 SIGNOFF_ARGS=--record``
in a clean clone at commit a324c75. It rebuilt both levels of the base
revision from the committed files to GDS and views, ran the sign-off
command on each with ``--record``, and then the own checks. Once the
partition had passed, and before the plane's layout began, the clone was
moved on to commit 4065216, which changes only ``signoff/pending``: it
takes off the plane's levels row, under which nothing would fail any more,
and renews the clock report's row. The final revision was left out.

The one change since run 200 is the partition's routed ECO, which now
lifts each stack's upper macro by two M4 pitches and routes the nets on its
pins again, then mends slew on the extracted wires
(``runs/213-partition-seam.rst``). The partition's final DEF and netlist
are equal to those of run 217. The plane was laid out again on the
partition's new views.

Sign-off
--------

::

   SIGNOFF PASS xbs_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   SIGNOFF FAIL xbs_plane (not signed off): 26 passed; failed: electrical; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The plane fails on slew alone::

   FAIL  electrical   7 of 13 items passed, 668 s
           fail slew/func/SS: 31 pins over; worst rebuffer3488/A 0.3908 ns (at most 0.32), load_slew10922/A 0.3433 ns (at most 0.32)

The pins over are the inputs of three repair buffers, 20 scan enable pins of
``u_counters`` behind one leaf, and bit 63 of ``lk_row_in`` and
``lk_row_out`` at each partition, which miss by under 4 ps. Run 200's
plane had none. The plane was laid out again on the partition's new views
and came out with 533,364 um of wire against 518,688 um, and its final
stage has no slew step of its own. The cause was not traced further in
this run. Levels passes now that the partition passes, and the drop rows
are still ``tool:`` rows (4.543% and 3.220%, as in run 200).

======================== ======================== ========================
Figure                   Partition                Plane
======================== ======================== ========================
Setup, ``func`` at SS    +29.1 ps                 +38.3 ps
Setup, ``shift`` at SS   +4,583 ps                +28.5 ps
Hold at FF               +9.4 ps                  +19.2 ps
Power                    143.7 mW                 603.8 mW
Cells, synthesis         18,558                   12,274
Cells, placed            25,022                   24,417 (own)
Wire length              497,487 um               533,364 um
Router faults            0                        0
DRC                      pass (44 windows)        pass
Static drop, sign-off    1.576% VDD, 1.644% VSS   4.543% VDD, 3.220% VSS
======================== ======================== ========================

The partition's lock check is not applicable in a clone outside the
project's folder, where no lock is found. Its clock check passes with a
port register 40.1 ps from the mean at SS against the check's 55.6 ps.

Release run of the partition
----------------------------

Every check of the partition passes, so ``signoff run
signoff/xbs_group.toml --release -j 6`` ran on its layout from a checkout
of 4065216 beside the specification's lock (run 246)::

   SIGNOFF PASS xbs_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its lock check passes there, and its record check compares all 16
figures with those that run 240 recorded.

Own checks
----------

All ten pass::

   flat timing: setup: ok (worst 66.6 ps, u_group0/g_ingress[2].u_ingress_port.head_full_q$_DFF_P_/QN to u_group0/u_cell_buffer.g_pair[2].g_half[0].u_sram.u_macro/wd_in[107])
   flat timing: hold: ok (worst 5.0 ps, pt_in[522] to u_pass_north.q[522]$_DFF_P_/D)
   ir top: VDD: ok (0.823% against 1.1%, 5.8 mV at ir_load_u_group1_VDD_34 (120.5760, 55.4630))
   ir sum: VSS: ok (1.644 + 0.764 = 2.409%, at most 3%)

Flat hold at the pass-through inputs keeps exactly the 5 ps asked. Scan
shift passes on every chain, latency is 9 cycles, utilization 51.4% from
the netlist, channels 11.97 um and 11.87 um, and SLVT 11.4% of the
partition and 9.4% of the plane.

``make clock-report`` fails on the partition: 61.2 ps of skew at SS
against 50 ps, and ``u_link_output.g_link[1].data_q[39]`` 39.1 ps from the
mean at SS and 31.9 ps at FF against 25 ps. Run 200 read 54.9 ps and
34.9 ps. The lift's new routes beside the clock nets added the difference
(``runs/213-partition-seam.rst``). A trial step that moves late registers
to earlier leaves met the budget but broke the sign-off's clock slew on one
pin and left hold at +4.5 ps, so it is not in the flow (runs 241 to 244,
``runs/080-partition-clock-skew.rst``).

What was not run
----------------

The partition's drc ran with its default draw and seeds 2 to 4 on this
layout (run 238): each passed, and together they drew 96 of the die's 216
windows, so 120 were not checked on it. The final revision, its hand-off
views and the plane's ``signoff run --release`` were not run.
