=========================
Riez-XBS plane interface
=========================

The plane's ports are synchronous to the rising edge of ``clk``, except the
APB ports, which are synchronous to ``pclk``, the two resets, which may change
at any time, and the test ports, which are static in the ``func`` mode. The
timing targets of the ports are given in ``doc/spec.rst``.

Plane ports
===========

Ingress port ``p`` belongs to group ``p div 4``. Output ``o`` is egress port
``o mod 4`` of group ``o div 4``. A field of port ``p`` sits in bits
``64p+63:64p`` of a data bus and in bits ``4p+3:4p`` of ``ig_dest``.

.. list-table:: Ports of xbs_plane
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, held low for at least four ``clk`` cycles
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, held low for at least two ``pclk`` cycles
   * - ``ig_valid``
     - in
     - 16
     - clk
     - beat offered, per ingress port
   * - ``ig_ready``
     - out
     - 16
     - clk
     - beat can be taken, per ingress port
   * - ``ig_first``
     - in
     - 16
     - clk
     - the beat is beat 0 of a cell
   * - ``ig_data``
     - in
     - 1024
     - clk
     - beat data
   * - ``ig_dest``
     - in
     - 64
     - clk
     - output number (0 to 15), read with the beat that carries
       ``ig_first``
   * - ``eg_valid``
     - out
     - 16
     - clk
     - beat valid, per output
   * - ``eg_first``
     - out
     - 16
     - clk
     - the beat is beat 0 of a cell
   * - ``eg_data``
     - out
     - 1024
     - clk
     - beat data
   * - ``eg_credit``
     - in
     - 16
     - clk
     - one-cycle pulse, one cell of receiver space returned
   * - ``pt_in``
     - in
     - 576
     - clk
     - pass-through bus from the north
   * - ``pt_out``
     - out
     - 576
     - clk
     - ``pt_in`` two cycles later, to the south
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - APB3 response
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 20
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     -
     - scan chain outputs

.. list-table:: Scan chain bits
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
   * - ``4g + c`` (0 to 15)
     - chain ``c`` of partition ``g``
   * - 16 to 18
     - top chains on ``clk``
   * - 19
     - top chain on ``pclk``

Until the chains are stitched, after the first global placement, the RTL
ties ``scan_out`` to 0.

Partition ports
===============

The partition ``xbs_group`` carries the cell ports of its four local ingress
and egress ports under the plane's names, the link hops and the scheduler
interface. Its ``rst_n`` comes from the top's core reset synchronizer, so it
changes only after a rising edge of ``clk``.

.. list-table:: Ports of xbs_group
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset. It clears the ``ig_ready`` and ``eg_valid``
       registers at the first edge that samples it low and, through one more
       register, the rest of the partition one edge later.
   * - ``ig_valid``, ``ig_ready``, ``ig_first``
     - in, out, in
     - 4 each
     - per local ingress port ``q`` (plane port ``4g + q``)
   * - ``ig_data``
     - in
     - 256
     - port ``q`` in bits ``64q+63:64q``
   * - ``ig_dest``
     - in
     - 16
     - port ``q`` in bits ``4q+3:4q``, plane output number
   * - ``eg_valid``, ``eg_first``
     - out
     - 4 each
     - per local egress port ``k`` (plane output ``4g + k``)
   * - ``eg_data``
     - out
     - 256
     - port ``k`` in bits ``64k+63:64k``
   * - ``eg_credit``
     - in
     - 4
     - credit pulses, per local egress port
   * - ``lk_col_out``
     - out
     - 256
     - own links, link ``l`` in bits ``64l+63:64l``, from the link
       registers
   * - ``lk_col_in``
     - in
     - 256
     - the column neighbour's links
   * - ``lk_row_out``
     - out
     - 512
     - bits 255:0 own links, bits 511:256 ``lk_col_in`` passed on through
       wiring and buffers
   * - ``lk_row_in``
     - in
     - 512
     - bits 255:0 the row neighbour's links, bits 511:256 the diagonal
       group's links
   * - ``sc_req_valid``
     - out
     - 16
     - bit ``o``, the VOQ for plane output ``o`` holds at least 1 cell
   * - ``sc_req_multi``
     - out
     - 16
     - bit ``o``, the VOQ holds at least 2 cells
   * - ``sc_req_prio``
     - out
     - 16
     - bit ``o``, the VOQ holds at least 1 cell and at least ``sc_thresh``
       cells (final revision), 0 in the base revision
   * - ``sc_grant``
     - in
     - 20
     - link ``l`` in bits ``5l+4:5l`` as {valid, output[3:0]}
   * - ``sc_xsel``
     - in
     - 20
     - egress port ``k`` in bits ``5k+4:5k`` as {valid, source[1:0],
       link[1:0]}
   * - ``sc_credit``
     - out
     - 4
     - ``eg_credit`` registered once
   * - ``sc_ig_cell``
     - out
     - 4
     - one pulse per cell accepted on local ingress port ``q``
   * - ``sc_thresh``
     - in
     - 11
     - priority threshold of the group (final revision), tied 0 in the base
       revision
   * - ``scan_en``
     - in
     - 1
     - test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains, ``scan_out`` tied 0 in the RTL

