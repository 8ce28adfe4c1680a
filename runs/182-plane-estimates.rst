Flat timing of the plane and the flow's wire estimates
======================================================

Run 167 (``make signoff`` of the base revision in a clean clone) left flat
timing failing where the plane's own sign-off passed::

   flat timing: setup: FAIL (worst -50.5 ps, u_group0/u_crossbar_slice.g_egress[0].u_egress_port.eg_data[30]$_DFF_P_/QN to eg_data[30])
   flat timing: top's own setup slack 36.3 ps, flat -50.5 ps, -86.8 ps flat against the top
   flat timing: hold: FAIL (worst -7.1 ps, pt_in[504] to u_pass_north.q[504]$_DFF_P_/D)
   flat timing: top's own hold slack 9.0 ps, flat -7.1 ps, -16.1 ps flat against the top

Runs 182 to 189 trace both misses, change the flow's wire estimates and
the plane's hold margin, and lay the plane out again. The figures of the
trials come from the flow's own extraction of each layout
(``6_final.spef``) with run 167's partition, whose layout the trials do
not change; ``signoff run --only slack,electrical`` was run on three of
them. The whole sign-off of the chosen layout is run 200.

Setup on the egress outputs
---------------------------

In run 167 the path to ``eg_data[30]`` leaves the partition at 747 ps at
SS and then passes the port buffer and four hold cells that the top's
repair put ahead of the port, which add 372 ps::

   0.5433    0.7469 v u_group0/eg_data[30] (xbs_group)
   0.0441    0.7911 v output2035/Y (HB1xp67_ASAP7_75t_R)
   0.1037    0.8948 v hold10631/Y (HB4xp67_ASAP7_75t_R)
   0.0607    0.9555 v hold10632/Y (HB2xp67_ASAP7_75t_R)
   0.0811    1.0366 v hold14567/Y (HB3xp67_ASAP7_75t_R)
   0.1258    1.1624 v hold12407/Y (HB3xp67_ASAP7_75t_R)

The sign-off reads the same output's hold at FF with 177.7 ps to spare,
so the padding was not needed on the routed plane. It came from the
repair at global route, which inserted 5,044 hold buffers at 682
endpoints (896 more after the clock tree). At that stage the output's
hold read -11.1 ps at FF, because the register whose clock pin the port
budgets count from (``u_counters.queue_cell[47]`` in the stage's SDC) was
clocked at 387.0 ps there, against 325.9 ps on the routed extraction.
The estimate of the top's ten-level clock trunk was 61 ps late, while the
partition's clock-to-output comes from its timing view and was not.

=================================================  ===================  ===============
Clock arrival at FF, run 167's layout              reference register   partition pin
=================================================  ===================  ===============
global route, platform's layer values              387.0 ps             112.3 ps
global route, kit's extraction rules               331.3 ps             104.2 ps
placement estimate, platform's layer values        335.8 ps             107.5 ps
routed, flow's extraction                          325.9 ps             100.3 ps
=================================================  ===================  ===============

The flow meant to estimate with ``flow/common/set_rc.tcl``, named as
``SET_RC_TCL`` in both levels' settings, but the stock flow reads
``LAYER_PARASITICS_FILE``: every stage had estimated with the platform's
own layer values, and the script was never read. The router's estimator
foretells the extraction once it is given the kit's extraction rules, as
the table shows.

Hold on the pass-through inputs
-------------------------------

Flat timing reads the plane's SDC with every register in view, so the
mean clock arrival that the port budgets count from takes in the
partitions' registers as well. In run 167 it chose a partition register
clocked at 284.1 ps at FF, where the plane's sign-off chose a top
register at 321.1 ps. An input's earliest arrival moves 37 ps earlier
with it, and ``pt_in[504]``, which meets its hold at the top with 9.0 ps,
misses by 7.1 ps flat. The top's registers are clocked later than the
partitions' at FF, so the top's hold repair has to keep more than the
5 ps that flat timing asks.

Trials
------

Each plane trial starts from floorplan with ``LAYER_PARASITICS_FILE`` set
to ``flow/common/set_rc.tcl``, which now ends with the kit's extraction
rules. Hold buffers are those inserted after the tree and at global
route.

======  ===========  ============  ================  ================  =====================  ====================
run     hold margin  hold buffers  flat setup        flat hold         sign-off setup (SS)    sign-off hold (FF)
======  ===========  ============  ================  ================  =====================  ====================
167     10 ps        5,940         -50.5 ps          -7.1 ps           +36.3 ps               +9.0 ps
182     10 ps        3,052         +28.1 ps          +4.5 ps           not run                not run
188     20 ps        3,214         +38.9 ps          +5.9 ps           +10.5 ps               +17.7 ps
183     25 ps        4,236         +30.2 ps          +5.5 ps           not run                not run
189     25 ps        4,236         +30.2 ps          +5.5 ps           +18.5 ps               +21.0 ps
186     30 ps        not kept      +32.3 ps          +11.6 ps          -9.5 ps                +24.6 ps
187     35 ps        not kept      +31.7 ps          +11.6 ps          not run                not run
======  ===========  ============  ================  ================  =====================  ====================

Run 167's flat figures are from the sign-off's extraction, the others
from the flow's. Run 189 repeats run 183 and gave the same layout. All
trials route with no router fault. In runs 186 and 187 the worst flat
hold path is inside a partition; in the others it is a pass-through
input. The sign-off's worst setup in runs 186, 188 and 189 is an ingress
input into a partition (``ig_first[7]`` to ``u_group1/ig_first[3]``),
where the hold repair at 30 ps padded the input until it missed setup by
9.5 ps on 2 endpoints.

The partition was tried with the same estimates. Its placement moved, as
with every change before it (runs 061 to 079), and it routed worse:

- Run 184, the kit's extraction rules: 44 router faults (30 shorts),
  and the final stage stopped in the port buffer guard
  (``sc_credit[1] has no buffer as its driver``).
- Run 185, the same with the stacks lifted by two M4 pitches and the V4
  cuts kept off the memories' pin bands (the pdgroup trial's scripts):
  614 router faults, and the guard stopped on ``scan_out[2]``.

Change
------

- The plane's stages read ``flow/common/set_rc.tcl`` as
  ``LAYER_PARASITICS_FILE``, which ends by giving the router the kit's
  extraction rules (544cf50; the command now stands in the tools' hook
  that ``ESTIMATE_BY_RULES`` calls).
- The plane's hold repair keeps 25 ps (``HOLD_SLACK_MARGIN``), the least
  of the trials that kept flat hold at 5 ps or more and setup at the
  sign-off at +18.5 ps (6cad00e).
- The partition keeps the platform's layer values and its layout of run
  167; its settings say why.
- Floorplan's stage stamp counts ``set_rc.tcl``, so a change to it lays
  the level out again from floorplan.
