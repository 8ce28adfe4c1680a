Second sign-off of the partition
================================

The layout of this run was built from commit c80fbb0 with the memory clock
buffers of commit 339593c in its clock-tree hook, but not yet that commit's
scan enable tree and port buffers. Its detailed route left 7 violations.
The whole sign-off (``signoff run signoff/xbs_group.toml --record``, 25
minutes, 8 threads) gave SIGNOFF FAIL with 20 checks passed, and wrote the
first row of ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   8 of 13 items passed
           fail slew/func/SS: 66 pins over; worst u_cell_buffer.read_pair_q[0]$_DFFE_PP_/SE 0.4977 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: eg_credit[2]
   FAIL  routing      5 of 7 items passed
           fail rules/Metal_Spacing/M4: 5 ... _05629_ and inst:u_cell_buffer.g_pair[0].g_half[0].u_sram.u_macro at 18.287 85.660 um
           fail rules/Short/M4: 1 ... _05629_ and inst:u_cell_buffer.g_pair[1].g_half[0].u_sram.u_macro at 18.275 85.696 um
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.8543 % (at most 0.75), 13 mV at _20051_ (38.394, 146.61)
           fail drop/VSS: 2.1113 % (at most 0.75), 14.8 mV at hold5959 (38.394, 145.26)
   OPEN  bench        14 of 15 items passed
   OPEN  gatesim      22 of 24 items passed
   ERROR coverage, mutants: the fairness run does not pass on the clean RTL
   figures: setup_slack_ns=0.000724 hold_slack_ns=0.009556 power_mw=142.89 cell_area_um2=3838.3

Against run 028
---------------

================= =================================== ===================================
Check             Run 028                             Run 030
================= =================================== ===================================
clocks            port skew 63.5 ps, leaf slew 158 ps FAIL → PASS, 10 of 10
gatesim           0 of 24 (assertions before reset)   22 of 24, the two listed fairness runs
electrical        22 SE pins, 2 bare ports            66 SE pins, 1 bare port
ir, VDD           2.085%                              1.854%
routing           7 violations                        6 violations
setup, hold       +18.3 ps, +11.7 ps                  +0.7 ps, +9.6 ps
================= =================================== ===================================

The memory clock buffers cleared the clock check. The bench's assertions are
held off until the reset has reached the logic, which cleared the gate-level
runs but the fairness case of review finding R12, listed in
``signoff/pending``. Coverage and mutants are taken only when every bench run
passes on the clean RTL, so the same case keeps them from running; the rows
for them were added to the pending list after this run started.

The router's remaining faults lie on M4 at the seam between the two buffer
macros of a stack, where the pin of the upper macro nearest the seam is
reached past the corner of the lower one. The drop is worst beside the
register files of bank group A. The scan enable tree and the port buffers
of commit 339593c were left out of this layout because the layouts built
with them (runs 031 and 032) ended with 112 and 113 router violations, shorts
among them, which the extraction refused.