Ingress
=======

Each ingress port is a valid/ready interface that moves one beat at each
edge where both ``ig_valid`` and ``ig_ready`` are high. A cell is four beats,
beat 0 carrying ``ig_first`` and the destination on ``ig_dest``. You may
leave gaps between the beats of a cell.

The port frames cells by ``ig_first`` alone:

* A beat with ``ig_first`` set always starts a new cell. If a cell was open,
  its partial beats are dropped.
* A beat without ``ig_first`` while no cell is open is accepted and dropped.
* The fourth beat of a cell completes it. Once it has been accepted, the cell
  is never dropped except by a core reset.

After a core reset a port therefore drops beats until one carries
``ig_first``, so a cell cut by the reset is never joined to the next one.

``ig_ready`` is low while both cell registers of the port are full, while the
partition is in reset and during the 128-cycle initialization that follows.
It comes straight from a register, so it changes only after a rising edge of
``clk``. When the buffer has no free cell for a completed cell, the port's cell
registers fill and ``ig_ready`` falls, which is how a full buffer pushes back.

Egress and credits
==================

An egress port sends each cell as four beats in consecutive cycles, with
``eg_valid`` high on each and ``eg_first`` high on beat 0. There is no ready
signal, so the receiver must take every beat. ``eg_valid`` and ``eg_first``
come straight from registers. Ignore ``eg_first`` while ``eg_valid`` is low,
because at a core reset it can stay high for one cycle after ``eg_valid``
falls.

Each output starts with ``EG_CREDITS`` (8) cells of credit, and the plane
sends a cell only against credit. Your receiver must have room for 8 cells
after each reset and return one ``eg_credit`` pulse for each cell it frees.
It must never return more credits than it has received cells. A pulse sampled
at edge E is registered in the partition at E and in the top at E+1, and the
counter counts it at E+2.

Receivers must be reset by ``rst_n``. The credit protocol belongs to the core
reset domain, because a core reset returns the counters to ``EG_CREDITS`` and
drops the cells in flight, and no reset value of the counter is right against
a receiver that kept its cells (see R5 in ``doc/design_review.rst``). The
Murphi model of requests and credits confirms the rule. With receivers that
are not reset with the core, it finds a credit returned beyond the receiver's
space. Pulses on ``eg_credit`` are ignored from the first edge that samples
``rst_n`` low up to the third edge that samples it high.

Pass-through bus
================

``pt_out`` carries the value that ``pt_in`` had two ``clk`` cycles earlier.
The two stages have no reset and no enable, so the bus keeps running through
core resets. After power-up the first two cycles of ``pt_out``
are unknown.

Scheduler interface
===================

The ``sc_`` and ``lk_`` signals join the partitions to the top. Edges are
counted from T0, the edge at which the scheduler's grant register loads at the
end of a cell time. Every ``sc_`` signal is launched by a register on one
side and captured by a register on the other within one cycle.

