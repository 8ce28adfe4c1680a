Supply grid of the top
======================

On run 060's layout ``make ir-top`` read 1.101% on VDD and 1.115% on VSS
against the top's 1.1% (run 101). Runs 106 to 117 find where that drop
builds up, change the grid in ``flow/xbs_plane/pdn.tcl``, and lay out the
plane again with it. The top now reads 0.827% on VDD and 0.766% on VSS.

Where the drop builds up
------------------------

To try a grid without a new layout, the supply nets and bump pins were
removed from run 060's routed DEF and built again by a trial copy of the
grid script, and ``make ir-top`` was run on the result with run 060's
power table. With the unchanged script this gives 1.101% and 1.115%, the
figures of run 101 (run 106). Signal wires are not checked in such a
what-if.

On VDD the partitions' crossings read 4.2 to 4.4 mV on average and 7.7 mV
at worst, at the east end of ``u_group1``'s busiest pin::

   ir top: u_group0 VDD: 16 M6 pins, 176 crossings at 0.455 to 1.112 mW each
   ir top: VDD: FAIL (1.101% against 1.1%, 7.7 mV at ir_load_u_group1_VDD_34 (120.5760, 55.4630))

The part above the average is local. A crossing of a partition pin with an
M7 strap had six V6 cuts of 8.2 ohm each, 1.37 ohm in all, and at 1.1 mW
(1.6 mA) that alone is 2.2 mV. The V7 arrays to M8 have 147 cuts and
count for little.

On VSS the counter memory ``u_count_ram1`` read 7.8 mV while the cells
beside it in the north strip read 4.3 mV. The analysis puts a memory's
current on each of its 29 M4 supply bars at the memory's centre column.
From there it runs along the 0.096 um bar to the nearest core M5 strap of
its net, about 1 um away at a pitch of 2.16 um, through two V4 cuts.

Change
------

The first trial put the M7 straps over the partitions every 5.4 um and
laid M5 pairs every 0.54 um over the counter memories. It met the drop,
but moved 1,040 pass-through pins (see "Failed trials"). The grid that is
kept instead packs the V6 cuts of every crossing 80 nm apart in both
directions, 21 in place of 6, with the M7 straps where they were. The
deck asks 45 nm between V6 cuts and 11 nm of M6 around them, and these
cuts stand 48 nm apart inside the same 0.544 um by 0.288 um crossing. The
memories keep their M5 pairs every 0.54 um, which stop 1.2 um inside both
long edges, so that no pair lies over the signal pins of either
orientation.

=====================================================  ==========  ==========
Grid, what-if on run 060's layout                      VDD         VSS
=====================================================  ==========  ==========
as run 060 (run 106)                                   1.101%      1.115%
M7 every 5.4 um (run 107)                              0.791%      1.115%
memory pairs every 0.54 um alone (run 108)             1.101%      0.981%
M7 every 5.4 um, memory pairs every 0.54 um (run 111)  0.701%      0.718%
21 V6 cuts, memory pairs every 0.54 um (run 113)       0.826%      0.766%
15 V6 cuts, memory pairs every 0.54 um (run 113)       0.834%      0.802%
9 V6 cuts, memory pairs every 0.54 um (run 113)        1.081%      0.878%
=====================================================  ==========  ==========

With 21 cuts the worst VDD point is still the east end of ``u_group1``'s
busiest pin, and the worst VSS point a crossing of ``u_group0``. The
memories read 0.57% and 0.70%. The 9-cut array gains far less over 6 cuts
than its cut count suggests, which was not followed up.

Routed plane
------------

