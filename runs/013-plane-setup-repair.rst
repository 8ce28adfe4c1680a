Setup repair at the plane's placement
=====================================

Run 011 left the pass-through halves and one counter path as chains of
BUFx2 and BUFx3 that design repair had inserted for slew and wire length
alone. The stock placement step runs no timing repair, so nothing upsized
them. The plane's resize step now ends with a setup repair
(``flow/xbs_plane/repair_place.tcl``) on placement parasitics, ahead of
detailed placement. Hold is left to the clock tree stage, because it means
nothing with ideal clocks.

The design repair of the same step found 521 slew violations, 24
capacitance violations and 1,117 long wires, resized 910 instances and
inserted 1,845 buffers. The setup repair then started from 66 violating
endpoints.

Slack at the slow corner, placement parasitics, ideal clocks
(``make NAME=xbs_plane report``):

=============================================== ========= =========
Path kind                                        Run 011   Run 013
=============================================== ========= =========
Worst, any kind                                   -536 ps   +106 ps
Pass-through, north stage to south stage          -536 ps   +248 ps
Statistics counters                               -171 ps   +106 ps
Scheduler round                                   +222 ps   +130 ps
Credit counters                                   +243 ps   +120 ps
Grants, scheduler to the partitions               +298 ps   +346 ps
Link spine, partition to partition                +128 ps   +128 ps
Total negative slack                              -4.5 ns    0.0 ns
=============================================== ========= =========

The plane holds 20,200 standard cells after placement, against 11,426 at
synthesis: scan, the repair of the long wires across the plane, and the
port buffers. The partition's figures in its timing view come from its own
placed database (run 012) with ideal clocks, so the link spine's figure is
an estimate until the partition has a clock tree and routing.

Not checked in this run: congestion and a trial global route of the plane,
hold, the spread between placement seeds, and the equivalence of the
plane's placed netlist.
