Final revision through placement
================================

The final revision is now built by the project's own targets. ``make
final-source`` copies ``rtl/``, ``tb/``, ``sim/`` and ``tests/`` (and any
other folder that a patch touches) into ``build/final/src`` and applies the
patches of ``eco/final`` in name order with ``patch -p1 --fuzz=0``. Every
level target then takes ``REVISION=final`` and works in ``build/final/NAME``
with the base revision's flow settings and scripts. The patches used here
were the RTL and model patches of the final revision as they stood when the
run started, copied into the checkout and not committed. The testbench
patch did not exist yet. Every layout step ran with 4 threads.

Base revision unchanged
-----------------------

With the revision setting in place, ``make NAME=xbs_group THREADS=4 place``
rebuilt the base partition's ``synth.v``, ``placed.def`` and ``placed.v``
byte for byte equal to those of run 060. After the merge of the
content-only stage stamps, every stamp of both base levels, from synthesis
to the final stage, came out equal under this branch's Makefile and under
the Makefile of ``main``, and the second make reported every stage's inputs
unchanged.

The source target was seen to fail on a patch whose context line had been
changed (``Hunk #1 FAILED at 171``, make stops with the rejects in the
copy), on a patch folder with no patch, and on a patch against
``doc/integration.rst`` once that file had changed. A changed patch or a
changed source file redoes the copy.

Partition
---------

Run 130 is ``make REVISION=final NAME=xbs_group THREADS=4 place``, then
``make utilization REVISION=final CHECK_STAGE=placed`` and ``make report``::

   Note: [FLOW-040] 18188 cells, 5399 of them registers, area 14980.5
   utilization: outline: ok (die 111.672 x 174.960 um, flow settings 0 0 111.672 174.96)
   utilization: netlist: FAIL (51.3% from 18176 synthesized cells and 104.9 um2 of taps, target 55% within 1 points; 58.0% outside the halos)
   utilization: layout 56.0% from 22063 cells and the taps, +3887 cells against synthesis; 63.2% outside the halos

The base revision was placed again the same way for comparison.

=====================================  ==============  ==============
Figure, placed partition               Base (run 060)  Final
=====================================  ==============  ==============
Cells at synthesis                     18,570          18,188
Registers                              5,372           5,399
Utilization, netlist                   51.4%           51.3%
Utilization, placed layout             55.8%           56.0%
Worst setup slack                      -47.9 ps        -27.9 ps
Total negative slack                   -53.3 ps        -27.9 ps
Relay hop, ``lk_col_in`` to row out    -2.2 ps         +2.7 ps
Head lookup into the buffer addresses  +132.9 ps       +140.3 ps
16-to-1 select                         +71.1 ps        +84.8 ps
Between registers                      +90.7 ps        +39.9 ps
Trial global route, congestion total   504             1,495
=====================================  ==============  ==============

On the placed final partition, ``make floorplan-check``, ``make flow-check``
and ``make equivalence`` with ``REVISION=final`` passed: outline, macro
stacks, pin sides, layers and keep-outs as in the base, 5,399 scan flops in
chains of 1,349 and 1,350, every endpoint constrained, both supply nets
whole, and the placed netlist proved equal to the patched RTL.

The worst path of both is an own link's register to ``lk_col_out``
(``u_link_output.g_link[0].data_q[43]`` in the final revision), which the
patches do not touch and which the repair after the tree closes in the base.
The final revision adds a threshold register and a compare per queue to the
request unit, and synthesis came out 382 cells smaller, so the partition
keeps its base size. Its utilization therefore misses the specification's
"about 55%", which assumed the logic to grow in the partition, and the miss
is listed as ``utilization-final``. The trial global route crowds three
times as much as the base's, mostly on M6 (1,003 against 390), which is the
placement's known sensitivity to small changes. It was not routed.

Plane
-----

