Partition layout with the scan enable tree and port buffers
===========================================================

The layout flow of 4bdcf09 was rebuilt from synthesis, since the earlier
databases were gone. It carries the scan enable tree, the kept BUFx2 port
buffers, the register-file straps and the 0.216 um M5 straps. Runs 034 to
039 changed one thing at a time from there. Run 034 used 4 threads, run 035
8, run 036 4 and the others 6 or 7.

====== ============================================= ======== ========= ======== ==========
Run    Change                                        Overflow Worst     Router   Result
                                                              setup     faults
====== ============================================= ======== ========= ======== ==========
034    flow of 4bdcf09                               6,454    not read  stopped  rejected
035    power grid of run 030                         769      -89.3 ps  1,095    stopped
036    as 035, relayed links' row pins first         135      -14.4 ps  9        kept
037    as 036, M5 straps at every row end            2,047    -45.3 ps  2,892    rejected
038    as 036, port buffers held at BUFx2, seam gap  3,088    -163 ps   5,462    rejected
039    as 038, HB cells barred in place of holding   1,384    -66.9 ps  stopped  stopped
====== ============================================= ======== ========= ======== ==========

Overflow is the global route's after its repair, setup is the flow's own
figure at global route (run 036: after the final extraction), and the
router's faults are those left when the run ended or was stopped.

Power grid
----------

The register-file straps of 339593c stand at 1.8 um over the register files,
which sit in the channels where the vertical traffic is densest. With them
the global route kept 6,454 tracks of overflow, against 769 with the grid of
run 030.

The drop of run 030 is worst at the end of the rows between a register file
and a stack, 4.8 um from the nearest M5 strap. A drop analysis of the placed
design in the router, with the memories at the specification's power and
sources on the M6 straps, gives these estimates (they read about twice the
sign-off figure of run 030, 1.85% and 2.11%, and are for comparison only):

=========================================== ========== ==========
Grid                                        VDD        VSS
=========================================== ========== ==========
run 030                                     4.08%      5.09%
M5 strap at every row end beside a macro    1.55%      1.85%
as above, and an M6 strap pair in the band  1.50%      1.45%
regular M5 straps shifted by 2.42 um        2.65%      3.24%
=========================================== ========== ==========

The straps at the row ends stand where the memories' pins leave on M4, and
their via stacks took the global route to 2,047 tracks of overflow (run 037),
so the grid of run 030 was kept and the drop stays a miss.

Row pins
--------

In run 035 the worst path was the relay from a column hop of channel A to
its row pin, 190 um apart (77 um across and 113 um up the east edge), with
220 ps of the cycle. Putting the relayed links' row pins nearest the corner,
those of channel A first, shortened it to 135 um, and the global route's
overflow fell to 135 tracks. The remaining miss in run 036 is a relay whose
output port buffer design repair had sized down to the HB delay cell::

   input487/Y (BUFx3_ASAP7_75t_SL)        33.8   781.5
   output1848/Y (HB1xp67_ASAP7_75t_SL)   118.4   911.6
   lk_row_out[307] (out)                          923.3
   slack (VIOLATED)                              -14.4

Holding the port buffers at BUFx2 (run 038) and barring the HB cells from
placement's repair (run 039), each with the seam gap below, moved the
placement, and the own links of
channel A, whose registers also drive the column hops within 300 ps, then
missed by 67 ps and more. Other pin orders (own links of channel A between
the two relayed sets, a spare step after every four bits) gave overflows of
2,967 and 3,483 and were stopped.

Routing faults
--------------

Five of the nine faults of run 036 lie on M4 at the seam between the two
macros of a stack, where the upper macro's lowest pin stands within M4's
spacing of the lower macro's obstruction. Half a row between the macros
(run 038) would clear them, but moved the placement as above. The other
four are end-of-line and spacing faults on M5 and M4 in channel B.

What was not done
-----------------

The layout of run 036 was taken for the sign-off of this revision. The
seam faults, the relay's HB buffer and the drop remain. Each run differed
in placement from the one before by more than its change, so the table
compares outcomes, not causes.
