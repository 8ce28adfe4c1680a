Plane layout and sign-off
=========================

The plane was routed on the views of the partition of run 036 and signed
off whole for the first time (runs 044 and 045), then laid out again on the
views of the partition after its final ECO (runs 046 and 047) and signed off
again (run 048). Each layout run took about 5 minutes from synthesis to GDS
with 6 to 12 threads; each sign-off, ``signoff run signoff/xbs_plane.toml -j
8``, about 50 minutes, most of it in DRC.

Routing
-------

The plane's detailed routing now ends with no violation, the centre
included, where run 029 had left about 1,200. The partition's relayed row
pins by its corner and its grid of run 030 are the changes between the two;
the global route still reports about 2,700 tracks of overflow, which the
detailed router resolves. Two faults of run 044 came from the plane's own
scripts: 14 bump pins stood off the end of their M9 straps, and 4 APB and
scan pins on the north edge stood one minimum spacing from the wide M5
straps, which need more. Both were fixed in ``flow/xbs_plane/bumps.tcl`` and
``flow/xbs_plane/pins.tcl``.

Run 045
-------

23 checks passed, among them slack (setup +41.7 ps, hold +12.7 ps), routing,
bench, gatesim and power (604.1 mW). The failures and what followed:

=========== ================================================ =====================================
Check       Report                                           Change
=========== ================================================ =====================================
structure   34 unread inputs: apb_paddr[0], apb_paddr[1],    listed under [[allow]]: the base
            apb_pwdata                                       registers are read-only words
ir          power.sources: ['M9', 10.0, 10.27] lies on no    sources generated from the bump pins
            wire of VSS; VDD 10.4%                           (``flow/xbs_plane/bump_sources.py``)
drc         M6.W.2: 1,097 of 'Max. vertical width of M6'     M5-to-M8 via stacks held to six rows
            at the plane's M5-to-M8 via stacks
drc, lvs    xbs_group is not drawn as in its library         the plane's GDS held the partition
                                                             before its ECO; laid out again
electrical  16 pins over; worst u_group3/scan_out[0]         a held buffer beside each partition
            0.4466 ns                                        scan output
=========== ================================================ =====================================

Run 048
-------

SIGNOFF FAIL with 25 checks passed, drc's via widths and the partition's
drawing among them::

   PASS  slack        36 of 36
   PASS  routing      6 of 6
   PASS  lvs          7 of 7
   PASS  power        4 of 4
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 16 pins over; worst u_group0/scan_out[0] 0.3936 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.6919 % (at most 2.25), 46.8 mV at u_group0 (65.916, 281.889)
           fail drop/VSS: 4.8461 % (at most 2.25), 33.9 mV at u_group0 (65.916, 281.505)
   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 38 of 'Min. horizontal spacing between M4 : 40nm'
             at (206.25, 362.94) in xbs_plane ...
   FAIL  levels       xbs_group: build/signoff/xbs_group/report.json says FAIL
   figures: setup_slack_ns=0.041157 hold_slack_ns=0.014985 power_mw=604.25
            synth_cells=12316 cell_area_um2=2859.6

The own checks on these layouts (``make own-checks``) passed 8 of 9: both
levels' scan chains shift (4 and 20 chains), flat timing across both levels
gives +50.7 ps of setup at SS and +9.0 ps of hold at FF (the top's own
figures are +41.2 ps and +15.0 ps), grant to first egress beat is 9 cycles,
utilization, channels and the SLVT share (9.9% of the plane's cells) are
within their targets. The sum of the two levels' drop fails: 8.268% on VDD
and 6.490% on VSS against 3%.

The M4 spacing faults have not been traced further. All 38 lie at the pin
edges of memories that ship no layout: the buffer memories of stack A1
inside the partitions (x 49.22 um in u_group0, 39.14 um from the
partition's edge) and the counter memory u_count_ram0 (x 107.69 um). The
partition's own DRC passes on the same memories, and the router's own
check does not see them.

What is left
------------

The partitions' scan outputs still reach 0.394 ns: the buffer that the plane
puts beside each of those pins is legalized away from it, since the arm's
rows are cut there for the hop channel, and design repair inserts a wire
buffer in front of it. A stronger port buffer inside the partition is the
fix, and needs the partition laid out again.

The drop analysis of the plane puts each partition's 143.6 mW, from its own
sign-off run, on the partition as one instance, and reads the worst point at
that instance's node in the middle of the partition. The top's grid reaches
the partition through M7 straps at 10.8 um, which meet its M6 supply pins.
The drop is 6.69% on VDD and 4.85% on VSS against the top's share of 2.25%,
and is the next work of the top's grid.