.. list-table:: Timing of the scheduler and link signals
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Timing
   * - ``sc_grant``
     - Driven straight from the grant register loaded at T0. The valid bits
       are high in the one cycle after T0, once per cell time. The
       partition registers the word at T0+1 and pops the granted heads at
       T0+2.
   * - ``lk_col_out``, ``lk_row_out``
     - Beat ``b`` (0 to 3) of the cells granted at T0 is in the link
       registers from T0+6+b, on all four links at once.
       ``lk_row_out[511:256]`` is ``lk_col_in`` without a register.
   * - ``sc_xsel``
     - Loaded into the top's register at T0+5. The valid bit is high for one
       cycle, marking beat 0, and the destination partition registers the
       field at T0+6. The first egress register takes beat 0 from the link
       bus at T0+7 and beats 1 to 3 at T0+8 to T0+10 with the same select.
   * - ``eg_valid``, ``eg_first``
     - Beat 0 is in the egress output register from T0+8, and the receiver
       samples it at T0+9.
   * - ``sc_req_valid``, ``sc_req_multi``, ``sc_req_prio``
     - Registered in the partition at each edge. For a grant at T0 the counts
       change at T0+2 and the request registers at T0+3. The scheduler's
       snapshot register samples the bits at the edge that begins each cell
       time (T0+4), and round 0 masks them with the grant register and the
       credits as they stand after that same edge. Taken from before the
       edge, they would let a VOQ holding one cell be granted twice, as the
       Murphi model of requests and credits shows. A new cell is counted,
       and can raise ``sc_req_valid``, one cycle after its buffer write.
   * - ``sc_credit``
     - One-cycle pulse, ``eg_credit`` registered once.
   * - ``sc_ig_cell``
     - One-cycle pulse from a register, after the edge at which the fourth
       beat of a cell is accepted.
   * - ``sc_thresh``
     - Driven straight from ``THRESH[g]`` of the top, so it is static
       between APB writes. The partition loads it into its threshold
       register at every edge. For a ``THRESH`` write that loads at edge E,
       the request register uses the new value from E+2, and the first
       snapshot taken at E+3 or later sees it.

The ``source`` field of ``sc_xsel`` selects the link bus as follows.

.. list-table:: sc_xsel source codes
   :header-rows: 1

   * - ``source``
     - Bus
     - Source group for destination ``d``
   * - 0
     - own link registers
     - ``d``
   * - 1
     - ``lk_col_in``
     - ``d xor 1``, the column neighbour
   * - 2
     - ``lk_row_in[255:0]``
     - ``d xor 2``, the row neighbour
   * - 3
     - ``lk_row_in[511:256]``
     - ``d xor 3``, the diagonal group

APB registers
=============

The slave is APB3 with 32-bit data and byte addresses. ``apb_paddr[1:0]`` is
ignored. Registers held on ``pclk`` answer with no wait state. A
``COUNT_LO`` read and a ``THRESH`` read or write are accesses to core state.
Such an access holds ``apb_pready`` low while it crosses the handshake to
``clk``, and the number of wait states depends on the phase of the two
clocks and on the traffic of the counter memory. ``apb_pready`` is low while
the slave is in reset, so no transfer completes then.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 14 10 16 16 30

   * - Offset
     - Name
     - Access
     - Held on
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ``pclk``
     - 0x5842_5300
     - identification, 0x5842_5301 in the final revision
   * - 0x004
     - ``STATUS``
     - RO
     - ``pclk``, synchronized
     - 0
     - bit 0 ``CORE_READY``, set when the core reset has ended and the
       initialization is done. Bits 31:1 read 0.
   * - 0x010 + 4g
     - ``THRESH[g]``
     - RW, final revision only
     - ``clk``
     - 0
     - bits 10:0 threshold of group ``g``. Bits 31:11 read 0 and are
       ignored on a write.
   * - 0x400 + 8i
     - ``COUNT_LO[i]``
     - RO
     - ``clk``
     - 0
     - low 32 bits of total ``i`` (0 to 95). The read latches the high 32
       bits into ``COUNT_HI``.
   * - 0x404 + 8i
     - ``COUNT_HI[i]``
     - RO
     - ``pclk``
     - 0
     - the high word latched by the last completed ``COUNT_LO`` read, of
       any ``i``

