==========================
Riez-XBS plane integration
==========================

The plane is delivered as a hard block, ``xbs_plane``, with its four
``xbs_group`` partitions already placed inside it. You integrate it as one
rectangle of 255.366 um by 397.98 um, with its cell ports on the west and east
edges, the clocks, resets, APB and test ports and ``pt_in`` on the north edge,
and ``pt_out`` on the south edge. The plane routes signals on M1 to M7, and M8
and M9 carry its power mesh, which is fed from a bump array on M9.

Two revisions are delivered in this outline and with the same pins, so you
can swap one for the other without touching the floorplan or the routing
around it. The base revision comes first. The final revision adds a per-group
priority threshold and waits for the customer's approval of its traffic
behaviour.

Hand-off views
==============

``make handoff`` builds every view below for both revisions and both levels.
For one level of one revision, ``make final views REVISION=base|final
NAME=xbs_plane|xbs_group`` does the same. The base revision is built from the
committed sources into ``build/NAME/out``. The final revision is built from a
copy of the sources with the patches of ``eco/final`` applied
(``make final-source``, into ``build/final/src``) and written to
``build/final/NAME/out``, with the same flow scripts and settings, except
the final plane's floorplan script. The final plane's views cannot be built
yet, because the plane does not route in the frozen outline. Its router
rests at 10,060 violations in the centre, the vertical arm and the north
strip (run 155).

.. list-table::
   :header-rows: 1
   :widths: 18 30 32 20

   * - View
     - File in ``out``
     - Made by
     - Corners
   * - Layout
     - ``final.gds``
     - the final stage, after the routed ECO; the plane's GDS holds the
       partition's
     -
   * - Abstract
     - ``NAME.lef``
     - ``write_abstract_lef`` on the routed database, in the slow corner's
       session
     -
   * - Timing models
     - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - ``write_timing_model`` on the routed database with its SPEF, one
       corner in each session, from the routed SDC without its
       ``set_driving_cell`` lines
     - SS, TT and FF
   * - Netlist
     - ``final.v``
     - the routed database, with scan stitched
     -
   * - Parasitics
     - ``NAME.spef``
     - extraction of the routed database
     - the kit's one set of RC rules
   * - Constraints
     - ``NAME.sdc``
     - the routed database's SDC of the ``func`` mode
     -
   * - Placement and wiring
     - ``final.def``
     - the final stage
     -

``NAME`` is ``xbs_plane`` or ``xbs_group``. The slow corner is SS at 0.63 V
and 100 C and the fast corner is FF. The timing models are written without a
driving cell at the clock port, because the model would otherwise count that
cell's delay into every arc. Each corner has a session of its own, because
with several corners loaded the fast model takes the slow clock-to-output
delays and hides hold misses above the block. The constraints of the
``shift`` mode are ``constraints/NAME_shift.sdc``, which the sign-off reads
with ``constraints/NAME.sdc``.

The SRAM macros of the kit have a typical view only and are timed with a 10%
derate, so every timing figure through a macro, and the models that include
them, are estimates.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Pin
     - What you connect
   * - ``clk``
     - core clock, 900 MHz (1.111 ns) in ``func`` and 100 MHz in ``shift``
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``. It must run while
       ``presetn`` is low.
   * - ``rst_n``
     - core reset, active low, may be asserted at any time and released on
       any edge
   * - ``presetn``
     - APB reset, active low, as ``rst_n``
   * - ``scan_en``, ``test_mode``
     - 0 in ``func``, 1 in ``shift``

The plane synchronizes the release of each reset to its own clock, so you
need no synchronizer outside it. At power-up the APB side holds random state
until the third ``pclk`` edge that samples ``presetn`` low, and the clk side
serves whatever request that state holds once its initialization ends. That
can be a read of a random counter address, beyond the 96 totals as well, or
in the final revision a write of a random value into a ``THRESH`` register,
which an APB reset does not clear. Apply ``presetn`` with ``pclk`` running,
so that this edge comes before the 129th ``clk`` edge that samples ``rst_n``
high. The clk side can serve a request from the 131st, and the cleared
request takes two ``clk`` edges to reach it. Once both resets have acted,
they are independent. What each
reset alone does, and what the ports show while it is asserted, is given in
``doc/spec.rst`` and ``doc/interface.rst``. The timing models carry the
plane's clock insertion delay, so your clock tree can balance the ``clk`` pin
against your own sinks.

Rules for the neighbours
========================

Two rules bind the blocks around the plane:

* Every egress receiver must be reset by ``rst_n``, the same reset as the
  plane's core. A core reset returns each output's credit counter to 8 and
  drops the cells in flight. A receiver that kept its cells, or its credit
  count, would then be overrun or blocked for good. Each receiver must have
  room for 8 cells when the reset ends, and must return exactly one
  ``eg_credit`` pulse per cell it frees.
* Each ingress sender must mark beat 0 of every cell with ``ig_first``. The
  plane starts a new cell at each ``ig_first`` and drops beats that arrive
  outside a cell, so after a core reset it resumes at the next cell start.

