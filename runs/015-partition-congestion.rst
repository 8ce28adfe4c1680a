Congestion of the placed partition
==================================

The placed partition of run 012 meets timing, but its trial global route
(``make NAME=xbs_group report``) leaves 28,184 tracks of overflow. Detailed
routing cannot start until that is near zero. Runs 015 and 016 each tried
one change, in a copy of the flow under ``build/congestion``. The copy
passes the copied flow files through ``CONFIG`` and a separate ``BUILD``
on the make command line. An unchanged copy gave a placed DEF identical to
that of run 012, so the figures below differ only by the change.

Cause
-----

The overflow lies on M6 over the two middle stacks and the east stack, and
on M3 and M5 in channel B::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M3              245072        178380           72.79%             0 /  4 / 5372
   M5              478623        298059           62.27%             0 /  3 / 5866
   M6              304080        230528           75.81%             3 /  0 / 15457
   Total          1353816        854753           63.14%             9 /  7 / 28184

The router puts the tightest gcell at (78.7, 96.9) um, at 150% of what
detailed routing can fill, with 35.7% of the die above 100%.

Every macro blocks M1 to M4, so M6 is the only horizontal layer over a
stack. M6 has 15.6 tracks a micron. The M6 straps take about 12% of them,
and the platform's layer adjustment of 0.25 holds back a quarter of the
rest. That leaves about 10.3 tracks a micron for signals.

The placed design has 1,063 nets that cross the east stack. Of these,
1,024 are the row hops, whose pins lie in 98.2 um of the east edge (10.4 a
micron). The east stack is therefore full from the row hops alone.
Another 1,082 nets cross the two middle stacks. These are mostly data of
the cell buffer, the crossbar slices and the queue manager running between
the two channels, together with the input and output buffers of the hop
paths. Because 990 of them have their lowest pin below y = 100 um, they
crowd the lower two thirds of the middle stacks. Where a net climbs to a
free M6 track further north, it does so on M3 and M5 in channel B, and the
register files of bank group B (from y = 97.2 um) narrow that channel to
two strips of about 5.7 um on M1 to M4. The tightest gcell sits at the
foot of those register files.

Summed by area from ``congestion.rpt`` (all layers, 27,382 of the 28,184
tracks fall inside the areas listed), the overflow of run 012 is 10,264
horizontal over the middle stacks, 3,331 horizontal over the east stack,
10,152 vertical in channel B and 1,857 horizontal in the band below the
stacks.

Trials
------

Run 015 lowers the global-route adjustment on M5 and M6 from 0.25 to 0.10
and keeps 0.25 on M2 to M4. Over the macros these two layers carry no pin
access, which is the main reason for the reserve. The setting is read at
the floorplan, so placement sees the same capacity as the router.

Run 016 keeps the adjustment and moves the 1,024 row hop pins to M6 alone,
at 0.128 um (two M6 tracks) from 34.0 um to 164.9 um. This spreads the
crossing of the east stack over 131 um of its height.

=============================== ============ ============ ============
Figure                          012 (before) 015          016
=============================== ============ ============ ============
Overflow on M2                  820          304          1,249
Overflow on M3                  5,372        5,674        2,952
Overflow on M4                  669          268          1,062
Overflow on M5                  5,866        2,909        3,474
Overflow on M6                  15,457       1,919        19,514
Overflow, total                 28,184       11,074       28,251
Track usage                     63.1%        56.1%        65.4%
Over the middle stacks (H)      10,264       1,137        15,375
Over the east stack (H)         3,331        472          953
In channel B (V)                10,152       8,296        5,451
Worst slack after placement     +9.1 ps      +6.8 ps      -33.3 ps
Total negative slack            0            0            -149.9 ps
Relay hop                       +9.1 ps      +6.8 ps      -24.5 ps
Own link register to hop output +23.6 ps     +16.4 ps     -33.3 ps
16-to-1 select                  +89.7 ps     +95.2 ps     +5.1 ps
=============================== ============ ============ ============

Run 015 removes most of the overflow over the stacks and keeps every path
kind met. What remains is vertical, on M3 and M5 in channel B::

   M3              245072        177001           72.22%             0 /  4 / 5674
   M5              536911        288761           53.78%             0 /  2 / 2909
   M6              394024        233566           59.28%             1 /  0 / 1919
   Total          1502039        842727           56.11%             7 /  6 / 11074

The tightest gcell is now at (82.1, 96.9) um, at 154%.

Run 016 relieves the east stack but not the total. The placer follows the
row hops north, so more nets cross the middle stacks, and the relay hop and
the own links lose 34 to 57 ps on the longer wires to the upper pins. It
would also move pins that the plane depends on. It is rejected.

Recommendation
--------------

The partition should give the router an adjustment of 0.10 on M5 and M6
(a ``FASTROUTE_TCL`` of its own, as in run 015). This is not yet adopted.
It does not bring the overflow near zero. The 11,074 tracks that are left
lie in channel B at the foot of the bank group B register files, and that
vertical traffic is the next thing to address.

What was not checked
--------------------

Detailed routing was not run, so it is not known whether it can fill 90%
of the M5 and M6 tracks over the macros. Each trial was placed once, and
the placement is deterministic, so the spread between seeds is not known.
The flow check, the floorplan check and the equivalence check were not
run on the trials, and hold is not timed before the clock tree. No flow
file in the repository was changed.
