Routing the partition
=====================

Runs 017 to 027 take the partition from placement through the clock tree
and routing. Run 017 was the first global route after the tree and its
repairs. It left 32,543 tracks of overflow, and the router reported that 54%
of the die asked for more than detailed routing could fill. Each later run
changed one thing, read the congestion map and the placement of each unit,
and kept the change only if the overflow fell.

Causes
------

The tree and its repairs added about 5,000 cells to the placed 21,000, and
3,794 of them were hold buffers. Of the buffers' final loads, 2,109 were the
scan inputs of flops. The chains were stitched by location before the tree,
so neighbouring flops often hung on different gated branches, and a shift
from one to the next met 15 to 30 ps of skew at FF. The platform's bar on
every xp cell also kept the hold buffers (HB1xp67 and up) out, so each fix
was a chain of BUFx2.

The remaining overflow lay on M6 over the lower half of the two middle
stacks, and in the band below them. The column hop pins sat under the
middle stacks, where M1 to M4 are blocked, so their 512 wires had to turn
in the 4.3 um band or climb to M6 before they could reach a channel. The M6
straps took about 15% of the only horizontal layer over the stacks.

Regions that held the link output or the egress select stage in channel B
(runs 018 and 019) only moved the crowding, and 019 packed 2,032 registers
into half a channel.

Changes kept
------------

======================================================= ========= ===========
Change                                                  Overflow  Run
======================================================= ========= ===========
First route after the tree                              32,543    017
Hold buffers freed from the platform's bar              22,675    020
Placement density 0.60                                  12,952    021
Column hop pins under the two channels                  10,673    022
Placement density 0.55, the lowest the placer takes     7,098     023
M6 straps at 10.8 um, twice the M5 pitch                2,184     024
Chains ordered by clock leaf after the tree             3,547     026
Stacks on the south edge, scheduler pins on the east    627       027
======================================================= ========= ===========

Run 026 took the resynthesized RTL and bounded the tree's skew at 25 ps, so
its figure is not comparable with 024. The reordered chains cut the hold
buffers from 3,144 to 1,112 in that run. Run 027 puts the band along the
north edge, where it joins the two channels' northern halves on M2 and M4,
and moves the 51 scheduler inputs to the east edge beside the outputs. The
detailed router then left 513 violations (167 shorts on M6 and 75 cut
spacing faults on V5 among them), against 3,520 in run 026, whose shorts made
the extraction refuse the layout.

What was not checked
--------------------

Timing after routing was not read in these trials, only the repair's slack
before routing. The M6 strap pitch was not checked against the drop limit;
the sign-off's ir check will show it. Each trial was placed once.