``make NAME=xbs_plane THREADS=4 final`` laid out the kept grid on the
partition views of run 060 (run 114). Detailed routing ended with no
violation, and all 3,489 pins and the 260 bump sources are those of run
060, so ``signoff/xbs_plane.toml`` keeps its sources. The sign-off's power
and drop (run 115), the own drop check on that power table (run 116) and
the sign-off's slack, routing, electrical and grid checks (run 117) gave::

   ir top: VDD: ok (0.827% against 1.1%, 5.8 mV at ir_load_u_group1_VDD_34 (120.5760, 55.4630))
   ir top: VSS: ok (0.766% against 1.1%, 5.4 mV at ir_load_u_group0_VSS_53 (33.6800, 319.3050))
   PASS  routing      6 of 6 items passed, 666 s
   PASS  electrical   13 of 13 items passed, 744 s
   PASS  slack        36 of 36 items passed, 744 s
   figures: wire_length_um=5.1832e+05 period_ns=1.111 setup_slack_ns=0.036285 hold_slack_ns=0.009037

===================================  ==============  ==============
Figure                               Run 060         Runs 114 to 117
===================================  ==============  ==============
Top's drop, ``make ir-top``, VDD     1.101%          0.827%
Top's drop, ``make ir-top``, VSS     1.115%          0.766%
Both levels, ``make ir-sum``         2.677%, 2.760%  2.402%, 2.410%
Sign-off's model, VDD and VSS        5.615%, 4.388%  4.540%, 3.218%
Top's cells at the workload          29.0 mW         29.4 mW
Router violations                    0               0
Global route congestion total        2,471           2,514
Wire length                          513,501 um      518,322 um
Setup at SS, func                    +40.8 ps        +36.3 ps
Setup at SS, shift                   +168 ps         +97.2 ps
Hold at FF                           +12.3 ps        +9.0 ps
===================================  ==============  ==============

Run 060 was laid out with 12 threads and run 114 with 4, and the router's
results follow the thread count, so the timing and wire figures differ by
more than the grid explains. The worst setup path is now the output
``u_group0/eg_data[30]``, behind four hold buffers. The flow's own final
report put that path at -30.3 ps, where the sign-off's timing, which
counts the port budget from the mean clock arrival, gives +36.3 ps. With
a partition at 1000 mW the check still fails, at 5.705% and 5.324%, and
``make test-own-check-cases`` caught all 31 of its broken cases on this
layout (run 118).

Failed trials
-------------

M7 straps every 5.4 um, with the memories' pairs (runs 111 and 112),
routed with no violation and passed the same four sign-off checks, at
0.700% and 0.718%. But ``flow/xbs_plane/pins.tcl`` places the
pass-through pins on the M7 tracks that are clear of supply shapes over the
whole height of the plane, and the new straps took 1,040 of those tracks,
so 520 bits of ``pt_in`` and ``pt_out`` moved by 0.13 to 3.3 um. The
neighbouring blocks fix those pins, so that grid was not kept. Straps at
5.4 um outside the three pass-through bands would keep the pins in place,
but could not reach the busiest crossings by the vertical arm, which lie
under the middle band. They were not tried.

Memory pairs every 1.08 um over the whole memory (run 109) put a pair over
the east-edge signal pins of the mirrored ``u_count_ram0``, where 56 M4 to
M5 vias could not be placed. Pairs at 1.08 um kept inside the edges read
0.874% on VSS (run 110), because the memory's current enters each bar at
its centre column, up to 0.68 um from the nearest strap.

The first sign-off power run of run 112's layout had no partition run
beside it, so the partitions counted at 0 mW and its drop passed at
29.9 mW in all. Neither figure is used.

What was not checked
--------------------

The sign-off's DRC (``--only drc``) was started on run 114's layout and
stopped after 113 of its 208 windows, so it gave no verdict. In those
windows the deck's markers fall in the same classes as in the same windows
of run 060, with 522 of V6.M7.AUX.2 against 174, and 118 of M4.S.2 against
120. The 21-cut V6 arrays and the denser M5 over the memories are
therefore judged by the deck's rules, not by a finished run. LVS, the
record check and a whole sign-off were not run. The layout was made with
4 threads, and ``make signoff`` lays the plane out with 12. The final
revision's drop is estimated by scaling the base revision's by 8%, about
0.89% on VDD. The partitions' own drop and current split are those of run
060, since the partition was not laid out again.