The counter index ``i`` is defined in ``doc/spec.rst``. In the base revision
the ``THRESH`` addresses are unmapped and ``ID`` reads 0x5842_5300.

In the final revision a VOQ of group ``g`` raises its priority bit while it
holds at least 1 cell and at least ``THRESH[g]`` cells. A value of 0 or 1
gives every non-empty VOQ of the group priority, and a value above 1,024
gives none. ``THRESH`` is held only on ``clk``. A read returns the value of
that register, so a read after a write returns the written value, and a read
after a core reset returns 0.

.. list-table:: Access rules
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Response
   * - Read of ``ID``, ``STATUS`` or ``COUNT_HI``
     - no wait state, ``apb_pslverr`` low
   * - Read of ``COUNT_LO[i]``, read or write of ``THRESH[g]``, with
       ``STATUS.CORE_READY`` at 1
     - wait states while the handshake crosses, then ``apb_pslverr`` low
   * - Any write to a read-only register
     - ignored, no wait state, ``apb_pslverr`` low
   * - Access to an unmapped address
     - no wait state, ``apb_pslverr`` high, ``apb_prdata`` 0
   * - A ``COUNT_LO`` read or a ``THRESH`` access while
       ``STATUS.CORE_READY`` reads 0
     - ends at once with ``apb_pslverr`` high and ``apb_prdata`` 0
   * - Access to core state when a core reset arrives during it
     - ends with ``apb_pslverr`` high and ``apb_prdata`` 0, or without an
       error when the clk side served it first (see below)
   * - ``COUNT_LO`` read that ends with an error
     - ``COUNT_HI`` keeps its value
   * - ``THRESH`` write that ends with an error
     - no lasting effect, because a core reset has cleared the register or
       the write was not served
   * - ``THRESH`` write aborted by an APB reset
     - takes effect with its whole value or not at all

The clk side serves an access to core state at one ``clk`` edge, at which a
``THRESH`` write loads the register or a read takes its value, and raises
its acknowledge there. It serves a request only while its
initialization-done flag, the one that ``STATUS.CORE_READY`` reads, is set,
so no request is served during a core reset or the 128-cycle initialization
that follows it. The pclk side learns of that acknowledge and of a
core reset (``STATUS.CORE_READY`` falling) through two separate
synchronizers, in the order in which the clk side produced them. When
``rst_n`` is asserted while an access is in progress, the outcome is
therefore as follows:

* If the clk side served the access before the core reset reached it (low
  3), the access can end with ``apb_pslverr`` low or high, depending on the
  phase of the two clocks. With ``apb_pslverr`` low, a read returns the
  value that the clk side took, because the registers that hold a read
  value for the pclk side have no reset.
* If the core reset reached the clk side first, the access is not served
  and ends with ``apb_pslverr`` high and ``apb_prdata`` 0. This holds also
  for a reset of the four-cycle minimum, which ends before the pclk side
  has seen ``CORE_READY`` fall. The request that is still high after the
  reset waits for the initialization, and the pclk side drops it within
  three ``pclk`` edges of ``CORE_READY`` falling.
* In both cases a ``THRESH`` write has been cleared by the reset, so
  ``THRESH`` reads 0 once ``STATUS.CORE_READY`` reads 1 again, and a
  ``COUNT_LO`` read that ended without an error has latched ``COUNT_HI``.

A testbench must accept either response for an access during which
``rst_n`` is asserted and judge the register values afterwards. An access
whose setup phase comes after the pclk side has seen ``CORE_READY`` at 0
always ends at once with an error. Extra wait states cannot narrow this
window, because a reset that arrives within the synchronizer delay before
completion cannot be seen in time.

A read of ``COUNT_LO[i]`` returns the total as of the last spill of counter
``i``, which is at most 100 core cycles old, and the following read of
``COUNT_HI`` returns the high word of that same total. Once events have
stopped for at least 100 core cycles, every total is exact.

Where requests meet
===================

