Drop of the top with pin currents and workload power
====================================================

``make ir-top`` stands in for the sign-off's drop analysis of the plane,
which lumps each partition's current. Runs 100 to 104 were made on the
layouts of run 060 and its sign-off outputs. In them the check takes each
partition pin's own current and the top's workload power, and the
sign-off's analysis of both levels was run again with the current limits.

The sign-off's model
--------------------

The plane's sign-off analysis (``signoff run signoff/xbs_plane.toml --only
power,ir``, run 102) reads the same as in run 060::

   OPEN  ir           0 of 2 items passed, 452 s
           fail drop/VDD: 5.6153 % (at most 1.1), 39.3 mV at u_group1 (65.916, 104.063)
           fail drop/VSS: 4.3879 % (at most 1.1), 30.7 mV at u_group0 (65.916, 281.505)

Its analysis script differs from run 060's in its paths alone, and its
resistor currents (``ir/VDD.current.csv``) are the same as run 060's byte
for byte, so the model still lumps each partition's current. The grid
netlist of the same layout (``write_pg_spice`` in OpenROAD, with each
partition at 143.6 mW) joins a whole partition at one node at its centre,
with 1 mOhm to one node on each of its 16 M6 pins. For ``u_group1``, whose
centre is the place of the worst drop::

   R160692 ITermNode_M1_65916_104063 Node_M6_65916_23063 R=1.000000e-03
   R160693 ITermNode_M1_65916_104063 Node_M6_65916_33863 R=1.000000e-03
   R160694 ITermNode_M1_65916_104063 Node_M6_65916_44663 R=1.000000e-03
   ...
   R160707 ITermNode_M1_65916_104063 Node_M6_65916_185063 R=1.000000e-03

In the sign-off's own resistor currents, the M6 segments that leave those
16 nodes carry 205.2 mA in all, which is the partition's 143.6 mW at 0.7 V::

   M6,55.9520,23.0630,M6,65.9160,23.0630,2.220e-03
   M6,65.9160,23.0630,M6,66.7520,23.0630,1.118e-02
   M6,65.9160,33.8630,M6,66.7520,33.8630,1.219e-02

The netlist writer stopped with an internal error (``map::at``) before it
wrote the current sinks, so the netlist shows the joins but not the current.
The pending rows of the plane's drop stay ``tool:`` rows.

The partition's analysis (run 103) reads 1.576% on VDD and 1.644% on VSS
at its 16 M6 pins, now within its 1.9%. It fails only because its two
pending rows have nothing under them, so they were removed.

Pin currents and workload power
-------------------------------

The check had two simplifications. First, the top's own cells drew their
power at the default switching activity, 16.7 mW. The plane's sign-off
power check runs the bench's workload and gives them 29.0 mW: 23.0 mW of
cells and the Liberty power of the two ``fakeram7_128x64``, and 3 mW more
for each memory from the specification's limits. The check now reads the
per-instance table of that run (``power/instances.tsv`` in the plane's
sign-off folder) and adds each memory's 3 mW, so its analysis counts
603.5 mW in all, as the sign-off does. The table must name every instance of
the layout with the same cell, and nothing else.

Second, every crossing got an equal share, 0.816 mW. In the partition's own
drop analysis the 16 pins of a rail carry 7.1 to 17.5 mA. The six pins
from 110 um to 153 um up the partition's own frame carry about 17 mA each,
and the seven from 12 um to 78 um about 10 mA. The check now sums
the current that enters the partition's grid from each M6 pin in that
analysis (``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` in the
partition's sign-off folder) and splits each pin's share of the
partition's power evenly among the pin's crossings. Every M6 node of those
files must lie on a pin of the abstract, and every pin must carry current::

   ir top: top's own cells: 28.99 mW at the workload activity
   ir top: xbs_group VDD: 16 M6 pins carry 205.2 mA in .../signoff/xbs_group/ir/VDD.current.csv, 7.15 to 17.48 mA a pin
   ir top: u_group0 VDD: 16 M6 pins, 176 crossings at 0.455 to 1.112 mW each
   ir top: VDD: FAIL (1.101% against 1.1%, 7.7 mV at ir_load_u_group1_VDD_34 (120.5760, 55.4630))
   ir top: VSS: FAIL (1.115% against 1.1%, 7.8 mV at u_count_ram1.u_macro (156.0970, 386.5000))

=================================  ==================  ==================
Figure                             Run 100             Run 101
=================================  ==================  ==================
Top's own cells                    16.7 mW (default)   29.0 mW (workload)
Load at a crossing                 0.816 mW            0.452 to 1.114 mW
Top's drop, VDD                    0.911%              1.101%
Top's drop, VSS                    0.887%              1.115%
Both levels, VDD (``ir-sum``)      2.486%              2.677%
Both levels, VSS (``ir-sum``)      2.531%              2.760%
=================================  ==================  ==================

Two copies of the check, each with one of the changes, were run once on
the same layout and not kept. They show which change moved which rail:

===============================  ==================  ==================
Loads at the crossings           Default activity    Workload activity
===============================  ==================  ==================
Equal shares                     0.911%, 0.887%      0.883%, 1.115%
Each pin's own current           1.095%, 0.980%      1.101%, 1.115%
===============================  ==================  ==================

On VDD the pin currents decide. The worst point moves to the east end of
the 17.5 mA pin of ``u_group1``, beside the vertical arm. On VSS the top's
own power decides. The worst point moves to the counter memory
``u_count_ram1`` in the north strip, which now draws 5.6 mW (2.6 mW of
Liberty power at the workload and the limits' 3 mW) against 2.6 mW before.

The top now misses its 1.1% on both rails, by 0.001 points on VDD and
0.015 points on VSS. The two levels still add to less than 3% on each rail.
The miss stands on the pending list as ``ir-top``. The top's grid was not
changed.

Broken cases
------------

``make test-own-check-cases`` runs the top's drop on a power table and pin
currents that it writes itself, since no sign-off output exists on the
placed levels. Six cases were added: no power table, the partition's table,
a table with another cell on one instance, no pin currents, pin currents
1 um off the pins, and a pin without current. All 31 cases were caught on
the placed and on the final levels of run 060 (run 104).

What was not checked
--------------------

Within a pin the check still splits the current evenly among its
crossings, although the partition's vias draw more at some places along the
pin than at others. The partition's analysis feeds its pins as ideal
sources, so the split between pins is that of a stiff top grid. The power
leaves out glitches, and the memories' power is the specification's
estimate.
