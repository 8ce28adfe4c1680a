==========================
Riez-XBS plane integration
==========================

The plane is delivered as a hard block, ``xbs_plane``, with its four
``xbs_group`` partitions already placed inside it. You integrate it as one
rectangle of about 243 um by 398 um (derived from the partition outline, until
the top is placed), with its cell ports on the west and east edges, the
clocks, resets, APB and test ports and ``pt_in`` on the north edge, and
``pt_out`` on the south edge. The plane routes signals on M1 to M7, and M8
and M9 carry its power mesh, which is fed from a bump array on M9.

Hand-off views
==============

The build produces the following views for the plane and for the partition.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - File
   * - Layout
     - ``build/NAME/out/final.gds``
   * - Abstract
     - ``build/NAME/out/NAME.lef``
   * - Timing models
     - ``build/NAME/out/NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
   * - Netlist
     - routed Verilog netlist
   * - Parasitics
     - SPEF of the routed design
   * - Constraints
     - ``constraints/NAME.sdc`` (``func``) and ``constraints/NAME_shift.sdc``
       (``shift``)

``NAME`` is ``xbs_plane`` or ``xbs_group``. The slow models are for SS at
0.63 V and 100 C and the fast models for FF. The SRAM macros of the kit have
a typical view only and are timed with a 10% derate, so every timing figure
through a macro, and the models that include them, are estimates.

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
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, may be asserted at any time and released on
       any edge
   * - ``presetn``
     - APB reset, active low, as ``rst_n``
   * - ``scan_en``, ``test_mode``
     - 0 in ``func``, 1 in ``shift``

The plane synchronizes the release of each reset to its own clock, so you
need no synchronizer outside it. The two resets are independent. What each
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
``pt_out`` at the south edge two ``clk`` cycles later. Its two stages have no
reset and no enable, so the bus keeps running through a core reset. The
latency and the pins are fixed by the neighbouring blocks and are the same in
both revisions.

Base and final revisions
========================

Two revisions of the plane are delivered in the same outline and with the
same pins, so you can swap one for the other without touching the floorplan
or the routing around it. The base revision comes first. The final revision
adds a per-group priority threshold: each queue at or above its group's
threshold is served ahead of the others. It waits for the customer's approval
of its traffic behaviour.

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
   * - Partition utilization
     - 51%
     - about 55%

Software can read ``ID`` to tell the revisions apart. With every threshold
left at 0, note that every non-empty queue is a priority queue in the final
revision, so it schedules like the base revision.
