Clean sign-off of the base revision with the top's new grid
===========================================================

Run 167 is ``make signoff REVISIONS=base THREADS=6 SIGNOFF_ARGS=--record``
in a clean clone at commit c9ef8f2. It rebuilt both levels of the base
revision from the committed files to GDS and views, ran the sign-off
command on each with ``--record``, and then the own checks. The final
revision was left out, because its plane does not route yet (runs 140 to
179). Each level was laid out with its signed-off thread count, 4 for the
partition and 12 for the plane.

The partition's synthesized netlist and final DEF are equal to those of
run 060, since no change to its flow was adopted (runs 061 to 088 and 161
to 166 were trials). The plane was laid out with the top's grid of run 114
(21 V6 cuts at each partition pin crossing, M5 pairs over the counter
memories), and its figures equal those of runs 114 to 117, which were laid
out with 4 threads.

Sign-off
--------

::

   SIGNOFF OPEN xbs_group (not signed off): 26 passed; open: routing
   SIGNOFF OPEN xbs_plane (not signed off): 25 passed; open: ir, drc, levels

======================== ======================== ========================
Figure                   Partition                Plane
======================== ======================== ========================
Setup, ``func`` at SS    +31.3 ps                 +36.3 ps
Setup, ``shift`` at SS   +4,588 ps                +97.2 ps
Hold at FF               +10.3 ps                 +9.0 ps
Power                    143.6 mW                 603.9 mW
Cells, synthesis         18,558                   12,335
Cells, routed            25,020                   25,790 (own)
Wire length              497,492 um               518,322 um
Router faults            4 (the seam)             0
DRC                      pass (44 windows)        46 M4.S.2 (208 windows)
Static drop, sign-off    1.576% VDD, 1.644% VSS   4.540% VDD, 3.218% VSS
======================== ======================== ========================

The open rows are those of ``signoff/pending``. The partition's 4 router
faults lie at the seam between the two macros of a stack. The plane's drop
rows are ``tool:`` rows, since the check lumps each partition's current at
its centre (``runs/100-plane-drop.rst``). The plane's 46 M4.S.2 markers lie
at the buffer memories of stack A1 inside the partitions
(``runs/090-plane-memory-pins.rst``), and levels follows the partition's
OPEN. The record check did not compare, because ``--record`` wrote the 29
figures of this run to ``runs/signoff.csv``. The next whole run compares
against them.

Own checks
----------

Eight of ten pass. Scan shift passes on the 4 partition chains and the 20
plane chains, latency is 9 cycles, utilization 51.4% from the netlist,
channels 11.97 um and 11.87 um, SLVT 11.3% and 9.7%, ``ir-top`` 0.827% VDD
and 0.766% VSS against 1.1%, and ``ir-sum`` 2.402% and 2.410% against 3%.
Flat timing fails at both corners::

   flat timing: setup: FAIL (worst -50.5 ps, u_group0/u_crossbar_slice.g_egress[0].u_egress_port.eg_data[30]$_DFF_P_/QN to eg_data[30])
   flat timing: top's own setup slack 36.3 ps, flat -50.5 ps, -86.8 ps flat against the top
   flat timing: hold: FAIL (worst -7.1 ps, pt_in[504] to u_pass_north.q[504]$_DFF_P_/D)
   flat timing: top's own hold slack 9.0 ps, flat -7.1 ps, -16.1 ps flat against the top

On run 060's plane, with the earlier grid, flat timing read +60.4 ps setup
and +1.8 ps hold. The ten worst flat setup paths all run from an egress
register of ``u_group0`` or ``u_group2`` to a plane output ``eg_data``,
which the top's own sign-off, timing the partitions by their views, passes.
The flow's final report had already read -30.3 ps on
``u_group0/eg_data[30]`` when the grid was tried (run 114), where the
sign-off read +36.3 ps. The flat check reads the sign-off's parasitics of
both levels and times each partition by its netlist, while the top's
sign-off times the partitions by their Liberty views, so the two differ in
how the partition's clock and output paths are counted. The top's hold
repair put a delay cell ahead of 1,010 of the 1,024 egress outputs (812 in
run 060), which the setup paths through the partitions then carry. The
cause of the 86.8 ps between the two readings has not been traced. The flat hold miss is a path of the
top alone, a pass-through input to its first stage, which the flat check
has read 10 to 16 ps worse than the top's sign-off in both runs. Neither
check was run on the new grid before it was adopted, which is how the miss
reached this run.

``make clock-report`` fails on the partition, as in run 060: 54.9 ps of
skew at SS against the 50 ps budget, and a link register 34.9 ps from the
mean at SS and 28.8 ps at FF against 25 ps.

Partition DRC windows
---------------------

The partition's drc draws 44 of its 216 windows of about 10 um. Seeds 2 to
9 were run with ``signoff run signoff/xbs_group.toml --only drc --seed N``
on this run's layout, and each passed. A window was placed by the centre
of the shapes of its clipped GDS. Together with run 167's own draw the nine
seeds drew 115 distinct windows (53%), and seeds 7, 8 and 9 each added only
1 or 2 new ones, so the draw favours part of the die and further seeds
would add little. The other 101 windows have never been checked.

What was not run
----------------

The final revision's levels, the hand-off views of the final revision and
``signoff run --release`` were not run. The plane's flat timing misses
were not diagnosed further.
