Partition sign-off with the final ECO
=====================================

The layout of run 036 (commit cc6c090's flow, built with 4 threads) was
signed off twice: as routed (run 041), and after the final ECO of commit
420ad8f, which runs on the routed database before the final report (run
042). Both ran ``signoff run signoff/xbs_group.toml -j 8``, about 19 minutes
each; run 042 added ``--record``.

Run 041
-------

19 checks passed, slack among them. Four failures had one cause::

   FAIL  structure    loop: 2 combinational loops ...: (_31370_), (port_buffer_17)
                      drivers: 4 nets with drivers that can fight ...: lk_row_out[190],
                      lk_row_out[1], lk_row_out[39], sc_req_prio[0]
   FAIL  equiv        loops: only in the final netlist: the loop through lk_row_out[39] ...
   FAIL  gatesim      final/test=permutation: ... egress 6: cell with bad tag or checksum
   ERROR power, ir    the workload test=workload fails on the final netlist

The clock tree's repair gives each output port that meets logic directly a
buffer of its own, and moves the port to a new net. The old net kept the
port's name, and the netlist that the sign-off writes from the DEF then
joins the two nets: a loop through the buffer, two drivers on the port, and
wrong data on four ports in the gate-level runs. The scan enable tree left
69 SE pins at up to 0.384 ns, against the library's 0.32 ns.

Final ECO
---------

The ECO (``flow/common/final_eco.tcl``) renames every net that carries a
port's name without being that port's net, swaps the 313 cells of the scan
enable tree to their SLVT twins, which have the same layout, and swaps cells
of paths within 5 ps of setup to SLVT where hold allows. No wire changes.
On this layout it renamed 4 nets and found only the two relay paths of run
036 under the margin, whose cells were already SLVT.

Run 042
-------

SIGNOFF FAIL with 24 checks passed::

   PASS  structure    7 of 7
   PASS  equiv        6 of 6
   PASS  slack        36 of 36
   PASS  gatesim      24 of 24
   PASS  power        3 of 3
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst
             u_crossbar_slice.g_egress[2].u_egress_port.select_data_q[31]$_DFF_P_/SE
             0.3333 ns (at most 0.32)
   FAIL  routing      5 of 8 items passed
           fail rules/Lef58EolKeepOut/M5: 3 ... at 80.061 93.378 um
           fail rules/Metal_Spacing/M4: 5 ... _05629_ and inst:u_cell_buffer.g_pair[0]
             .g_half[0].u_sram.u_macro at 18.287 85.660 um
           fail rules/Short/M4: 1 ... at 18.275 85.696 um
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.5756 % (at most 0.75), 11 mV at
             u_queue_manager.g_next[1].u_next_rf.u_macro (82.964, 110.452)
           fail drop/VSS: 1.6441 % (at most 0.75), 11.5 mV at
             u_queue_manager.g_next[1].u_next_rf.u_macro (82.964, 110.068)
   figures: setup_slack_ns=0.032257 hold_slack_ns=0.010271 power_mw=143.63
            cell_area_um2=3824.6 synth_cells=18558

================ ===================== =====================
Check            Run 030               Run 042
================ ===================== =====================
passed           20                    24
setup, hold      +0.7 ps, +9.6 ps      +32.3 ps, +10.3 ps
electrical       66 SE pins, 1 port    3 SE pins
routing          6 faults              9 faults
ir VDD, VSS      1.854%, 2.111%        1.576%, 1.644%
power            142.9 mW              143.6 mW
gatesim          22 of 24              24 of 24
================ ===================== =====================

The sign-off's setup slack, +32.3 ps, is 46.7 ps better than the flow's
own figure for the relay with the HB output buffer, -14.4 ps.

What is left
------------

Three SE pins on one leaf of the scan enable tree are 4% over the slew
limit; the tree's repair has no slew margin. Five of the routing faults are
at the stacks' seams (run 036), three are end-of-line faults on M5 beside
the register file of channel B. The drop is worst at the next-pointer
register file of channel B, which only one M5 strap crosses; the regular M5
straps at an offset of 2.72 um cross each register file twice, which is
tried next. The partition clock report (``make clock-report``) gives a skew
of 54.9 ps at SS and 43.7 ps at FF over 5,372 registers and 12 memory pins.