Port timing budgets
===================

The specification gives the following budgets outside the plane, as input
and output delays against ``clk`` (or ``pclk`` for APB), with a minimum of
0. The plane's own paths to and from its port registers use the rest of the
period less 33 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 35 20 20 25

   * - Ports
     - Budget outside
     - Period
     - Left inside the plane
   * - ingress (``ig_``)
     - 445 ps
     - 1,111 ps
     - 633 ps
   * - egress and credits (``eg_``)
     - 500 ps
     - 1,111 ps
     - 578 ps
   * - pass-through (``pt_``)
     - 555 ps
     - 1,111 ps
     - 523 ps
   * - APB (``apb_``)
     - 5 ns
     - 10 ns
     - 4,967 ps

The models assume that each input is driven by a ``BUFx4_ASAP7_75t_R`` and
that each output drives 5 fF. Hold is checked with 8 ps of uncertainty.

Pass-through bus
================

The 576-bit bus enters on ``pt_in`` at the north edge and leaves on
``pt_out`` at the south edge exactly two ``clk`` cycles later. Its pins are
on M7, in three bands of 192 bits (over the west partitions, over the
vertical arm and over the east partitions), and bit ``i`` of ``pt_in`` and
of ``pt_out`` share one x position, so the bus runs straight through the
plane. Its two stages have no reset and no enable, so the bus keeps running
through a core reset. The latency and the pins are fixed by the neighbouring
blocks and are the same in both revisions.

Scan
====

The plane has 20 scan chains, which shift at 100 MHz with ``scan_en`` and
``test_mode`` at 1. Every chain stays within one clock, so you shift the
chains on ``clk`` and the chain on ``pclk`` with both clocks running at the
shift frequency.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Bits of ``scan_in``, ``scan_out``
     - Chain
     - Flops, base
     - Flops, final
     - Output, base
   * - ``4g + c`` (0 to 15)
     - chain ``c`` of partition ``g``, on ``clk``
     - 1,343
     - 1,349 or 1,350
     - inverted
   * - 16 to 18
     - top chains on ``clk``
     - 1,051
     - to be measured
     - inverted
   * - 19
     - top chain on ``pclk``
     - 82
     - to be measured
     - true

The base revision's lengths and polarities are those of its routed
netlists, traced and shifted by ``make scan-shift`` in run 060. The final
partition's lengths are those of its placed layout in run 130, and its
chains have not been shifted yet. An inverted chain gives the complement of
the bit that was shifted in.

Threshold registers
===================

The final revision adds four ``THRESH`` registers, one per group, at offsets
0x010 to 0x01C. Bits 10:0 hold the threshold, and bits 31:11 read 0. The
registers are held on ``clk``, reset by ``rst_n`` to 0, and reached over APB
through the same handshake as the counter totals, so an access waits while it
crosses and fails with ``apb_pslverr`` while the core is in reset. A queue
whose cell count is at least 1 and at least its group's threshold is a
priority queue, and the scheduler serves priority requests first. A
threshold of 0 or 1 gives every non-empty queue of the group priority, and
one above 1,024 gives none. A new threshold reaches the scheduler's request
snapshot three ``clk`` edges after the register loads. After a core reset
every threshold reads 0 until software writes it again. In the base
revision these addresses are unmapped and answer with ``apb_pslverr``.
Software tells the revisions apart by the ``ID`` register.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - Final
   * - ``ID`` register
     - 0x5842_5300
     - 0x5842_5301
   * - ``THRESH`` registers (0x010 to 0x01C)
     - unmapped, error response
     - read and write, reset 0
   * - Scheduling
     - round robin
     - priority requests first, round robin within each level

Power and static drop
=====================

The power figures are the sign-off's, at TT on the testbench's sustained
workload, with the macros counted at 9 mW for each ``fakeram_256x128`` and
3 mW for each 128 x 64 memory. They rest on the macros' typical-only views
and are estimates. The specification shares the 3% static drop per rail as
1.9% in the partition and 1.1% in the top.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - Run
     - Final
   * - Power of one partition
     - 143.7 mW
     - 240
     - to be measured
   * - Power of the plane, partitions included
     - 603.8 mW
     - 240
     - to be measured
   * - Drop in the partition, VDD and VSS
     - 1.576% and 1.644%
     - 240
     - to be measured
   * - Drop in the top, VDD and VSS (``make ir-top``)
     - 0.823% and 0.764%
     - 240
     - to be measured
   * - Drop of both levels, VDD and VSS (``make ir-sum``)
     - 2.399% and 2.409%
     - 240
     - to be measured

The drop of the top is read by ``make ir-top``, which spreads each
partition's current over the crossings of its M6 supply pins with the top's
M7 straps. The sign-off's own analysis puts each partition's whole current on
one node and reads 4.543% on VDD and 3.220% on VSS (run 240), which is listed
as a fault of that check.
Feed the plane's M9 bumps as the sign-off configuration of the plane gives
them, or the drop will be higher than these figures.
