Clean sign-off of the base revision with the plane's new estimates
==================================================================

Run 200 is ``make signoff REVISIONS=base THREADS=6 SIGNOFF_ARGS=--record``
in a clean clone at commit 28a9db6. It rebuilt both levels of the base
revision from the committed files to GDS and views, ran the sign-off
command on each with ``--record``, and then the own checks. The final
revision was left out, because neither of its levels routes yet (runs 191
and 194).

Two changes stand between this run and run 167. The plane's stages estimate
wires with the kit's extraction rules and its hold repair keeps 25 ps
(``runs/182-plane-estimates.rst``). The partition's final stage takes the
grid's 220 V4 cuts within 40 nm of the buffer memories' pin bands off the
routed design (run 195). The partition's layout is otherwise that of runs
060 and 167, and its final DEF differs from run 167's by those 220 vias
alone. The plane's final DEF is equal to that of trial 189, which was laid
out with 4 threads.

Sign-off
--------

::

   SIGNOFF OPEN xbs_group (not signed off): 26 passed; open: routing
   SIGNOFF FAIL xbs_plane (not signed off): 25 passed; failed: drc; open: ir, levels

======================== ======================== ========================
Figure                   Partition                Plane
======================== ======================== ========================
Setup, ``func`` at SS    +31.3 ps                 +18.5 ps
Setup, ``shift`` at SS   +4,588 ps                +172.6 ps
Hold at FF               +10.3 ps                 +21.0 ps
Power                    143.6 mW                 603.2 mW
Cells, synthesis         18,558                   12,335
Cells, routed            25,020                   23,948 (own)
Wire length              497,492 um               518,688 um
Router faults            4 (the seam)             0
DRC                      pass (44 windows)        pass (208 windows)
Static drop, sign-off    1.576% VDD, 1.644% VSS   4.540% VDD, 3.218% VSS
======================== ======================== ========================

The plane's only failure is the pending row of M4.S.2, under which nothing
fails any more::

   FAIL  drc          3 of 4 items passed, 3496 s
           fail pending/rule/M4.S.2: nothing fails under the pending row xbs_plane:drc:rule/M4.S.2: remove the row

The 46 markers of run 167 are gone in the same draw of 208 windows, so the
row was removed. The sign-off of the plane alone on this layout, with the
row off, then reads::

   SIGNOFF OPEN xbs_plane (not signed off): 27 passed; open: ir, levels

in run 209, whose record check passed all 17 figures against those that
run 200 recorded. The drop rows are still ``tool:`` rows: tried again, the
check reads 4.540% and 3.218% as in runs 115 and 167, because it still
lumps each partition's current at its centre. Levels follows the
partition's OPEN, whose only open row is the 4 router faults at the seam.
The plane's worst setup path is now an ingress input into a partition
(``ig_first[7]`` to ``u_group1/ig_first[3]``), where the larger hold
margin adds delay cells. ``--record`` wrote this run's figures to
``runs/signoff.csv``.

Own checks
----------

All ten pass. Flat timing, which failed in run 167, now reads::

   flat timing: setup: ok (worst 46.5 ps, u_sched.rotation[3]$_SDFF_PP0_/QN to u_credit.count[2][3]$_SDFF_PP1_/D)
   flat timing: setup-crossing: ok (worst of 10 paths through the partition pins 60.0 ps)
   flat timing: hold: ok (worst 6.4 ps, pt_in[72] to u_pass_north.q[72]$_DFF_P_/D)
   flat timing: hold-crossing: ok (worst of 10 paths through the partition pins 18.6 ps)

Scan shift passes on the 4 partition chains and the 20 plane chains,
latency is 9 cycles, utilization 51.4% from the netlist, channels 11.97 um
and 11.87 um, SLVT 11.3% of the partition and 9.6% of the plane,
``ir-top`` 0.826% VDD and 0.766% VSS against 1.1%, and ``ir-sum`` 2.402%
and 2.410% against 3%.

``make clock-report`` fails on the partition as in runs 060 and 167: 54.9
ps of skew at SS against 50 ps, and a link register 34.9 ps from the mean
at SS and 28.8 ps at FF against 25 ps.

What was not run
----------------

The partition's drc ran on the layout without the 220 cuts with its
default draw and with seeds 2 to 7 (run 211): each passed, and together
they drew 112 of the die's 216 windows, seed 7 adding only one, so the
other 104 were not checked. The final revision's levels, their hand-off views
and ``signoff run --release`` were not run.