In run 131, on the final partition's views of its clock tree stage, ``make
REVISION=final NAME=xbs_plane THREADS=4 place`` synthesized the plane to
16,779 cells and 3,523 registers (base 12,341 and 3,235), and global
placement stopped::

   [INFO GPL-0014] Region name: scheduler.
   [INFO GPL-0018] Movable instances area:       1066.235 um^2
   [INFO GPL-0019] Utilization:                   103.583 %
   [ERROR GPL-0301] Utilization 103.583 % exceeds 100% in region scheduler.

The base revision's scheduler fills 665.1 um2 of the same 1,029.4 um2 of
rows (64.6%), and its worst placed path is a round path from
``u_credit.count[12][2]`` to ``u_sched.output_pointer[31]`` with +143.0 ps.
The arms cannot give the region more rows, since the rows of the
horizontal arm end 17 um from the centre and those of the vertical arm
32 um from it, where the hop pins begin. The final scheduler therefore
needs a floorplan change, which the base revision's scripts do not allow,
and no placed timing of the final plane in its floorplan exists. Before repair, with ideal
clocks, synthesis reads -123.7 ps into ``u_sched.sc_grant[15]`` from
``u_sched.rotation_credit[3]``, and its layout estimate puts the round path
from ``u_sched.round[0]`` to ``u_credit.count[7][2]`` at +5.0 ps.

Run 132 was a trial of what the round loop does when the scheduler may
spread. A hook outside the repository ran the base floorplan script and
then removed the scheduler's region, and the plane was placed with the
final patches of commit bee0707 (16,616 cells at synthesis). Placement
completed, but the round path missed by far::

   Startpoint: u_sched.pending[43]$_SDFF_PP0_
   Endpoint: u_sched.sc_grant[70]$_SDFF_PP0_
        1   26.4  419.6  234.2  234.2 ^ u_sched.pending[43]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
        2    5.2   17.4   48.7  568.8 ^ load_slew14538/Y (BUFx6f_ASAP7_75t_SL)
                                -178.1   slack (VIOLATED)

Half of the cycle went in the register's output wire and its six
repeaters before the first gate of the round. The credit counters missed
by 127.1 ps, the total negative slack was -26.1 ns, and the trial global
route's congestion total was 20,261 against the base's 1,772. The
scheduler must therefore stay compact at the centre, and the trial is not
kept.

CI time
-------

The final configurations' ``--only lock,design,bench,mutants,coverage``
took 292 s for the partition and 639 s for the plane with a stand-in patch
and 4 threads, against 274 s for the base partition's. At CI's 8 threads
that adds about 9 minutes to the 18.5 that CI took, so CI runs only ``make
final-source`` and the lock and design checks of both final configurations
(36 s each). With the real patches the bench fails until its own patch
exists (``ID at 0x000: read 58425301, expected 58425300``).

Checks on the placed netlists
-----------------------------

Trial copies of the final configurations that read the placed DEFs were
run with ``--only`` on the final partition of run 130 and the final plane
of run 132:

* ``frozen`` on the partition passed pins, pin order and outline against
  run 060's final DEF. On a copy of a placed DEF from the stand-in patch,
  with ``eg_credit[0]`` moved by 10 um, it failed ``pins`` and
  ``pin_order``.
* ``crossings`` passed on both levels, on the plane with every entry used,
  the four of the threshold handshake among them.
* ``structure`` found every unread input listed on both levels and failed
  only on ``scan_out[0]`` and ``scan_out[16]``, whose nets keep the port's
  name until the final ECO renames them, as in the base revision.

With ``REVISION=final`` the scheduler unit test passed 252,083 checks and
the reset check read the final ``ID`` (0x5842_5301), both run inside the
patched copy.

What was not done
-----------------

The final partition was not taken past placement, and the final plane was
not placed in its floorplan. No final sign-off, views or own checks have
run, and ``make handoff`` has not run. ``runs/signoff.csv`` has no rows for
the final configurations yet, so their first whole run must be recorded.
