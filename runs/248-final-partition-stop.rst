Final partition's stop in make signoff
======================================

``make signoff`` at commit 99c6b40 stopped in the final stage of the final
revision's partition, before any sign-off of the final revision::

   Routed ECO: 16 cells changed, 3 port and 1 leaf buffers added, 4 macros lifted, 944 nets to route again, 0 of them for violations
   Violations left: 338 Short on M6, 158 Cut Spacing on V5, 142 Lef58EolKeepOut on M6, 110 Lef58EolKeepOut on M5, ...
   576 faults of the layout; no parasitics are kept.

Run 248, ``make REVISION=final NAME=xbs_group THREADS=4 final`` from an
empty build, gives the same lines. Every layout step of this record ran
with 4 threads, the partition's count under ``make signoff``.

Cause
-----

The final revision's partition is an ECO. Up to 99c6b40 it started from
the base's route database (``5_route.odb``), which is the base's layout
before its final stage. The final stage then ran the base's routed ECO on
the final layout: it lifted the four upper buffer macros off their seams
and routed the 944 nets on their pins again. On the base's own layout that
route is clean, but on the final layout, whose ECO had added 630 routed
nets and whose M6 is full across the middle stacks, it left some 950
violations, 338 of them shorts on M6. The router's extraction keeps no
parasitics of a layout with faults between nets, so the stage stopped.

Changes
-------

* The final revision's route stage now takes the base's final database
  (``6_final.odb``), in which the macros stand lifted, the base's port
  drivers and scan enable leaves are in place and the grid cuts beside the
  memory pins are taken off; ``make`` builds the base's final stage first.
* The seam lift finds macros that stand lifted already; it then lifts none
  and lays no grid. The base still has all four lifted.
* The routed ECO routes the nets of the violations between nets that a
  detailed route leaves again, alone, while their count falls, up to four
  passes. The base's route leaves none, so its layout is unchanged.
* The final stage of both levels extracts a layout with faults between
  nets with the faults kept (a hook in ``tools/``), so that the stage ends
  with its GDS and views and the sign-off's routing check lists the
  faults. A layout without faults is extracted once, as before.
* The router's repair rounds in the final partition's route stage end by
  their own rule, not at the route stage's time limit (run 256 below).

Runs
----

========  ========  ==================================================================
Run       Commit    What and result
========  ========  ==================================================================
248       99c6b40   reproduction: ECO on the route database, 7 violations at the seams;
                    the final stage's lift left some 950 violations, 576 faults between
                    nets, and the stage stopped
251       99c6b40+  trial in a worktree with the first three changes but the loop: the
                    base's final DEF unchanged (sha256 22b9aab1); the ECO on the final
                    database routed 630 nets again and left 33 violations after the
                    repair rounds, with setup -22.8 ps in the router's extraction (run
                    226 on the route database: -323.3 ps); the final stage routed the 61
                    nets of the violations again and left 25, which the extraction
                    hook let through
252       99c6b40+  look-ahead of the final plane on run 251's views: about 20 minutes
                    to views; 48,030 router violations and 5,577 faults between nets
                    left, taken through the final stage by the extraction hook
253       99c6b40+  scratch session on run 251's final-stage input with the loop: one
                    pass on the 43 nets of the 25 violations left none
256       814ff99   the ECO beside the base's sign-off: the repair's 900 s for all its
                    routing ran out after round 11 and it kept round 9, where run 251
                    kept round 12; the time limit was taken off (28d5287)
258       28d5287   ``make REVISION=final NAME=xbs_group THREADS=4 final views`` as
                    ``make signoff`` runs it: repair rounds as in run 251 (round 12
                    kept, round 13 undone); final stage: 61 nets routed again, 25
                    violations, one pass on 43 nets, none left; slew mending changed 2
                    cells; the threshold ECO reads setup -35.1 ps at SS and hold +11.0 ps
                    at FF in the router's extraction; no fault between nets
259       28d5287   ``make REVISION=final NAME=xbs_plane THREADS=12 final views`` on
                    run 258's views: global route overflow 24,187 tracks; the detailed
                    router rested at 45,579 violations with nets left open, and the
                    stock flow's check for unrouted nets stopped the route stage
========  ========  ==================================================================

Runs 251 to 253 ran in a worktree whose files were those of 814ff99 (251
and 252 without the loop); ``99c6b40+`` marks them.

Whole sign-off
--------------

Run 254 is ``make signoff THREADS=6`` in the project's checkout, started at
814ff99, whose build held the base levels' stages of runs 249 (partition)
and 250 (plane), made at 99c6b40 from an empty build; their final stages
ran again on the new files. Its first start was stopped by a wrong kill
after the partition's final stage and views, and it was started again,
which found them current. Before the
final revision's layout the checkout moved on to 28d5287, and the final
revision's layouts were built by the same make targets beside it (runs 258
and 259); ``make signoff`` was held between its steps while they ran, and
found the final partition current.

::

   SIGNOFF PASS xbs_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN xbs_plane (not signed off): 28 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults
   own checks: 10 passed, 0 failed
   SIGNOFF FAIL xbs_group_final (not signed off): 28 passed; failed: clocks, record; not applicable: antenna, rebuilt, levels, faults

The base partition's final DEF is that of run 240 (sha256 22b9aab1), and
the plane's misses are run 240's. The final partition passes frozen,
equiv, slack (36 of 36), electrical (13 of 13), routing (6 of 6), drc, lvs
and ir, and fails clocks::

   fail port_skew/func/SS/clk: 0.15005 ns (at most 0.05555), u_request.threshold[7]$_DFF_P_/CLK at 0.2239, mean 0.374; 32 of 1443 port registers over
   fail slew/func/TT: 198.66 ps (at most 60), u_request.sc_req_prio[2]$_DFF_P_/CLK; 39 of 5399 pins over

and record, since ``runs/signoff.csv`` has no figures of the final
partition yet. Its clock report reads 242.3 ps of register skew at SS. The
final plane's layout then stopped in its route stage as in run 259, so
``make signoff`` ended with exit status 2 before the final plane's
sign-off and the final revision's own checks.

Run 260, ``signoff run signoff/xbs_group_final.toml -j 4 --record`` on the
same layout, wrote the final partition's figures to ``runs/signoff.csv``
and ends ``SIGNOFF FAIL xbs_group_final (not signed off): 28 passed;
failed: clocks``, with setup +3.3 ps at SS and hold +8.5 ps at FF.
