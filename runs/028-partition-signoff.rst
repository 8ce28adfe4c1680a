First sign-off of the partition
===============================

The partition of commit c80fbb0 was taken from synthesis to GDS with the
floorplan of run 027 and the continued detailed route, which left 6
violations. The whole sign-off (``signoff run signoff/xbs_group.toml``, 27
minutes, 8 threads) gave SIGNOFF FAIL with 22 checks passed::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   8 of 13 items passed
           fail slew/func/SS: 22 pins over; worst u_cell_buffer.read_pair_q[0]$_DFFE_PP_/SE 0.4764 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: eg_credit[2], ig_data[82]
   FAIL  routing      5 of 7 items passed
           fail rules/Metal_Spacing/M4: 4 ... u_cell_buffer.g_pair[0].g_half[0].u_sram.u_macro at 18.288 85.660 um
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.085 % (at most 0.75), 14.6 mV at _20243_ (38.286, 144.99)
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: ... xbs_counters.sv:240: Assertion failed ... counter memory read and write in one cycle
   FAIL  clocks       7 of 10 items passed
           fail port_skew/func/SS/clk: 0.063505 ns (at most 0.05555), ... 1 of 1415 port registers over
           fail slew/func/TT: 158.1 ps (at most 60) ... 139 of 5372 pins over
   figures: setup_slack_ns=0.018323 hold_slack_ns=0.011747 power_mw=143.15 cell_area_um2=3880.4

Causes and fixes
----------------

======================== ================================================ ==========
Miss                     Cause                                            Fix
======================== ================================================ ==========
Scan enable slew         The functional SDC holds ``scan_en`` at 0, and   339593c
                         design repair leaves a constant net unbuffered
Bare ports               Repair at placement took out two port buffers    f287d76
Routing                  Wires into the seam between two stacked buffer   open
                         macros on M4, and three end-of-line faults on M5
Drop                     The register files' supply bars meet one or two  339593c,
                         M5 straps; M6 straps at 10.8 um since run 024    to be run
Clock slew and port skew Memory clock pins hung on register leaves        339593c
                         slowed those leaves and their registers
Gate-level runs          RTL assertions fire in the first edges after     open
                         power-up, before the synchronized reset arrives
Record                   No row in ``runs/signoff.csv`` yet               open
======================== ================================================ ==========

The clock report of the next run with memory buffers of their own gave
skews of 37.8 ps at SS and 33.1 ps at FF, against 78.7 ps at SS here.

What was not checked
--------------------

The plane was not signed off, so the partition's views were not judged at
the top, and the flat timing across both levels was not run.