The table gives, for each place where two requests can meet on one address or
resource, the outcome or that the order is free.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests in one cycle
     - Outcome
   * - Cell buffer bank groups
     - a read (granted cell) and a write (ingress cell)
     - The write goes to the other bank group, so both complete. Without a
       read the write goes to the group with more free cells, group A on a
       tie. If the chosen group has no free cell that a write can take, the
       write waits, even when the other group has one.
   * - Buffer write slot
     - completed cells on several ingress ports of a group
     - One write per cycle, ports served round robin, starting with the
       port after the one last written, or with port 0 after a core reset.
       The others wait in their cell registers. A cell whose fourth beat
       is taken at edge A can be written from A+1.
   * - Buffer read slot
     - the four grants of a group's grant word
     - One read per cycle, links 0 to 3 in the cycles T0+2 to T0+5.
   * - Next-pointer register file
     - read and write of one next pointer
     - Never occurs. A prefetch starts only from a count of 3 or more, and
       the count rises at the same edge that writes the pointer the
       prefetch reads, so the write is always at an earlier edge. No bypass
       is needed.
   * - Next-pointer register file
     - up to four prefetches of second pointers in one cell time
     - One prefetch per cycle, link ``l``'s at T0+2+l. A pop that meets its
       own prefetch on the read output takes the new head from there.
   * - Free list of a bank group
     - push (a cell released one cycle after its read) and pop (a write
       allocated)
     - Both take effect. A pop takes the oldest free cell of the group. A
       released cell counts as free, for the choice of the bank group, from
       the edge of its push, and a write can take it from the third edge
       after the push. A pop from an empty list waits, even if a cell is
       pushed in the same cycle.
   * - One VOQ
     - a cell linked at the tail and a pop at the head
     - Both are handled in one update, so the count is unchanged. If the
       linked cell becomes the only successor of the head, it is loaded
       straight into the second pointer. Cells of a VOQ leave in the order
       in which they were linked.
   * - One link of a group in one round
     - several outputs offered on it
     - Step 1 of the scheduler picks one. A link carries at most one cell per
       cell time.
   * - One output in one round
     - requests of several groups
     - Only the group that the output pointer names can pick the output, and
       its pick is granted. The other groups wait, even where they have a
       free link. An output receives at most one cell per cell time.
   * - One output in one round, final revision
     - a named pick and spare picks of other groups
     - The named pick is granted. Without one, spare picks with priority
       go first, then those without, each from the output's spare pointer.
       A spare pick is made only when the named group can no longer reach
       the output in the cell time, and one without priority only when no
       other group with a priority queue for the output can still reach it.
       In round 0 a spare pick is granted only when the named group makes a
       named pick on all four links. Losing picks
       leave their links free. The rules are in ``doc/spec.rst``, "Final
       revision".
   * - ``THRESH[g]``
     - an APB write and a snapshot
     - The snapshot uses the old threshold unless it is taken at least
       three edges after the register loads.
   * - ``THRESH[g]``
     - an APB write and a core reset
     - The reset wins. The register reads 0 afterwards in every case. The
       write ends as the access rules give for a core reset during an
       access.
   * - Credit counter of one output
     - a grant and a registered credit pulse
     - Both are counted, +1 and -1, so the counter is unchanged.
   * - Statistics counter
     - an event and the spill of that counter
     - The event is counted once, in the spill or in the counter.
   * - Counter memory
     - APB read of a total and the spill of the same counter
     - The read is served in the next free slot. The spill falls wholly
       before or wholly after it, and the read returns a consistent 64-bit
       total.
   * - ``COUNT_HI``
     - ``COUNT_LO`` reads of two counters
     - APB carries one transfer at a time, so ``COUNT_HI`` holds the high word
       of the later read.
   * - Ingress port
     - ``ig_first`` while a cell is open
     - A new cell starts and the open cell is dropped.

Resets against traffic
======================

Each reset pin passes through two flops on its own clock, for its assertion
as well as its release. Every register therefore enters and leaves reset at a
clock edge, and no output changes between edges. A pulse on ``rst_n`` must
span at least four ``clk`` cycles and one on ``presetn`` two ``pclk`` cycles,
with ``pclk`` running. A shorter pulse can be missed, and a core reset that
reaches the flops for one edge only leaves the partitions and the top out of
step. At power-up ``presetn`` must act before the core's initialization ends,
as the integration notes give.

Core reset timing
-----------------

