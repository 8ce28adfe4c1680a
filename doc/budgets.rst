Partition port budgets
======================

The partition's input and output delays follow from the plane's port budgets
and from the floorplan. Like the plane's, they count from the mean clock
arrival at the registers, and the top's clock tree gives the partition's
registers the same mean arrival as its own. A delay at a partition pin is
therefore the time that the logic on the other side of the pin may take
within the cycle. Every minimum delay is 0, and the shift mode keeps the
functional delays on its 10 ns clock. If you move a pin group or the
registers behind it, recompute its row from the splits below.

.. list-table:: Partition port budgets (ps)
   :header-rows: 1

   * - Port group
     - Direction
     - Delay
     - Reason
   * - ``ig_valid``, ``ig_first``, ``ig_data``, ``ig_dest``
     - in
     - 520
     - plane budget of 445 plus the top's 75
   * - ``ig_ready``
     - out
     - 520
     - plane budget of 445 plus the top's 75
   * - ``eg_valid``, ``eg_first``, ``eg_data``
     - out
     - 575
     - plane budget of 500 plus the top's 75
   * - ``eg_credit``
     - in
     - 575
     - plane budget of 500 plus the top's 75
   * - ``lk_col_out``
     - out
     - 778
     - hop, relay, hop and destination of the diagonal path
   * - ``lk_row_out[255:0]``
     - out
     - 518
     - hop and destination
   * - ``lk_row_out[511:256]``
     - out
     - 518
     - hop and destination, after the relay
   * - ``lk_col_in``, ``lk_row_in[255:0]``
     - in
     - 340
     - source and hop
   * - ``lk_row_in[511:256]``
     - in
     - 600
     - source, hop, relay and hop
   * - ``sc_grant``, ``sc_xsel``, ``sc_thresh``
     - in
     - 540
     - top's half of a register-to-register path
   * - ``sc_req_valid``, ``sc_req_multi``, ``sc_req_prio``, ``sc_credit``,
       ``sc_ig_cell``
     - out
     - 540
     - top's half of a register-to-register path
   * - ``rst_n``
     - in
     - 600
     - top's reset synchronizer and reset tree
   * - ``scan_in``, ``scan_out``
     - in, out
     - 555 (``func``), 5,000 (``shift``)
     - half the period, wire only
   * - ``scan_en``
     - in
     - none
     - held by case analysis in both modes

Cell ports
----------

The ingress and egress pins lie on the partition's outer edge, 4 um from the
die edge. On top of the plane's budgets the top takes 75 ps for them: about
40 ps for its port buffer at the slow corner, a few picoseconds for 4 um of
wire, and 30 ps for the error with which its clock tree aligns the
partition's registers to its own.

Link spine
----------

A link bit leaves the link register of its source partition and must reach
the first egress register of its destination in one cycle. The longest path
carries the diagonal group's links, which cross both arms and the row
neighbour's relay. The cycle less the setup uncertainty, 1,111 - 33 =
1,078 ps, is split into the segments below.

.. list-table:: Split of the spine cycle
   :header-rows: 1

   * - Segment
     - Path
     - Budget (ps)
     - Estimate (ps)
   * - Source
     - link register, driving the own select and both hop edges
     - 300
     - 235
   * - Hop
     - 12 um across an arm, in the top
     - 40
     - under 10
   * - Relay
     - row neighbour, from ``lk_col_in`` on the south edge to
       ``lk_row_out[511:256]`` on the east edge, about 100 um
     - 220
     - 126
   * - Hop
     - 12 um across the other arm
     - 40
     - under 10
   * - Destination
     - fanout to the four egress selects, 16-to-1 select, setup of the
       first egress register
     - 478
     - 224

The estimates are from the kit's slow Liberty with lumped wire loads (a
``DFFHQNx2`` and a ``BUFx4`` into 15 fF, two ``BUFx4`` over 9 fF and 14 fF,
and a ``BUFx4`` into a two-level ``AO22`` and ``OR2`` select). They are
estimates, not figures of the design. The source keeps the smallest margin
because its registers sit at the inner corner next to the hop pins.

Each port delay is the sum of the segments on the far side of the pin. The
relay then has 1,078 - 340 - 518 = 220 ps between ``lk_col_in`` and
``lk_row_out[511:256]``, and the column and row links reach the select with
738 ps to spare.

Scheduler interface
-------------------

Every ``sc_`` signal runs from a register on one side to a register on the
other. The ``sc_`` pins lie within 30 um of the inner corner, next to the
scheduler. Any logic on these paths is the top's (the request snapshot's
mask), and so are the longer wires, such as the 200 um from a south
partition to the statistics counters in the north strip. The partition's
side is a register and its wire to the pin. The cycle less the uncertainty is
split evenly, so the top takes 540 ps and the partition 538 ps.

Reset and test
--------------

``rst_n`` comes from the top's reset synchronizer, which releases it on
``clk``. The top takes 600 ps for the synchronizer's output and its reset
tree to the four partitions, and the partition keeps 478 ps for its own tree
to the synchronous reset of its flops.

``ig_ready`` and ``eg_valid`` are the AND of a register and ``rst_n``, so
that they fall with the assertion of the reset. The release never reaches
them, because their registers stay low through the 128-cycle initialization.
The path from ``rst_n`` to these two ports therefore has two cycles, both in
the partition and through the partitions' reset pins at the top. At the top
the asynchronous assertion from the ``rst_n`` pin to these ports is bounded
by 1,111 ps on top of the ports' output budgets.

``scan_en`` is static in each mode, 0 in ``func`` and 1 in ``shift``, and is
held there by case analysis. The partition's scan pins take half the period.
The plane's scan pins take 20% of it (222 ps in ``func``, 2,000 ps in
``shift``), and the top keeps the rest for its wire to the partitions.
