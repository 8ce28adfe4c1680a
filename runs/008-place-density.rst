Placement density of the partition
==================================

With the scan chains in order (run 004), the partition still overflowed a
trial global route by 36,000 tracks, mostly where M6 alone crosses the two
stacks between the bank channels and the east stack. The placer spread
each unit over its channel at the target density of 0.62, so that more
wires ran across the stacks. Runs 006 to 008 changed only
``PLACE_DENSITY``.

============ =========== ========== =========== ===========
Density      Track usage Overflow   Worst slack Total slack
============ =========== ========== =========== ===========
0.55         67.9%       37,550     -23 ps      -40 ps
0.62         67.3%       36,000     -14 ps      -56 ps
0.70         62.7%       26,524     +19 ps      0
0.78         65.6%       29,147     -42 ps      -103 ps
============ =========== ========== =========== ===========

0.70 is kept. Each value was placed once, so the spread between seeds is
not known, and the trend rests on four points.

Placed partition
----------------

At 0.70 the trial global route reads::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M3              244728        178872           73.09%             0 /  5 / 6334
   M5              481959        301077           62.47%             0 /  4 / 7190
   M6              304080        225623           74.20%             4 /  0 / 12154
   Total          1356859        851347           62.74%            10 /  9 / 26524

Slack at the slow corner, ideal clocks, placement parasitics, 5% derates
and 33 ps of uncertainty, before any timing repair:

========================================================== ========
Path kind (``make report``)                                Slack
========================================================== ========
Own link register to ``lk_col_out`` (the worst path)       +19.3 ps
Relay hop, ``lk_col_in`` to ``lk_row_out[511:256]``        +29.9 ps
16-to-1 select, ``lk_row_in`` to ``select_data_q``         +52.2 ps
Between registers (grant to the queue's second pointer)    +67.2 ps
Head lookup, grant register to the buffer addresses        +188.3 ps
========================================================== ========

The placed partition holds 21,362 cells and taps at 55.2% of the free
core, 1,440 of them SLVT (6.7%). The flow check, the floorplan check and
the equivalence of the placed netlist with the RTL pass.

What was not checked
--------------------

Hold is not timed before the clock tree. The overflow that is left lies
over the stacks between the channels and over the east stack beside the
row hop pins; detailed routing has not been tried.