In the table, the edges of ``clk`` that sample ``rst_n`` low are counted from
1 at the assertion, and the edges that sample it high from 1 at the release.
The partitions reset their cell logic one edge after their ``ig_ready`` and
``eg_valid`` registers, so a beat taken at the last edge with ``ig_ready``
high still reaches logic that is out of reset.

.. list-table:: Core reset at the ports
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Effect
   * - low 1 and 2
     - ``ig_ready`` and ``eg_valid`` keep their values. Beats are taken and
       sent as usual.
   * - low 3
     - The last edge at which a beat can be taken. ``ig_ready`` and
       ``eg_valid`` fall after it. The scheduler, the credit counters and
       the statistics counters are reset from this edge on.
   * - low 4
     - The rest of each partition is reset from this edge on.
   * - high 3
     - The top leaves reset. ``eg_credit`` pulses count again from high 4.
       The scheduler's first snapshot is taken at high 6, and then at every
       fourth edge.
   * - high 4
     - The partitions leave reset and sweep their free lists for 128
       cycles.
   * - high 131
     - ``ig_ready`` rises after this edge on every port whose cell registers
       are free.

Because ``eg_valid`` can stay high up to low 3, an egress receiver must
ignore it while the receiver itself is in reset.

Core reset alone
----------------

When ``rst_n`` is asserted in mid-traffic, without ``presetn``:

* ``ig_ready`` falls after low 3, as in the table. Beats taken up to that
  edge belong to cells that the reset drops, and no beat is taken while the
  partition is in reset. Open cells are dropped.
* ``eg_valid`` falls after the same edge. A cell being sent is cut off, and
  its receiver, reset by the same ``rst_n``, discards it.
* Cells in the buffer, in the link stores and in the egress pipeline are
  lost. Their credits are restored because the counters return to
  ``EG_CREDITS``.
* ``eg_credit`` pulses are ignored from low 1 up to high 3.
* The counter totals are cleared. ``COUNT_HI`` and the other ``pclk``
  registers keep their values. In the final revision ``THRESH`` returns
  to 0, so every non-empty VOQ has priority until software writes it
  again.
* An APB access to core state that is in progress ends as the access rules
  give for a core reset during an access, and a later one ends with
  ``apb_pslverr`` high. Accesses to ``ID``, ``STATUS`` and ``COUNT_HI`` are served
  as usual, and ``STATUS.CORE_READY`` reads 0 until the initialization ends.
* ``pt_out`` keeps following ``pt_in``.

APB reset alone
---------------

When ``presetn`` is asserted in mid-traffic, without ``rst_n``, the slave is
reset from the third ``pclk`` edge that samples ``presetn`` low, and
``apb_pready`` and ``apb_pslverr`` are low after that edge. The transfer in
progress is aborted and ``COUNT_HI`` and the handshake state return to their
reset values. No cell is lost or delayed, and the counters, their totals and
``THRESH`` keep their values. A ``THRESH`` write in progress takes effect
with its whole value or not at all, because the clk side reads its data
from pclk registers that the APB reset does not clear.

First cycle after each reset
----------------------------

After a core reset, ``ig_ready`` rises after the 131st edge that samples
``rst_n`` high, when the initialization ends. A beat offered with
``ig_first`` in the first cycle of ``ig_ready`` starts a cell, which is then
handled like any other. A beat offered then without ``ig_first`` is accepted
and dropped. Every output starts with full credit. The first ``COUNT_LO``
read after ``STATUS.CORE_READY`` reads 1 returns the events counted since the
reset, 0 when there has been no traffic. In the final revision a ``THRESH``
read then returns 0, and a ``THRESH`` write then takes effect as usual.

After an APB reset, the slave takes transfers again from the third ``pclk``
edge that samples ``presetn`` high. A transfer whose setup phase comes
earlier, even in the first ``pclk`` cycle after ``presetn`` rises, is held in
wait states until then and served as usual. An access to ``ID``, ``STATUS``
or ``COUNT_HI`` then answers at once, and ``COUNT_HI`` reads 0. An access to
core state waits until the clk side has dropped the acknowledge of any
transfer that the reset aborted, and then proceeds as usual.
