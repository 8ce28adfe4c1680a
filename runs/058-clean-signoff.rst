Whole sign-off from a clean checkout
====================================

``make signoff THREADS=6`` was run in a fresh clone, with an empty build
folder, three times: at c8b599b (run 053), at 372fd8c after the changes
below (run 058, stopped in the plane's sign-off), and at e62f65e (run 060).
The target lays out the partition with 4 threads and signs it off, lays out
the plane with 12 threads on the partition's new views and signs it off,
and then runs the own checks. A whole run took about two hours, most of it
in the two sign-off runs.

Run 053 rebuilt both levels to the netlists and DEFs of runs 042 and 048,
and the sign-off's record check found all 16 recorded figures equal. Both
levels came out OPEN, every miss on the pending list: the partition with
25 checks passed (routing, ir and electrical open), the plane with 25
(ir, drc, electrical and levels open). The own checks passed 8 of 9, the IR
sum failing at 8.268% on VDD.

Routed ECO of the partition
---------------------------

The partition's final stage now starts with an ECO on the routed database
(``flow/xbs_group/route_eco.tcl``, run 056). It gives the drivers of the
four scan outputs and of seven functional outputs BUFx6f, buffers three
scan outputs again near their pins, where their drivers stood 110 to 230 um
away, and splits the one scan enable leaf with over 200 um of wire. Only the
16 changed cells are legalized, and the 31 nets on their pins or in the
route stage's violations between nets are routed again.

====================================  ===============  ===============
Figure                                Run 042          Run 056
====================================  ===============  ===============
Slew over 0.32 ns at SS               3 SE pins        none (0.311 ns)
Router faults                         9                4
Setup at SS                           +32.3 ps         +31.3 ps
Hold at FF                            +10.3 ps         +10.3 ps
``scan_out[0]`` in the slow view      340 ps           27 ps
====================================  ===============  ===============

The 4 faults left lie at the seam between the two macros of a stack, where
the upper macro's lowest pin stands within M4 spacing of the lower macro.
Routed again, they stayed and the router left shorts nearby, so the ECO
leaves them.

Drop of the top
---------------

The sign-off's drop analysis of the plane reads 6.692% on VDD. Its grid
netlist (``write_pg_spice``) shows why: each partition is one instance, and
its whole current, 205 mA, sits on one node tied by 1 mOhm to each of its
16 M6 supply pins at the partition's centre column. With only one
partition loaded the drop was 6.50%, of which 15 mV lay between that node
and the nearest M7 strap. M7 straps at a quarter of the pitch still read
5.5%. A partition's current reaches the top through every via between its
M6 pins and the top's M7 straps, so ``make ir-top`` spreads it evenly over
the 176 crossings of each rail and reads the rest of the plane as the
sign-off does. It gives 1.530% on VDD and 1.135% on VSS on the layout of
run 048, and fails with a partition load of 1000 mW or with no crossings.
The pending rows of the plane's drop start with ``tool:``.

With that model the M8 mesh decided the rest: M8 pairs every 5.4 um in place
of 10 um took the top to 0.910% and 0.887% (trial 057), and the plane still
routed with no violation. The bump sources of the sign-off configuration
were generated again from the new pins.

Partition grid trials
---------------------

On the routed partition of run 036, the drop analysis with M5 straps at
2.7 um and an M6 pair along the north edge read 0.69% on VDD and 0.71% on
VSS, within the partition's 0.75%. Laid out again, each change before
placement moved the placement far more than the change itself:

======  ===========================================  ==========  ==========
Run     Change                                       Congestion  Relayed
                                                     total       links
======  ===========================================  ==========  ==========
036     (the signed-off layout)                      1,686       -4.8 ps
052     M5 at 2.7 um, north M6 pair, seam row        13,354      -213 ps
054     M5 at 2.7 um over the register files only,   7,111       -97 ps
        north M6 pair, seam row
055     one row between the macros of a stack alone  5,863       -62 ps
======  ===========================================  ==========  ==========

Congestion is the global route's total after its repair, and the relayed
links' slack is the worst path at global route. All three were stopped. The
partition's drop stays open at 1.576%.

Reset bypass in the shift mode
------------------------------

Run 058's partition came out as in run 056, OPEN with 26 checks passed
(routing with the 4 seam faults, and ir). Its plane failed slack in the
shift mode at SS::

   FAIL  slack        35 of 36 items passed
           fail setup/shift/SS: -0.078967 ns (at least 0), rst_n to
           u_counters.ingress_cell[1]$_SDFF_PP0_/D; 3 of 11006 endpoints miss

In the shift mode ``test_mode`` bypasses the reset synchronizers, and the
specification bounds ``rst_n`` to every reset flop by the same 1,111 ps.
The flow timed the functional mode only, where ``test_mode`` is held at 0
and the bypass is not a path, so repair never saw it, and run 048 met it by
chance. Repair after the clock tree and the final ECO of the plane now
release ``test_mode`` while they work (``REPAIR_TEST_MODE_FREE``). The
trial of that change (run 059) gave +168 ps in the shift mode at SS, with
the functional setup at +40.8 ps and hold at +12.3 ps. The same run showed
that the plane's slew now passes, so its pending row was removed; run 058's
electrical check had failed only on that row.

Run 060
-------

The partition came out with the same netlist and DEF as in run 058, OPEN
with 26 checks passed. The plane passed every check that run 058 had failed,
and its verdict is FAIL on the record check alone, whose wire length was
recorded before the M8 change::

   PASS  electrical   14 of 14
   PASS  slack        36 of 36
   PASS  routing      6 of 6
   PASS  lvs          7 of 7
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 5.6153 % (at most 2.25), 39.3 mV at u_group1 (65.916, 104.063)
   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 46 of 'Min. horizontal spacing between M4 : 40nm'
   FAIL  record       16 of 17 items passed
           fail wire_length_um: 5.135e+05, recorded as 5.4235e+05 (within 1.08e+04)
   figures: setup_slack_ns=0.040803 hold_slack_ns=0.012331 power_mw=603.55
            synth_cells=12335 cell_area_um2=2811.9

The routing figures were recorded again from this layout (``signoff run
signoff/xbs_plane.toml --only routing --record``); the plane's whole
sign-off was not run again after that.

===================================  ==============  ==============
Figure                               Run 053         Run 060
===================================  ==============  ==============
Partition router faults              9               4
Partition slew over 0.32 ns          3 pins          none
Plane slew over 0.32 ns              16 pins         none
Plane setup, shift at SS             +98.4 ps [#]_   +168 ps
Plane setup and hold, func           +41.2, +15.0    +40.8, +12.3
Top's drop, sign-off's model         6.692%          5.615%
Top's drop, ``make ir-top``          1.530%          0.911%
Both levels' drop, ``make ir-sum``   3.105%          2.486%
M4 spacing faults at memory pins     38              46
Own checks                           8 of 9          10 of 10
===================================  ==============  ==============

.. [#] Run 048's layout met the bound without the flow timing it; run
   058's missed it by 79 ps.

The own checks ran on run 060's layouts: both levels' chains shift (4 and
20), flat timing gives +60.4 ps of setup at SS and +1.8 ps of hold at FF
(the top's own figures are +40.8 ps and +12.3 ps; the flat hold path is the
top's own ``pt_in[55]`` input), grant to first egress beat is 9 cycles,
utilization 51.4%, channels 11.97 and 11.87 um, and the SLVT share 11.3% of
the partition and 9.7% of the plane.

What was not done
-----------------

The partition's drop and its seam faults need a layout that places the
relayed links and the channels' cells robustly against small changes
before placement; none was found this session.
