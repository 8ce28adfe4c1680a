============================
Riez-XBS plane specification
============================

The Riez-XBS plane is one fabric plane of a cell switch. It is a 16-port
crossbar with shared input buffers and a central scheduler, built in ASAP7 for
a 900 MHz core clock. Eight such planes make up the 3.2 Tb/s switch.

A cell is 32 bytes and crosses the plane as four 64-bit beats. A cell time is
therefore four core cycles (4.444 ns). The sixteen ingress ports are gathered
into four input groups of four ports. Each group stores its cells in a shared
buffer of 1,024 cells and keeps one virtual output queue (VOQ) per output. In
each cell time the scheduler grants up to four VOQs in each group, at most one
cell to each output, and only to outputs whose receiver has credit. A group
sends each granted cell on one of its four 64-bit links, and the egress port of
the destination selects that link.

Ingress port ``p`` belongs to group ``p div 4`` as its local port ``p mod 4``.
Output ``o`` is local egress port ``o mod 4`` of group ``o div 4``.

Cell flow
=========

A cell takes the following path through the plane:

#. The ingress port assembles the four beats into a cell register.
#. The buffer writes the cell into a free cell of one bank group, and the
   queue manager links it to the tail of its VOQ.
#. The request unit reports each VOQ as non-empty (``sc_req_valid``) and as
   holding at least two cells (``sc_req_multi``).
#. The scheduler takes a snapshot of the requests, runs four rounds and loads
   one grant word per group.
#. The group pops the head of each granted VOQ and reads the cell from the
   buffer into the link store of the granted link.
#. The link spine carries the four beats to the other three groups.
#. The crossbar slice of the destination group selects the link named by
   ``sc_xsel`` and drives the cell out on its egress port.
#. The receiver returns one credit pulse (``eg_credit``) for each cell it
   frees.

Throughput is measured by the top-level testbench over a sustained workload.

.. list-table:: Throughput targets
   :header-rows: 1

   * - Traffic
     - Target (cells per cell time)
     - Testbench figure
   * - Permutation, every port loaded
     - 16
     - ``FIGURE permutation_cells_per_ct``
   * - Uniform random, every port loaded
     - at least 13.6 (85% of 16)
     - ``FIGURE uniform_cells_per_ct``

Levels and names
================

The plane is built in two levels. The partition ``xbs_group`` holds one input
group and one crossbar slice and is placed four times (``u_group0`` to
``u_group3``). The top ``xbs_plane`` holds the scheduler (``u_sched``), the
credit counters, the statistics counters, the APB slave, the pass-through
pipeline, the reset synchronizers and the wiring between the partitions. The
partitions are identical and take no parameter override from the top.

The specification estimates the plane at about 105,000 cells and 50 SRAM
macros as placed, with 22,000 cells and 12 macros in each partition and
17,000 cells and 2 macros in the top. The first synthesis gives 17,749 cells
(5,371 flops and 27 clock gates) for the partition
(``runs/001-first-synthesis.rst``) and 10,338 cells for the top with the
partitions as black boxes. After placement the partition holds 21,362 cells
and taps (``runs/008-place-density.rst``). ``CELLS`` stays at 1,024, its
largest accepted value, because that brings the partition nearest the
estimate of 22,000 cells.

.. list-table:: Names
   :header-rows: 1

   * - Item
     - Name
   * - Top level, partition
     - ``xbs_plane``, ``xbs_group``
   * - Core clock, APB clock
     - ``clk`` (1.111 ns), ``pclk`` (10 ns, asynchronous to ``clk``)
   * - Resets, active low
     - ``rst_n`` (core), ``presetn`` (APB)
   * - Modes
     - ``func``, ``shift``
   * - Plane port prefixes
     - ``ig_`` ingress, ``eg_`` egress and credits, ``pt_`` pass-through,
       ``apb_`` APB, ``scan_`` and ``test_mode`` test
   * - Partition-to-top prefixes
     - ``lk_`` links, ``sc_`` scheduler, credit and counter interface
   * - Parameters
     - ``CELLS`` (cells per group, 1,024, with 512 to 1,024 accepted),
       ``EG_CREDITS`` (credits per output, 8)

You will find the ports of both levels, the register map and the protocol
rules in ``doc/interface.rst``.

Targets
=======

The design is timed at the slow corner (SS, 0.63 V, 100 C), with hold checked
at the fast corner (FF) as well.

.. list-table:: Targets of the specification
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 900 MHz (1.111 ns)
   * - APB clock ``pclk``
     - 100 MHz, asynchronous to ``clk``
   * - Scan shift
     - 100 MHz on both clocks
   * - Clock uncertainty
     - 33 ps setup, 8 ps hold
   * - Input and output delay, ingress (``ig_``)
     - 445 ps
   * - Input and output delay, egress and credits (``eg_``)
     - 500 ps
   * - Input and output delay, pass-through (``pt_``)
     - 555 ps
   * - Input and output delay, APB (``apb_``)
     - 5 ns
   * - SLVT cells
     - at most 25% of cells
   * - Partition utilization
     - 51% on the base netlist, about 55% for the final revision in the same
       outline
   * - Channels between partitions
     - at most 12 um
   * - Routing layers
     - M1 to M6 in the partitions, up to M7 in the top, M8 and M9 for power
   * - Static IR drop
     - 3% per rail, with 9 mW per ``fakeram_256x128`` and 3 mW per 128 x 64
       memory
   * - Grant to first egress beat
     - at most 9 cycles

Partition units
===============

Ingress
-------

Each of the four local ports assembles beats into a 256-bit cell register. A
port has two cell registers and can take in the next cell while the previous
one waits for a write slot. When several ports hold a completed cell, the
buffer serves them round robin, starting with the port after the one last
written, or with port 0 after a core reset. A cell whose fourth beat is taken
at edge A can be written from A+1. The port raises ``sc_ig_cell`` for one
cycle, from a register, for each cell whose fourth beat it has accepted. The
framing rule and the conditions under which ``ig_ready`` is low are part of
the port protocol in ``doc/interface.rst``.

Cell buffer
-----------

The buffer holds eight single-port ``fakeram_256x128`` macros in two bank
groups. Group A holds pairs 0 and 1 (macros 0 to 3) and group B holds pairs 2
and 3 (macros 4 to 7). A cell occupies one pair at one address, with beats 0
and 1 in the first macro of the pair and beats 2 and 3 in the second. A cell
pointer is therefore 10 bits wide: bank group, pair within the group and
address[7:0]. With ``CELLS`` below 1,024, only addresses below ``CELLS / 4``
are put on the free lists.

In each cycle the buffer performs at most one read (a granted cell) and at
most one write (an ingress cell). The write goes to the bank group that the
read does not use. In a cycle without a read, the write goes to the group with
more free cells, and to group A on a tie. If the chosen group has no free
cell that a write can take, the write waits, even when the other group has
one.

Queue manager
-------------

The sixteen VOQs are linked lists. Each VOQ keeps its head, its tail, a second
pointer (the successor of the head) and an 11-bit count in flops. The next
pointers sit in two 1R1W ``fakeregfile_128x64``, one per bank group, with
four 10-bit pointers per word written under the lane mask. The free cells sit
in two more register files, one pointer FIFO per bank group, which an
initialization sweep fills after each core reset.

The partition registers the grant word at T0+1. At T0+2 each granted VOQ
pops its head, the second pointer becomes the head and the count drops by
one. The buffer read of link ``l`` goes out at T0+2+l.

A pop starts a prefetch of the new second pointer only when the count before
the pop is 3 or more, because a shorter queue has no successor of the new
head to fetch. The prefetch of link ``l`` is sampled by the next-pointer
register file at T0+2+l, so the first issues at T0+2. Its address is formed
before T0+2 from the VOQ's second pointer, or from the register file's read
output when the VOQ's previous prefetch is arriving there. A pop that meets
its own prefetch on the read output takes the new head from that output.
This happens when a VOQ is granted in consecutive cell times on link 3,
whose prefetch is sampled at T0+5 and is still on the read output at T0+6,
the edge of the next pop.

A written cell is linked one cycle after its buffer write. At that edge its
next pointer is written behind the tail, the tail moves and the count rises.
An append that leaves the head with exactly one successor loads the
appended cell straight into the second pointer, without a prefetch. A pop
and an append of one VOQ in the same cycle are handled together in one
update under these rules, so the count is unchanged and the appended cell
becomes the head or the second pointer as the new length requires.

No prefetch ever reads a next pointer in the cycle that writes it, so the
register file needs no bypass, although it returns the old word for a read
and a write of one address. A prefetch reads the next pointer of the cell
that becomes the head, which was written when the cell behind it was linked.
A queue's count rises at the same edge that writes its next pointer, and the
count before the pop, which must be 3 or more for a prefetch, already
includes that cell. The write therefore falls at T0+1 or earlier, and the
read at T0+2 or later.

A cell is released one cycle after its read, since its data is then held in
the link store. Each free list is a FIFO, so a write takes the oldest free
cell of its group. A released cell counts as free, for the choice of the bank
group, from the edge of its push, and a write can take it from the third edge
after the push, because the list is read through its register file into a
queue of three free cells. A cell is counted in its VOQ only once it has been
written and linked, so a grant that follows can always read it.

These rules were decided with the Murphi model of the queue manager
(``model/README.rst``), which checks the ownership, data and order of every
cell and that every queue can drain.

Link output
-----------

Each group drives four 64-bit links. The reads for links 0 to 3 are issued in
the four cycles after the grant word arrives. All four links then send their
beats in the same four cycles. Each egress port thus sees at most one cell
per cell time, in aligned four-cycle windows.

Under back-to-back grants the next cell of a link is read while its current
cell is still being sent. Links 0 and 1 therefore keep two cells, link 2 keeps
one cell and link 3 keeps beats 1 to 3, about 1,470 flops per partition
(estimate).

Crossbar slice
--------------

Each of the four local egress ports selects one of the 16 links (its own
group's four, the column neighbour's, the row neighbour's and the diagonal
group's) as ``sc_xsel`` names it. The selected beat is registered twice, in
the first egress register after the select and in the egress output register
that drives the pins. ``eg_credit`` is registered and forwarded to the top on
``sc_credit``.

Request unit
------------

``sc_req_valid[o]`` is set when the count of VOQ ``o`` is at least 1 and
``sc_req_multi[o]`` when it is at least 2. Both are registered and both
include all grants that the partition has received. In the base revision
``sc_req_prio`` is driven 0.

In the final revision the partition loads ``sc_thresh`` at every edge into a
threshold register of its own, which its reset clears, and sets
``sc_req_prio[o]`` when the count of VOQ ``o`` is at least 1 and at least
that register's value. The three request bits of a VOQ are loaded at the
same edge from the same count, so a snapshot never takes them from two
different cycles. A threshold of 0 or 1 gives every non-empty VOQ priority,
and a threshold above 1,024 gives none.

Top units
=========

Scheduler
---------

The scheduler runs four phase-rotated diagonal round-robins over the 4 x 16
request matrix, then a selection per link within each group and a four-way
conditional selector per output. The link selection starts from a
round-robin pointer per group and diagonal, and each output's selector holds
a pointer that names the group it serves next. This follows the
three-dimensional round-robin scheduler for switches with shared input
buffers described by Jeong and Lee (section III). Its algorithm is fixed in the section
"Scheduling algorithm", which the RTL and the reference model both implement
cycle by cycle.

Credit counters
---------------

The top keeps one credit counter per output. It resets to ``EG_CREDITS``
(8 cells), drops by one for each grant of the output and rises by one for each
``sc_credit`` pulse, which the top registers first. Credit is counted nowhere
else. The exact update rule is given with the scheduling algorithm.

Threshold registers
-------------------

In the final revision the top holds one 11-bit threshold register per group
(``THRESH[g]``) on ``clk``. It is the only copy of the threshold. APB reaches
it through a request and acknowledge handshake of its own, built like the
one of the counter totals, and the register drives ``sc_thresh`` of
partition ``g`` directly. A core reset clears it to 0, and an APB reset
leaves it as it is. The register map and the access rules are given in
``doc/interface.rst``.

The clk side serves a ``THRESH`` or ``COUNT_LO`` request only while the
initialization-done flag that ``STATUS.CORE_READY`` reads is set. A request
that is still high when a core reset ends therefore waits through the
128-cycle initialization. The pclk side drops it within three ``pclk``
edges of ``CORE_READY`` falling and ends the access with an error, long
before the flag is set again. A write cut by a core
reset thus never loads ``THRESH`` afterwards (R24).

The clk side takes a write at one edge, E. ``sc_thresh`` changes after E,
the partition's threshold register takes the new value at E+1 and its
request register at E+2. The first snapshot that sees the new priority bits
is the first one taken at E+3 or later.

Statistics counters
-------------------

The top counts 96 events in 8-bit flop counters:

.. list-table:: Counter index
   :header-rows: 1

   * - Index ``i``
     - Event
   * - ``16g + o`` (0 to 63)
     - cell granted from group ``g`` to output ``o`` (VOQ counter)
   * - ``64 + p`` (64 to 79)
     - cell accepted at ingress port ``p`` (``sc_ig_cell``)
   * - ``80 + o`` (80 to 95)
     - cell granted to output ``o``

The grant events are registered beside the counters before they are
counted, because the scheduler sits at the centre of the plane and the
counters at its north edge. A grant therefore reaches its counter one cycle
after the grant register loads, and an accepted cell one cycle after its
``sc_ig_cell`` pulse.

A spill engine adds each counter into its 64-bit total by read-modify-write in
two single-port ``fakeram7_128x64``. A sweep over all 96 counters takes at most
100 core cycles. Each of these events occurs at most once per cell time, so
an 8-bit counter takes at least 1,024 cycles to wrap and no count is lost.
An event that falls in the cycle in which its counter is spilled is counted
once, either in the spilled amount or in the counter. A total read over APB is
the value as of the last spill of that counter.

APB slave
---------

The APB3 slave runs on ``pclk``. Accesses that reach core state cross to
``clk`` by a four-phase request and acknowledge handshake, with address and
data held stable and each direction passed through an ``xbs_sync`` two-flop
synchronizer (a qualified crossing). Reading the low word of a total latches
its high word on the APB side. The clk side serves an APB read of a total in
the next free slot of the counter memory. A spill of the same counter is
therefore wholly before or wholly after the read, and the read returns a
consistent 64-bit total.

Pass-through pipeline
---------------------

The 576-bit bus from the ingress pipelines to the traffic manager crosses the
plane through two stages of 576 flops each, one at the north edge and one at
the south edge. Both are on ``clk`` and have neither reset nor enable.
``pt_out`` is therefore ``pt_in`` delayed by two cycles in any state of the
plane. The neighbouring blocks fix the pins and the two-cycle latency.

Wrappers
--------

Each SRAM, clock gate and synchronizer sits behind a wrapper, and no other
module instantiates a macro or the clock gate cell.

.. list-table:: Wrappers
   :header-rows: 1

   * - Wrapper
     - Contents
   * - ``xbs_sram_256x128``
     - ``fakeram_256x128``
   * - ``xbs_rf_128x64``
     - ``fakeregfile_128x64``, read and write clocks both on ``clk``
   * - ``xbs_sram_128x64``
     - ``fakeram7_128x64``
   * - ``xbs_clock_gate``
     - ``ICGx1_ASAP7_75t_R``
   * - ``xbs_sync``
     - two flops without reset, parameter ``WIDTH``
   * - ``xbs_reset_sync``
     - two flops without reset, bypassed by ``test_mode``

The top instantiates ``u_core_reset`` (``xbs_reset_sync`` on ``clk``) and
``u_apb_reset`` (on ``pclk``). The partitions take their ``rst_n`` from the
output of ``u_core_reset``.

Scheduling algorithm
====================

Counters and pointers
---------------------

The scheduler keeps a 2-bit phase counter ``p``, which advances once per cell
time, and a round counter ``r`` (0 to 3), which gives the cycle within the
cell time. Round ``r`` runs in cycle ``r`` of the cell time. The order of
service is kept in two sets of round-robin pointers:

.. list-table:: Scheduler state
   :header-rows: 1

   * - Register
     - One per
     - Value
     - Reset
   * - ``p``, ``r``
     - scheduler
     - 0 to 3
     - 0
   * - link pointer ``P1[g][d]``
     - group ``g`` and diagonal ``d``
     - block 0 to 3
     - 0
   * - output pointer ``P2[o]``
     - output ``o``
     - group 0 to 3
     - 0

A link pointer gives the block at which a link starts to look along its
diagonal. An output pointer names the one group to which its output can be
granted. A core reset sets every register to its reset value. The diagonals
are defined under "Candidates", and the rules that move the pointers follow
the two steps.

Request matrix
--------------

The request matrix is taken once per cell time and held for its four rounds.
A queue is backlogged when the scheduler may grant it a cell, and it requests
when its output also has credit:

.. code-block:: text

   backlog[g][o] = sc_req_valid[g][o] & (sc_req_multi[g][o] | ~granted_last[g][o])
   req[g][o]     = backlog[g][o] & (credit[o] != 0)
   held[g][o]    = backlog[g][o] & (credit[o] == 0)

A held queue is backlogged but held back for lack of credit. The scheduler's
snapshot register samples ``sc_req_valid`` and ``sc_req_multi`` at the edge
that begins the cell time (T0+4 for a grant loaded at T0), one edge after the
partitions load their request registers. ``granted_last[g][o]`` is 1 when the
grant register, which loads the grants of the previous cell time at that same
edge, holds a grant of output ``o`` to group ``g``. ``credit[o]`` is the
counter after that same edge's update, so the previous cell time's grants
have been subtracted. The matrix is formed in round 0 and held for rounds 1
to 3.

The term ``granted_last`` covers the grants that the partitions have not yet
counted, and ``sc_req_multi`` lets a VOQ with a second cell be granted
again. The mask must use the grant register and the credits after the edge.
The Murphi model of requests and credits (``model/README.rst``) shows that a
snapshot taken from the values before the edge, with the previous cell
time's grant register and credits, lets a VOQ holding one cell be granted in
two consecutive cell times, and the second grant finds it empty.

Candidates
----------

Output ``o`` is written ``4j + b`` with block ``j = o div 4`` and
``b = o mod 4``. In round ``r``, link ``l`` of group ``g`` has four
candidates, one in each block:

.. code-block:: text

   o(g, l, j) = 4j + ((g + p + r + l - j) mod 4)      for j = 0, 1, 2, 3

A candidate is eligible when all of the following hold:

* ``req[g][o]`` is set.
* ``P2[o]`` names group ``g``.
* Output ``o`` has not been granted in an earlier round of this cell time.
* Link ``l`` of group ``g`` has not been granted in an earlier round of this
  cell time.

The four candidates of a link form one of four fixed diagonals. Output ``o``
belongs to diagonal ``(b + j) mod 4``, and block ``j`` of diagonal ``d``
holds output ``4j + ((d - j) mod 4)``:

.. list-table:: Diagonals
   :header-rows: 1

   * - Diagonal
     - Outputs of blocks 0, 1, 2, 3
   * - 0
     - 0, 7, 10, 13
   * - 1
     - 1, 4, 11, 14
   * - 2
     - 2, 5, 8, 15
   * - 3
     - 3, 6, 9, 12

In round ``r`` link ``l`` of group ``g`` carries diagonal
``d = (g + p + r + l) mod 4``. The four links of a group carry the four
diagonals, and each diagonal moves to the next lower link (mod 4) from one
round to the next. Within one round an output is therefore a candidate on
one link of each group, and on one only. Over the four rounds, the pair
(``g``, ``o``) is offered on each of the four links once.

Step 1, per group and link
--------------------------

Each link of each group picks the eligible candidate with the first block in
the order ``s1``, ``s1 + 1``, ``s1 + 2``, ``s1 + 3`` (mod 4). The start
``s1`` is the link pointer ``P1[g][d]`` of the diagonal that the link
carries. A link with no eligible candidate picks nothing.

Step 2, per output
------------------

Each output has a four-way selector, and its output pointer is the
selector's choice, made before the round begins. Output ``o`` is granted to
the link that picked it. Only group ``P2[o]`` can pick it, and within that
group only the link that carries the output's diagonal, so an output has at
most one pick and every pick is granted. The grant pairs group ``g`` and
output ``o`` on the link ``l`` that picked it. The granted output and the
granted (group, link) are excluded from the later rounds of the cell time.
Step 1 and the exclusions settle within the cycle of the round.

Pointer update
--------------

Link pointers change only at the end of round 0, and rounds 1 to 3 use the
values written then. For each grant of round 0, of output ``o = 4j + b`` to
group ``g``:

.. code-block:: text

   P1[g][d] = (j + 1) mod 4      with d = (b + j) mod 4

Grants of rounds 1 to 3 move no link pointer.

Output pointers change at the end of every round. For each output ``o``,
``P2[o]`` takes the first group ``h`` in the order ``s``, ``s + 1``,
``s + 2``, ``s + 3`` (mod 4) that has ``backlog[h][o]`` set, where:

.. code-block:: text

   s = (P2[o] + 1) mod 4     if output o was granted in this round
   s = P2[o]                 otherwise

When no group has a backlogged queue for the output, ``P2[o]`` keeps its
value. A granted output thus passes to the next group that waits for it, or
stays with the same group when no other group waits. An output whose named
group has no backlogged queue moves on at the end of the round and can be
granted from the next round.

The first step is needed because without it two outputs of one group can land
on one link in the same round. A link pointer moves to one past the block
that it served, so the order turns with service rather than with time. It
belongs to a diagonal rather than to a link, because the four queues of a
diagonal stay together while the links rotate. A pointer per link sees
different queues from one cell time to the next and can fall into step with
the phase. Link pointers move only in round 0, where every link and every
output is free, so a pick passes over only queues that do not request or
whose output serves another group. In later rounds a candidate is also
passed over when its output was granted in an earlier round, which recurs
with the round structure and would starve a queue.

An output is left idle in a round when the group that its pointer names does
not pick it, even if another group holds a requesting queue for it on a free
link. This is deliberate. When all four groups keep a queue for an output,
the bound under "Properties" leaves only one group that may be granted the
output next, the one that has waited longest, and a grant to any other group
would give that group a fourth grant of the output to others in a row. The
skip past a group without a backlogged queue is applied at the end of the
round, from the registered request matrix, so that it adds nothing to the
round's path. In round 0 the pointer may therefore still name a group whose
queue has just emptied, and the output then waits for round 1.

A queue held for lack of credit needs no further state. While the output
pointer names its group, no other group can be granted the output, so a
credit that returns stays until this group takes it.

The phase order of an earlier revision, and independent pointers without
these rules, starve queues. A reserve per diagonal, used instead of the
output pointer's restriction, let a group wait through five grants of an
output to other groups. These are findings R11 and R12 of
``doc/design_review.rst``.

Grant word and credits
----------------------

At the end of round 3 the grant register loads, per group and link, a valid
bit and the granted output. This edge is called T0 in the rest of this
document. Each credit counter adds its registered ``sc_credit`` pulse (0 or
1) at every edge, and at T0 it also subtracts the number of its grants (0
or 1). A grant and a credit at the same edge leave it unchanged. The counter
stays within 0 to ``EG_CREDITS``. The request matrix reads the counter once
per cell time, as given under "Request matrix", while the spare levels of
the final revision read it in every round.

For output ``o = 4d + k`` granted to group ``s`` on link ``l``, the top drives
the ``sc_xsel`` field of egress port ``k`` in group ``d`` with
``{1, s xor d, l}`` from its register at T0+5. The source code ``s xor d`` is
0 for the group's own links, 1 for the column neighbour, 2 for the row
neighbour and 3 for the diagonal group.

Properties
----------

The algorithm grants each (group, link) and each output at most once per cell
time. Each VOQ is therefore granted at most once per cell time, and each link
carries at most one cell. Assertions in the RTL check these two rules in each
simulation, that every grant of an output goes to the group that its output
pointer names, and that each pointer register holds exactly one group or
block.

Three service rules follow from the pointers. In each, a queue
(``g``, ``o``) is followed from its last grant, or from the first cell time
in which it is backlogged, for as long as it stays backlogged in every
snapshot.

#. Output ``o`` is granted to other groups at most three times before it is
   granted to ``g``. The output is granted only to group ``P2[o]``. A grant
   moves ``P2[o]`` past the granted group, and otherwise the pointer moves
   only past groups without a backlogged queue for ``o``. While
   (``g``, ``o``) stays backlogged the pointer therefore moves forward
   through the other groups and never past ``g``. Each of the three other
   groups is named, and granted the output, at most once before the pointer
   reaches ``g``, and from then on the output goes to ``g`` or to no group.
   Credit decides only when the output is granted and never to whom, so the
   bound holds for any traffic and any return of credit.
#. Once ``P2[o]`` names ``g`` and the output has credit, the queue is granted
   within four cell times. No other group can take the credit in the
   meantime. In round 0 of each of these cell times, the link that carries
   the queue's diagonal picks the queue or a block that comes before it in
   the order from ``P1[g][d]``. Every pick is granted, so the link pointer
   moves past that block, towards the queue. With rule 1 a backlogged
   queue therefore waits at most 16 cell times in which its output has
   credit, and no queue starves.
#. When every group keeps a backlogged queue for an output, the groups are
   granted the output in a fixed turn, each once in every four grants,
   however the credit returns. This follows from rule 1.

On a permutation each output has a backlogged queue in one group only, and
its pointer stays on that group. The four rounds then grant every
backlogged queue in every cell time, whatever diagonals a group's four
outputs fall on. Under uniform traffic the output pointers spread over the
groups by themselves, because an output that a group serves passes on to
the next group, while one that it cannot serve in that cell time stays.
Both throughput targets are met, with 16.000 cells per cell time on
permutations and 15.535 under uniform traffic in the bench.

The restriction on the output does lose throughput while a standing
backlog drains, when one group is backlogged for more than four outputs.
Take group 0 backlogged for all 16 outputs and group 1 for outputs 0 to 3,
with credit everywhere. Group 0's link pointers move in step, so the group
serves outputs 0 to 3, 4 to 7, 8 to 11 and 12 to 15 in turn. Once group 1
has been granted outputs 0 to 3, their pointers pass to group 0, and for
the next two cell times these outputs idle with credit while group 1's four
links are free, because group 0 serves outputs 8 to 15. The plane then carries 5.0 cells per cell time, against 7.0
for the earlier algorithm. Over 300 random standing patterns the worst case
is 6.74 cells per cell time, against 12.25. Arrival-driven traffic showed
no loss, including a skewed load with one group at full load and the
others at 0.6. These figures come from a cell-time model of the review of
this algorithm, not from the bench. The loss is accepted in the base
revision as finding R17 of ``doc/design_review.rst``.

Worked example
--------------

Take a cell time with ``p = 3``. Output 6 has no credit and every other
output has credit. The backlogged queues are:

.. list-table:: Backlogged queues of the example
   :header-rows: 1

   * - Group
     - Outputs
   * - 0
     - 10
   * - 1
     - 0, 7, 8
   * - 2
     - 0, 3, 6, 8, 10, 12, 15
   * - 3
     - 0, 2, 15

Queue (2, 6) is therefore held, and the others request. The registers hold
the following values at the start of the cell time. Every output pointer not
listed is 0.

.. list-table:: Link pointers before the cell time
   :header-rows: 1

   * - Group
     - ``P1`` of diagonals 0, 1, 2, 3
   * - 0
     - 0, 2, 1, 3
   * - 1
     - 1, 0, 3, 2
   * - 2
     - 2, 3, 0, 1
   * - 3
     - 3, 1, 0, 2

.. list-table:: Output pointers
   :header-rows: 1

   * - Output
     - 0
     - 2
     - 3
     - 6
     - 7
     - 8
     - 10
     - 12
     - 15
   * - ``P2`` before the cell time
     - 2
     - 3
     - 2
     - 2
     - 1
     - 3
     - 0
     - 2
     - 3
   * - ``P2`` after round 0
     - 3
     - 3
     - 2
     - 2
     - 1
     - 1
     - 2
     - 2
     - 3
   * - ``P2`` after round 3
     - 3
     - 3
     - 2
     - 2
     - 1
     - 2
     - 2
     - 2
     - 2

In round 0 link ``l`` of group ``g`` carries diagonal ``(g + 3 + l) mod 4``.
The links whose diagonal holds a backlogged queue of their group are:

.. list-table:: Round 0, step 1
   :header-rows: 1

   * - Group, link
     - Diagonal
     - ``s1``
     - Blocks in order (output)
     - Pick
   * - 0, 1
     - 0
     - 0
     - 0 (0, no queue), 1 (7, no queue), 2 (10)
     - 10
   * - 1, 0
     - 0
     - 1
     - 1 (7)
     - 7
   * - 1, 2
     - 2
     - 3
     - 3 (15, no queue), 0 (2, no queue), 1 (5, no queue), 2 (8, pointer at
       group 3)
     - none
   * - 2, 1
     - 2
     - 0
     - 0 (2, no queue), 1 (5, no queue), 2 (8, pointer at group 3), 3 (15,
       pointer at group 3)
     - none
   * - 2, 2
     - 3
     - 1
     - 1 (6, held), 2 (9, no queue), 3 (12)
     - 12
   * - 2, 3
     - 0
     - 2
     - 2 (10, pointer at group 0), 3 (13, no queue), 0 (0)
     - 0
   * - 3, 0
     - 2
     - 0
     - 0 (2)
     - 2
   * - 3, 2
     - 0
     - 3
     - 3 (13, no queue), 0 (0, pointer at group 2), 1 (7, no queue), 2 (10, no
       queue)
     - none

Each pick is granted, so round 0 grants five cells: output 10 to group 0 on
link 1, 7 to group 1 on link 0, 12 and 0 to group 2 on links 2 and 3, and 2
to group 3 on link 0. Group 3 holds the output pointer of 15 as well, but
its link 0 reaches block 0 of diagonal 2 first. At the end of round 0 the
registers change as follows:

* Link pointers: ``P1[0][0] = 3`` (output 10, block 2), ``P1[1][0] = 2``
  (output 7), ``P1[2][3] = 0`` (output 12), ``P1[2][0] = 1`` (output 0) and
  ``P1[3][2] = 1`` (output 2).
* Output pointers: output 10 passes from group 0 to group 2, the next group
  with a queue for it, and output 0 from group 2 to group 3. Outputs 7, 12
  and 2 stay, because no other group waits for them. The pointer of output
  8 named group 3, which has no queue for it, and moves to group 1.

In round 1 link ``l`` of group ``g`` carries diagonal ``(g + l) mod 4``. Link
1 of group 1 carries diagonal 2 from ``P1[1][2] = 3`` and now picks output 8.
Link 1 of group 2 carries diagonal 3 from the new ``P1[2][3] = 0`` and picks
output 3. Link 3 of group 3 carries diagonal 2 from the new ``P1[3][2] = 1``
and picks output 15. All three are granted, and no link pointer moves.
Outputs 8 and 15 both pass to group 2, the next group with a queue for
each. Rounds 2 and 3 grant
nothing more, because every remaining request is for an output already
granted or held. The link pointers after the cell time are:

.. list-table:: Link pointers after the cell time
   :header-rows: 1

   * - Group
     - ``P1`` of diagonals 0, 1, 2, 3
   * - 0
     - 3, 2, 1, 3
   * - 1
     - 2, 0, 3, 2
   * - 2
     - 1, 3, 0, 0
   * - 3
     - 3, 1, 1, 2

At T0 group 0 receives {link 1: output 10}, group 1 {link 0: output 7,
link 1: output 8}, group 2 {link 1: output 3, link 2: output 12, link 3:
output 0} and group 3 {link 0: output 2, link 3: output 15}. Output 8 is
egress port 0 of group 2, and its ``sc_xsel`` names source 3 (diagonal) and
link 1. Output 6 stays with group 2. No other group can be granted it while
``P2[6]`` names group 2, so when its credit returns it waits for the link of
group 2 that carries diagonal 3, which reaches block 1 within four cell
times.

Final revision
--------------

The final revision adds a priority level to both steps, spare grants of an
output that its named group can no longer reach in the cell time, and a
yield of the output pointer at the end of round 3. When every backlogged
queue of a snapshot stands at one level, it grants exactly as the base
revision. With the thresholds at their reset value of 0 a queue
has priority exactly when it is backlogged, so the base revision's schedule
is kept until you program a threshold.

Priority in the request matrix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The snapshot register samples ``sc_req_prio`` at the same edge as
``sc_req_valid`` and ``sc_req_multi``. A priority queue is a backlogged queue
whose bit is set, and an output is mixed when it has backlogged queues of
both levels:

.. code-block:: text

   prio[g][o]     = backlog[g][o] & sc_req_prio[g][o]
   has_prio[o]    = prio[0][o] | prio[1][o] | prio[2][o] | prio[3][o]
   has_plain[o]   = OR over h of (backlog[h][o] & ~prio[h][o])
   mixed[o]       = has_prio[o] & has_plain[o]

These are held for the four rounds of the cell time, like the backlog.

.. list-table:: Scheduler state added in the final revision
   :header-rows: 1

   * - Register
     - One per
     - Value
     - Reset
   * - spare pointer ``P3[o]``
     - output ``o``
     - group 0 to 3
     - 0
   * - round 0 priority flag ``F[g][d]``
     - group ``g`` and diagonal ``d``
     - 0 or 1
     - 0

Step 1 with levels
~~~~~~~~~~~~~~~~~~

A candidate of link ``l`` of group ``g`` in round ``r`` is open when
``req[g][o]`` is set and neither output ``o`` nor the link has been granted
earlier in the cell time. In round ``r`` a group ``h`` can still reach
output ``o`` when a link of ``h`` that carries the diagonal ``d`` of ``o``
in a later round is free at the start of round ``r``. That link is
``(d - h - p - r') mod 4`` in round ``r'``, so the test looks at rounds
``r + 1`` to 3. It always holds in round 0, where every link is free, and
never in round 3. An open candidate stands at one of four levels, or at
none, in which case it is not eligible:

.. list-table:: Levels of an open candidate
   :header-rows: 1
   :widths: 8 26 66

   * - Level
     - Name
     - Condition
   * - 1
     - named, priority
     - ``P2[o] = g`` and ``prio[g][o]``
   * - 2
     - spare, priority
     - ``P2[o] != g``, ``mixed[o]``, credit of ``o`` at least 2, in round 0
       the round 0 test below holds, in rounds 1 to 3 the named group
       cannot still reach ``o``, and ``prio[g][o]``
   * - 3
     - named, without priority
     - ``P2[o] = g``, ``prio[g][o]`` clear and ``has_prio[o]`` clear
   * - 4
     - spare, without priority
     - ``P2[o] != g``, ``mixed[o]``, credit of ``o`` at least 2, in round 0
       the round 0 test below holds, in rounds 1 to 3 the named group
       cannot still reach ``o``, no group other than ``P2[o]`` with
       ``prio[h][o]`` can still reach ``o``, and ``prio[g][o]`` clear

A candidate at level 1 or 3 is a named candidate, and one at level 2 or 4
a spare candidate. An open candidate of the named group that stands at no
level is neither.

The levels are formed again in every round. Each round reads the snapshot
terms, which are held for the cell time, the pointers ``P2`` and ``P3`` and
the link-free register as they stand at the start of the round, and the
credit counter as it stands in the cycle of the round. The counter can
therefore rise between rounds, when a credit pulse is counted, but it
never falls within a cell time.

In rounds 1 to 3 each link takes the levels in the order 1, 2, 3, 4 and
picks from the first that holds an eligible candidate. In round 0 the order
is 1, 3, 2, 4, so that every named candidate of round 0 is picked and
granted, as in the base revision. Levels 1 and 3 are not merged there, so a
link with named candidates at both levels takes the one at level 1, whatever
their blocks. Within a level the link takes the first block in the order
from ``s1 = P1[g][d]``. A candidate of the named group without priority is
left out while any group holds a priority queue for its output, so that no
grant without priority goes to the named group ahead of a priority queue
(R18 of ``doc/design_review.rst``).

In round 0 every link is free, so the reach test cannot tell whether the
named group ``h = P2[o]`` will still have a link for ``o``. There a
candidate of ``o`` stands at level 2 or 4 only when both of the following
hold (the round 0 test):

* ``h`` holds a priority queue for ``o`` and a named candidate on each of
  its four links.
* Output ``o`` is not the only level 1 candidate of the link of ``h`` that
  carries the diagonal of ``o``.

Round 0 picks a named candidate on every link that has one, and every
named pick is granted, so under the first term ``h`` has no free link
after round 0. The second term leaves out a spare candidate that must lose,
because ``h``'s link will pick ``o`` itself. A link pointer moves only on a
grant, so a link whose spare pick of round 0 loses in every cell time
keeps its pointer on that block and never offers the later blocks of the
diagonal, whose outputs may idle (R25). Both terms are formed from the
masks of levels 1 and 3, which in round 0 read registers alone.

Note that ``o`` is itself a level 1 candidate of that link whenever the
first term holds and the credit of ``o`` is at least 2, because
``prio[h][o]`` is set and the request reads the same counter in the same
cycle. The second term is therefore the same as the link holding at least
two level 1 candidates, and the RTL forms it without a match on ``o``
(``single_priority`` under "Parts of the scheduler").

The first term asks more than the reason above needs. A link of ``h``
without a named candidate can also be spent in round 0, by a spare grant
of another output, and the test then keeps the spare levels of ``o``
closed although ``h`` has no link left for ``o``. Whether that spare pick
is granted is known only after step 2 of round 0, and its level depends on
the round 0 test of its own output, so an exact test needs a second step 1
and step 2 in series ahead of round 0's. The loss is accepted and stated
with the R28 case under "Worked cases of the final revision".

The last condition of level 4 keeps a spare grant without priority from
taking an output that another group's priority queue could still be
granted as a spare at level 2 in a later round (R22). In round 0 it bars
level 4 whenever a group other than ``P2[o]`` holds a priority queue for
``o``. Level 2 needs no such test, because its picks all have priority.

Step 2 with spare grants
~~~~~~~~~~~~~~~~~~~~~~~~

A pick at level 1 or 3 is a named pick. Only group ``P2[o]`` can make one
for output ``o``, so it is always granted, and every other pick of the
output loses. An output without a named pick is granted to one of its spare
picks: those at level 2 first, taking the first group in the order
``P3[o]``, ``P3[o] + 1``, ``P3[o] + 2``, ``P3[o] + 3`` (mod 4), and only when
there is none, those at level 4 in the same order. A link whose pick loses
stays free for the later rounds.

A spare grant leaves the named group at least one credit, because an output
is granted at most once per cell time and the counter read at least 2. Spare
grants fill outputs that the priority level leaves idle and that the named
group can no longer reach in the cell time, as far as the reach test and
the round 0 test can tell (R15, R19 and R20). Both tests err toward
leaving the output idle (R23 and R28). A spare
grant never takes an output from a named group that could still have been
granted it in the same cell time, and a spare grant without priority never
takes one from another group with a priority queue for it that could still
reach it (R22).

The reach test counts a link as able to carry the output when it is free at
the start of the round, even if the link is granted another output before
the round in which it carries the output's diagonal. The output can then
idle with credit while another group requests it on a free link. This loss
is accepted and stated with the R23 case under "Worked cases of the final
revision".

Spare grants are limited to mixed outputs. An output whose queues all stand
at one level is then served by the base rules alone, so the count bound of
rule 1 holds for every queue on it, and the order within its level is the
base revision's turn of the output pointer rather than the spare pointer's.
With thresholds of 0, or with no queue at or above its threshold, the
schedule is therefore exactly the base revision's. The cost is that the
idle outputs of R17 stay idle when both groups' queues stand at one
level.

Pointer update
~~~~~~~~~~~~~~

Link pointers move at the end of round 0 for every grant of round 0, named
or spare and at any level, by the rule of the base revision
(``P1[g][d] = (j + 1) mod 4`` for a grant in block ``j``). Grants of rounds
1 to 3 move no link pointer. At the end of round 0, ``F[g][d]`` is set when
the link of group ``g`` that carries diagonal ``d`` was granted a level 1
candidate, and cleared otherwise.

A spare grant of output ``o`` to group ``h`` sets ``P3[o] = (h + 1) mod 4``
at the end of its round. It moves no output pointer, and a spare grant of
round 0 sets no ``F``.

A spare grant of round 0 moves its link pointer because otherwise the links
of the groups that are served by spare grants keep their pointers for good.
All their links that carry one diagonal then pick the same block in every
round, so a diagonal gets at most one spare grant a round, and round 0
spends those links in a way that rounds 1 to 3 cannot always make up. In
the R15 pattern, with group 0's link pointers at 1, 1, 1 and 0 and the other
groups' at 0, every fourth cell time has three diagonals whose spare picks
of round 0 all fall on group 0's named pick, so each of them needs a spare
grant in every one of rounds 1 to 3. In round ``r`` the ``r``-th of them
after the fourth diagonal is carried only by the three links that carried
the fourth diagonal in round 0, and one of these has already been granted
there. At most 15 outputs are then granted, whichever spare pick step 2
chooses (run 196). With the pointer moved, a link that wins a spare grant
starts one past the granted block in the next cell time and a link that
loses keeps its pointer, so in R15 the pointers of the four groups on one
diagonal come apart within a few cell times. That holds only while every
group served by spare grants has a candidate in every block of the
diagonal, as the second R15 case under "Worked cases of the final
revision" shows.

A spare pick of round 0 is made only on a link without a named candidate,
so the move never passes a priority queue that its output pointer names,
and rule 2 under "Properties" keeps its argument for priority queues. It
can pass a queue without priority that the output pointer names while
another group holds a priority queue for the output, because that queue
stands at no level. Such a queue has no bound while priority traffic
lasts (see the next section), and without priority queues no output is
mixed and no spare pick is made.

Output pointers move at the end of every round. The search of the base
revision is made over the priority queues first:

.. code-block:: text

   s = (P2[o] + 1) mod 4     if o had a named grant in this round, or yields
   s = P2[o]                 otherwise

``P2[o]`` takes the first group ``h`` in the order ``s``, ``s + 1``,
``s + 2``, ``s + 3`` (mod 4) with ``prio[h][o]`` set. When there is none, it
takes the first with ``backlog[h][o]`` set, and when there is none of those
either, it keeps its value.

Output ``o`` yields at the end of round 3 when all of the following hold,
with ``g = P2[o]``:

* ``req[g][o]`` is set, and output ``o`` has not been granted in the cell
  time.
* ``prio[g][o]`` is clear.
* ``F[g][d]`` is set, where ``d = (o div 4 + o mod 4) mod 4`` is the
  diagonal of output ``o``.

Here ``g`` is the group that ``P2[o]`` names in round 3, whether it was
named at the start of the cell time or only at the end of round 0, 1 or 2.
``F[g][d]`` records what the group's round 0 link did on the diagonal, not
whether the group was named then. The named group's queue has then waited
through the cell time while the group's round 0 link for its diagonal took
a priority cell. That link serves
priority queues first and moves its pointer past them, so without the yield
the queue could wait as long as the group keeps priority queues on that
diagonal, and hold the output from every other group (R16). After round 0
the pointer names a group with a priority queue whenever the output has
one, so a yielding output has no priority queue, and a yield never passes
one.

Properties of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* When every backlogged queue of the snapshot has priority, or none has, no
  output is mixed, level 2 and 4 stay empty, one of levels 1 and 3 holds
  every candidate, and no output yields. The scheduler then grants exactly
  as the base revision.
* A (group, link) and an output are each granted at most once per cell
  time, spare grants included.
* No named grant without priority is made while a group's snapshot holds a
  priority queue for the output. The RTL asserts this.
* No spare grant of an output is made in round ``r`` while a link of the
  named group that carries the output's diagonal in a later round is free
  at the end of round ``r``. The scheduler unit test checks every spare
  grant for this.
* No spare grant without priority is made in round 0 while a group other
  than the named one holds a priority queue for the output, nor in round 1
  or 2 while such a group has a link that carries the output's diagonal in
  a later round and is free at the end of the round. The scheduler unit
  test checks every spare grant without priority for this.
* Rules 1 to 3 under "Properties" hold for a queue that stays backlogged
  with priority, counting named grants only: at most three named grants of
  its output to other groups before its own, and a grant within four cell
  times with credit once the output pointer names its group. Such a queue
  therefore waits at most 16 cell times in which its output has credit,
  whatever spare grants are made.
* A queue without priority has these bounds only while no queue of the
  snapshot has priority. Otherwise it waits for the priority queues of its
  output, and a yield passes it while its own group's round 0 link serves
  priority cells on its diagonal. It can then wait for as long as that
  priority traffic lasts. On a mixed output its candidate also stands at
  a spare level, in rounds 1 to 3 while neither the named group nor
  another group with a priority queue for the output has a free link for
  it in a later round, and in round 0 while the round 0 test holds (R20
  and R25). Spare levels promise no grant. A queue that its group offers
  in round 0 alone waits for as long as the named group leaves one of its
  links without a named candidate, even when that link is spent in round
  0, and its output can idle meanwhile (R28).

Worked cases of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case below is a directed case of the scheduler unit test
(``tests/sched``). The unit test compares the RTL with the reference model
in every cycle, and the figures quoted are those of the reference model in
the unit test, run from reset with seed 1 (run 133).

R15, spare grants. Group 0 keeps priority queues for all 16 outputs, groups
1 to 3 keep queues without priority for all 16, and every output has 3 or
more credits. From the end of the first round, every output pointer names
group 0 and every output is mixed. In round 0 group 0's four links each take
one output of their diagonal at level 1, so group 0 spends all four links.
The links of groups 1 to 3 have no named candidate and pick at level 4, each
from its own link pointer. A pick that meets group 0's named pick or another
group's spare pick of the same output loses, and among spare picks the turn
of ``P3`` decides. A link that wins starts one past the granted block in the
next cell time, and one that loses keeps its pointer, so the four groups'
pointers on a diagonal come apart. From reset they stand on four different
blocks within the first 8 cell times. From then on every pick of round 0 is
granted and each pointer moves one block a cell time, so they stay apart and
round 0 grants all 16 outputs. The plane carries 16 cells per cell time
against 4 without spare grants. The reference model gives 16 grants, all of
them in round 0, in each of the 1,491 cell times after the first 8, and the
same in each of the 1,492 after the first 8 from the link pointers that the
plane bench's preamble leaves (1, 1, 1 and 0 in group 0), where the earlier
rule gave 15.48. Over 4,000 random starts of every pointer and the phase,
the reference model alone gives 16 in every cell time after the first 32
(``make test-spare-starts``). These figures are from runs 197 and 203.

R15 with a partial backlog. The pointers come apart only when every group
served by spare grants has a candidate in every block of the diagonal.
Take R15 with group 3 queued for outputs 0 to 3 alone, which are block 0
of the four diagonals. Group 3's link then picks block 0 in every cell
time, while the pointers of groups 1 and 2 step one block a cell time
together with group 0's, so in three cell times of four one of them falls
on block 0 and group 3's pick loses. Every link of groups 0 to 2 is spent
in round 0 and the outputs that group 3 needs are granted, so rounds 1 to
3 grant nothing. From 1,000 random starts the reference model alone gives
13.00 cells per cell time at every start (run 203), where the review's
cell-time model gave 13.00 to 15.00 under the earlier rule. Over 800
random standing patterns that model found the rule of R15's update lower
than the earlier rule by more than 0.05 cells per cell time in 81
patterns and higher in 58, with means within 0.03 of each other. This
loss is stated and not fixed, as that of R17, and the spare-grant study
fails if a start of this case falls below 13.00.

R16, yield. At phase 0, group 0 keeps priority queues for outputs 0, 7 and
10 (diagonal 0) and 3 (diagonal 3), and a queue without priority for
output 13 (diagonal 0, block 3). Groups 1 and 2 keep queues without
priority for output 13, which therefore is not mixed and gets no spare
grant. While ``P2[13]`` names group 0, group 0's round 0 link for diagonal
0 takes output 0, 7 or 10 at level 1. In this pattern the group's four
links take its four priority outputs in every cell time, so output 13 stays
idle. At the end of round 3 the
output yields and its pointer passes to group 1, whose round 0 link for
diagonal 0 picks output 13 in the next cell time. The pointer then passes to
group 2, which is granted, and back to group 0, which yields again. With
prompt credit the reference model grants output 13 500 times to group 1 and 499
times to group 2 in 1,500 cell times, with a longest wait of 2 cell times.
With a receiver that keeps 7 of its 8 cells, so that the output has a
single credit, the figures are 158 and 156 grants and a longest wait of 10
cell times. Group 0's own queue for output 13 is granted in neither run,
as the last property above says.

R18, level of the named group's candidate. At phase 0, ``P2[5]`` names group 0,
whose queue for output 5 has no priority, and group 1's queue for output 5
has priority. No other queue is backlogged. In round 0 group 0's link 2
carries diagonal 2, which holds output 5 in block 1, but the candidate
stands at no level, and group 1 is not named, so output 5 stays idle. At
the end of round 0 ``P2[5]`` moves to group 1, the first group with a
priority queue. In round 1 group 1's link 0 carries diagonal 2 and picks
output 5 at level 1. The base revision would have granted output 5 to group
0 on link 2 in round 0.

R19, reach in a later round. Group 0 keeps priority queues for outputs 0
and 7 (diagonal 0, blocks 0 and 1) and 3 (diagonal 3), and group 1 a queue
without priority for output 7, so output 7 is mixed. Take reset pointers
and ``p = 0``. In round 0 group 0's link 0 carries diagonal 0 and takes
output 0 at level 1, and its link 3 takes output 3. Group 1's candidate for
output 7 lies on its link 3 and stands at no level, because group 0's
links 1 and 2 hold no named candidate, so the round 0 test fails. In
round 1 group 0's links for diagonal 0 in rounds 2 and 3 (links 2 and 1)
are free, so group 1's candidate stands at no level. In round 2 group 0's
link 2 carries diagonal 0 from ``P1[0][0] = 1`` and takes output 7 at level
1. The reference model grants output 7 to group 0 in 1,499 of 1,500 cell
times and never to group 1. Under the earlier rule, which allowed spare
grants in rounds 1 and 2 without the reach test, group 1 took output 7 in
round 1 of every other cell time (749 grants against 750), and the priority
queue grew by half a cell per cell time under matching arrivals.

R20, idle output with an idle link. Group 3 keeps priority queues for
outputs 2, 5, 8 and 15 (diagonal 2), 11 (diagonal 1), 13 (diagonal 0) and 9
(diagonal 3). Group 1 keeps priority queues for outputs 4 (diagonal 1), 10
(diagonal 0) and 6 (diagonal 3), and a queue without priority for output 5.
``P2[5]`` names group 3, the only group with a priority queue for it, and
group 3's round 0 link for diagonal 2 turns through outputs 2, 5, 8 and 15,
so it takes output 5 once in four cell times. Group 1's round 0 grants of
outputs 4, 10 and 6 take exactly the links that carry diagonal 2 in rounds
1, 2 and 3, so the queue (1, 5) is offered only in round 0. There its link
has no named candidate and picks it at level 4, and since group 3 makes a
named pick on all four links, the pick is granted whenever group 3 has not
taken output 5 itself. The reference model grants output 5 1,123 times to
group 1 and 374 times to group 3 in 1,500 cell times, with a longest wait
of 1 cell time for group 1. Under the earlier rule, with no spare grant in
round 0, group 1 was granted output 5 once, in the first cell time, and the
output idled with credit in three of four cell times.

R22, another group's priority queue. Group 0 keeps priority queues for
outputs 2, 8 and 15 and queues without priority for outputs 0, 6 and 14.
Group 1 keeps priority queues for outputs 2 and 8, and group 2 a queue
without priority for output 2, which is therefore mixed. Take a cell time
of the steady state in which ``P2[2]`` names group 0 and ``P2[8]`` group 1.
Group 0 makes a named pick on all four links in round 0 (output 15 takes
the link that carries diagonal 2), and group 1's link for diagonal 2 takes
output 8 at level 1. Group 2's candidate for output 2 stands at no level in
round 0, because group 1 holds a priority queue for it, and in round 1 group
1's link for diagonal 2 picks output 2 at level 2 and is granted. The
reference model grants output
2 998 times to group 1, 500 times to group 0 and never to group 2 in 1,500
cell times. Under the earlier rule, which tested the named group alone,
group 2 took output 2 in round 0 in every third cell time (499 grants), so
the two priority queues shared the output with a queue without priority.

R23, spent link. Group 0 keeps queues without priority for outputs 0, 8 and
9. Group 1 keeps priority queues for outputs 2, 5, 8 and 15 (diagonal 2) and
queues without priority for outputs 3, 11 and 14, so output 8 is mixed and
``P2[8]`` names group 1. In a cell time with ``p = 0``, group 1's round 0
links take outputs 15, 14 and 3, and its link 3 stays free. In round 1 group 0's link 1 carries
diagonal 2 and requests output 8, but group 1's link 3, which carries
diagonal 2 in round 2, is free, so the candidate stands at no level. In the
same round that link carries diagonal 1 and takes output 11 at level 3. In
rounds 2 and 3 group 0's links for diagonal 2 are already granted, and
output 8 idles with credit. The reference model gives 5.99 cells per cell
time, output 8 goes to group 1 374 times in 1,500 cell times with a longest
wait of 3 cell times, and group 0 is granted it only in the first cell time.
This loss is stated and not fixed. A reach test that counts a free link only
when it has no open candidate before its round served output 8 to group 0
in three of four cell times in the review's cell-time model (6.75 cells per
cell time). In the same model, 551 spare grants over 200 random standing
patterns then took an output while the named group's link for its diagonal
ended the cell time free, which is the fault that R19 removed, so the
stricter priority rule is kept.

R25, spare pick that must lose. Group 0 keeps priority queues for outputs 0
to 3, one on each diagonal. Group 2 keeps priority queues for outputs 7 and
10 (diagonal 0) and 4, 5 and 6. Group 1 keeps priority queues for outputs
11, 8 and 9 and queues without priority for outputs 0 and 7 (diagonal 0,
blocks 0 and 1). ``P2[0]`` names group 0 and ``P2[7]`` group 2. Group 1's
round 0 grants of 11, 8 and 9 take exactly the links that carry diagonal 0
in rounds 1 to 3, so its queues for 0 and 7 are offered in round 0 only, on
a link without a named candidate. Output 0 is the only level 1 candidate of
group 0's link for diagonal 0, so group 1's spare candidate for it stands at
no level, and the link picks output 7. That pick is granted whenever group
2's link for diagonal 0 takes output 10. The reference model grants output 7
748 times to group 1 and 750 times to group 2 in 1,500 cell times, with a
longest wait of 2 cell times for group 1, and gives 11.48 cells per cell
time (run 203). Under the rule of R15's update without the round 0 test,
group 1's link came to rest on block 0. Its pick of output 0 lost to group 0
in every cell time, so its pointer never moved past that block, and queue
(1, 7) was never granted while output 7 idled with credit in every other
cell time (run 202). From 1,000 random starts and from every phase and start
of that link pointer the reference model alone serves the queue every other
cell time (run 203). The round 0 test serves the queue here because the
named group of output 0 makes a named pick on all four links. When the
named group spends a link on a spare grant instead, the test stays closed
(R28).

R28, last link spent by a spare grant. Group 0 keeps priority queues for
outputs 1, 2, 7 and 10 and a queue without priority for output 3. Group 1
keeps priority queues for outputs 8, 9 and 11 and a queue without priority
for output 7, and group 2 priority queues for outputs 3, 4, 5, 6 and 13.
``P2[7]`` names group 0 and ``P2[3]`` group 2, and every output has 3 or
more credits. Group 1's round 0 grants of 8, 9 and 11 take the links that
carry diagonal 0 in rounds 1 to 3, so queue (1, 7) is offered in round 0
only. Start from ``p = 0`` with every pointer at 0 except ``P1[2][3] =
1``. In the next cell time (``p = 1``) group 0's link 2 carries diagonal 3
and holds no named candidate, so the round 0 test of output 7 fails and
group 1's candidate stands at no level. That link picks output 3 at level 4
and is granted, because group 2's link for diagonal 3 picks output 6, so
group 0 spends all four links in round 0 and cannot take output 7 later. Output 7 idles with credit beside
group 1's free link. In the next cell time group 0 takes output 7 at level
1, and the pattern repeats with a period of 2. Queue (1, 7) is never
granted, output 7 idles in every other cell time, and the plane carries
11.00 cells per cell time. The unit test reaches ``P1[2][3] = 1`` from
reset by queueing group 2 for output 3 alone until round 0 grants it. The
reference model then grants output 7 750 times to group 0 and never to
group 1 and leaves it idle in 750 of 1,500 cell times, with a longest wait
of 1 cell time for group 0 (run 207). From 1,000 random starts the
reference model alone gives 11.000 cells per cell time at every start and
never grants queue (1, 7). Output 7 idles in 533 of those starts,
and in the others group 0 takes it in every cell time (run 206).

The same loss stands on the rule of R15's update, whose step 2 gate made
the same test, and on the rule before it. A round 0 spare level without
the test serves queue (1, 7) in every other cell time at 11.50 cells per
cell time, but it grants spares in round 0 while the named group keeps a
free link for the output, which the R19 case and the reach check of the
unit test reject (run 208). An exact test would have to know which spare
picks of round 0 are granted before round 0's own step 1. This loss is
stated and not fixed, as that of R23. The unit test and the spare-grant
study fail if queue (1, 7) is granted, if output 7 is granted in other
than every other cell time from the stated start, or if the pattern
carries fewer than 11 cells per cell time.

R17, idle output. Group 0 is backlogged for all 16 outputs and group 1 for
outputs 0 to 3, with credit everywhere. When both groups' queues stand at
one level, the final revision grants as the base revision, and the
reference model gives 4.99 cells per cell time. The loss is stated and not fixed in
that case. With priority on group 0's queues alone, outputs 0 to 3 are mixed
and group 1 takes them in spare grants, giving 6.99. With priority on group
1's queues alone, it gives 7.99.

Throughput with thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the reference model in the scheduler unit test
(run 203, seeds 1 to 3), with one arriving cell per ingress port in
every cell time, each to an output drawn at random, and credits returned 12
to 20 cycles after their grant. The queues have no limit, so they grow from
reset and the figure is the saturated throughput over 1,500 cell times.
Thresholds of 2,047 give no priority. The specification asks for at least
13.6 cells per cell time. Between seeds the figures move by up to 0.1.

.. list-table:: Saturated uniform throughput (reference model, unit test)
   :header-rows: 1

   * - Thresholds of groups 0, 1, 2, 3
     - Seed 1
     - Seed 2
     - Seed 3
   * - 0, 0, 0, 0 (reset value)
     - 15.38
     - 15.37
     - 15.38
   * - 2,047 in all four
     - 15.33
     - 15.39
     - 15.41
   * - 3, 2,047, 2,047, 2,047
     - 13.79
     - 13.83
     - 13.82
   * - 4, 2,047, 2,047, 2,047
     - 13.86
     - 13.94
     - 13.91
   * - 8, 2,047, 2,047, 2,047
     - 14.46
     - 14.43
     - 14.49
   * - 32, 32, 2,047, 2,047
     - 15.29
     - 15.31
     - 15.18
   * - 62 in all four
     - 15.36
     - 15.36
     - 15.29
   * - 3, 6, 2,047, 2,047
     - 13.72
     - 13.70
     - 13.68
   * - 4, 6, 2,047, 2,047
     - 13.70
     - 13.69
     - 13.71

Low thresholds in two groups are the hardest cases found, at 13.68 to
13.72 cells per cell time, 0.6% to 0.9% above the specification's 13.6.
A threshold of 3 or 4 in one group follows at 13.79 to 13.94. In both, the
groups with low thresholds take most outputs in round 0 with their
priority queues while the other groups queue deep behind them. The third
review's cell-time model gave 13.60 to 13.75 for thresholds of 3 and 6, 4
and 6, 4 and 4, 5 and 5, and 3 and 12 in two groups, and the fourth
review's 13.64 to 13.71 for thresholds of 3 and 6 and of 4 and 6, its
lowest over 25 settings in one to four groups. The spare-grant study
(``make test-spare-starts``) runs the settings of the table on the
reference model alone and fails below 13.6, and it gives 13.66 to 13.72 for
the two settings in two groups (runs 203 and 206).

None of the spare rules has moved these figures by more than the spread
between seeds. A threshold of 3 with seed 1 gave 13.83 on the rules before
R22 (run 134), 13.78 before the move of the link pointer on a spare grant
of round 0 (run 196), and 13.78 before the round 0 test of R25 (run 202).
With a buffer of 1,024 cells per group the queues stop growing, and the
second review's cell-time model gave 13.71 to 13.75 for a threshold of 3
over three seeds, with and without the rules of R22. No bench run has
measured a threshold below 8.

Round loop
~~~~~~~~~~

One round still runs in one cycle, and the grant register still loads at
the end of round 3, so T0, the pipeline below and the 9-cycle grant to
egress latency are those of the base revision. The priority bits travel with
the request bits. The partition loads ``sc_req_prio`` at T0+3 with the other
two, and the snapshot register samples all three at T0+4.

The scheduler holds the state of the loop in the frame of the round. In the
frame of round ``r``, position ``k`` of block ``j`` stands for output
``4j + ((k + p + r) mod 4)``. A candidate of link ``l`` of group ``g`` in
block ``j`` then sits at position ``(g + l - j) mod 4`` in every round, so
step 1 and step 2 read fixed wires. A register kept in this frame moves by
one position at each edge within the cell time, and by two at the edge that
begins the next cell time, where the phase steps and the round returns to 0.
The request bits and the last grants arrive in natural order and are rotated
into the frame of round 0 as the snapshot takes them.

.. list-table:: Registers of the round loop
   :header-rows: 1
   :widths: 22 12 12 54

   * - Register
     - Bits
     - Order
     - Contents
   * - round counter
     - 4
     - one-hot
     - bit ``r`` set in round ``r``
   * - rotation
     - 4
     - one-hot
     - ``(p + r) mod 4`` of the round, which returns the round's grants
       to natural order. A copy of its own rotates the credit tests into
       the frame.
   * - backlog, priority
     - 2 x 64
     - frame
     - ``backlog[g][o]`` and ``prio[g][o]`` of each queue, formed from
       ``sc_req_valid``, ``sc_req_multi``, ``sc_req_prio`` and the cell
       time's grants at the edge that begins the cell time
   * - granted
     - 64
     - frame
     - queues granted in the earlier rounds of the cell time, which give
       ``granted_last`` to the next snapshot
   * - pending
     - 64
     - frame
     - open candidates of the next round: queues that requested in round 0
       and whose output has not been granted in this cell time. Round 0
       reads the snapshot instead.
   * - link-free
     - 16
     - group, link
     - links not yet granted in the cell time, all set at its start
   * - output-done
     - 16
     - natural
     - outputs granted in the earlier rounds of the cell time. With round
       3's grants it gives each credit counter its grant at T0.
   * - ``P1``
     - 16 x 4
     - group, link
     - one-hot block of the diagonal that the link carries in this round.
       Each moves one link down per round with its diagonal.
   * - ``P2``, ``P3``
     - 16 x 4 each
     - frame
     - one-hot group of each output
   * - ``F``
     - 16
     - group, link
     - round 0 links granted at level 1, read by the yield in round 3

The backlog and ``prio`` are registers, and ``has_prio``, ``mixed`` and the
four level masks of every candidate are a few gates from registers, formed
in parallel with round 0's request, and no rotation stands at the start of
a round. The reach tests read only ``P2``, the snapshot's priority bits,
the link-free register and the round counter, so both join the spare masks
in parallel with the request. The path that closes a round runs as follows:

#. The open candidates (the snapshot in round 0, the pending register
   after it) and the link-free register are ANDed with the four masks. In
   round 0 the spare masks also take the round 0 test, which each block
   forms from the link groups' ``named_full`` and ``single_priority``,
   which come in turn from the named masks.
#. Four round-robins per link run in parallel from ``s1``, and the lowest
   level that holds a candidate is chosen.
#. At each output, where the picks of all four groups meet, the named pick
   is found by an OR, and two round-robins over the spare picks, one per
   level, run in parallel from ``P3[o]``.
#. The result returns to each link as granted or not, and loads the
   link-free and pending registers, the grant's output number, ``P3`` and
   the select of ``P2``.

Compared with the base revision, a round gains the choice of level in step
1 and the spare selection in step 2. An output counts as granted for the
pending and output-done registers when any group picks it, because one of
the picks always wins, in round 0 as in the later rounds. The round 0
test lengthens the start of round 0's path instead. The named masks go to
the link groups and the test returns to the blocks before the spare masks
are complete, so in round 0 two crossings between blocks and link groups
stand ahead of step 1. The
select of ``P2`` keeps the round's named grant as its one late term, and
the yield adds a term formed from registers. ``P1`` moves on every grant
of round 0, so its select waits for step 2 like the link-free register.

Parts of the scheduler
~~~~~~~~~~~~~~~~~~~~~~

The final revision's scheduler is built from four output blocks
(``xbs_output_block``, one for each block ``j`` of four outputs) and four
link groups (``xbs_link_group``, one for each group). A block holds the
backlog, priority, pending and granted registers of the 16 queues for its
outputs, and ``P2`` and ``P3`` of its outputs. It forms the reach tests,
the spare masks and the level of each queue, and makes step 2 and the
pointer updates of its outputs. A link group holds ``P1``, the link-free
bits and ``F`` of its group's links, makes step 1 for its four links and
loads the group's grant word. The frame turns within a block, so no
register moves between blocks, and the round counter, the rotation, the
last grants, the selects and the output-done register stay in the
scheduler itself. Both parts keep their own hierarchy through synthesis,
so that the floorplan can find them by name.

Only the following signals pass between blocks and link groups. A block
also takes ``sc_req_valid``, ``sc_req_multi`` and ``sc_req_prio`` of its
16 queues and the two credit tests of its outputs.

.. list-table:: Signals between output blocks and link groups
   :header-rows: 1
   :widths: 22 20 12 46

   * - Signal
     - From, to
     - Bits
     - Meaning
   * - ``named``
     - block, link group
     - 64
     - ``P2[o]`` names the queue's group
   * - ``eligible_priority``
     - block, link group
     - 64
     - the queue is open and stands at level 1 or 2
   * - ``eligible_plain``
     - block, link group
     - 64
     - the queue is open and stands at level 3 or 4
   * - ``request``
     - link group, block
     - 64
     - the link picked the queue
   * - ``won``
     - block, link group
     - 64
     - the pick is granted
   * - link-free, ``F``
     - link group, every block
     - 16 each
     - the registers of that name, for the reach tests and the yield
   * - ``named_full``
     - link group, every block
     - 4
     - the group holds a named candidate on all four links, for the round 0
       test
   * - ``single_priority``
     - link group, every block
     - 16
     - the link holds at most one level 1 candidate, for the round 0 test
   * - ``spare_open``
     - block, link group
     - 16
     - the output's spare levels are open: the round 0 test in round 0,
       always in rounds 1 to 3

A link finds its four masks from these bits and its own link-free bit:
level 1 is ``eligible_priority`` with ``named``, level 2
``eligible_priority`` without it, and levels 3 and 4 the same with
``eligible_plain``. A block sorts the picks of its outputs by its own
``P2`` and priority bits, since only the named group can pick at level 1
or 3 and a spare pick's level is its own priority bit. One bit per queue
therefore crosses in each direction for the picks and the grants. A link
also ANDs its spare masks with ``spare_open`` of each candidate's output.

At synthesis the final revision's plane meets the clock by synthesis's
estimate of the layout, as the base revision does (runs 120, 125 and 136).
Before any repair, with ideal clocks and wires by fanout, its worst round
path runs from the credit rotation register into a credit counter at
+15.5 ps with the partitions as black boxes (run 136), and from a credit
counter into the grant register at -102.1 ps with their views (run 138).
The rules before R22 gave -16.4 ps and -102.0 ps in the same runs, and the
final revision before the reach test and the round 0 spare grants gave
-28.5 ps and -123.1 ps (runs 125 and 127). These figures move by 20 to
50 ps between versions of the RTL that differ off the loop. Removing the
reset of the 11-bit ``THRESH`` read register alone moved them by 16 ps, so
the round path's real margin is known only from a placed layout. In the
same setting with the partitions' views, the move of the link pointer on
a spare grant of round 0 put the worst round path at -105.5 ps (run 198),
and the round 0 test of R25 at -107.7 ps, with 301 cells more (run 205).
Its worst path now ends at a link pointer after five crossings between
blocks and link groups, where it had three. No placed layout has timed
either rule. The round 0 path, from ``P2`` and the credit counters through
the round 0 test, step 1 and step 2 to ``P1``, must be timed on a placed
layout before the final revision is released.

The scheduler alone synthesizes to 7,481 cells with 942 flops in 905.5 um2
(run 137), against 7,561 cells and 910.6 um2 under the rules before R22 in
the same run, 7,256 cells and 882.9 um2 before the reach test and the round
0 spare grants (run 126), and 4,151 cells, 730 flops and 542.9 um2 in the
base revision (run 120). The test of R22 adds no flop, and the difference
lies within the spread of synthesis. The scheduler does not fit its region
of the base floorplan. There the region offers 1,029 um2 of rows beside
taps and blockages, and the final revision's scheduler with the credit
counters took 1,054 um2 before any repair in run 122, before the reach test
and the round 0 spare grants added about 25 um2, so placement stops. The region cannot grow along the
arms as the floorplan stands, because the arms' rows are cut from the first
to the last hop pin, from 17 um of the centre on the horizontal arm and
from 32 um on the vertical arm. On the horizontal arm the rows between the
two column-hop channels, about 39 to 71 um from the vertical arm, carry no
hop and could hold part of the scheduler.

The final revision's floorplan (``flow/xbs_plane/floorplan_final.tcl``)
restores the horizontal arm's rows from the outer column-hop clusters
inward, since the column hops cross the rails at right angles, and extends
the scheduler's region 45 um along that arm. The scheduler then places at
67.1% of its rows, and the round path meets the clock at SS with 137.3 ps
to spare after placement repair (run 140). Its wiring does not fit the
arms, however. The top has no horizontal layer over the partitions, so
every net between the west part of the region and the centre crosses the
arm's 11.872 um, which hold 704 tracks on M2, M4 and M6. The final
scheduler of run 140 put 656 nets across the arm 5.75 um from the
vertical arm, against 266 in the base revision, and detailed routing
diverged (run 142). A longer or shorter region did not lower that count
(runs 141 and 143).

With the scheduler in the parts described above, the floorplan places
output blocks 0 and 1 in the west arm and blocks 2 and 3 in the east arm,
from 12 um to 51 um of the vertical arm, each with its outputs' credit
counters, and keeps the link groups, the grant word, the selects and the
threshold registers in the centre, which takes 12 um of each horizontal
arm. Then 440 nets cross the arm 5.75 um from the vertical arm and the
horizontal arms route (run 155).

The final floorplan also differs from the base one in the north strip and
in the pass-through bus. The counter memories stand at the two ends of the
north strip, pins facing the centre, because few M6 tracks cross a memory
under its own supply grid and the final counters spilled past memories
placed 20 um from the centre. Each band of 192 pass-through bits keeps its
stages within 18 um of the centre of its pins, and the side bands'
repeaters sit below their pins in the horizontal arm. Each bit of the
centre band is driven by a BUFx12f beside its north stage register, its
repeater starts as an INVx8, and repair may size these cells but not buffer
the two long wires, because its buffers would land in the vertical arm's
rows. The cells join
every region in name order, so that a placement depends on the netlist
alone. After placement repair every path meets the clock at SS, the round
path by 87.3 ps, and the trial global route overflows by 5,206 tracks,
against 1,772 for the base revision (run 178). The final plane is not yet
routed in this outline.

The partition gains only its threshold register and the priority compare
(27 flops), and its synthesis gives 18,188 cells in 2,872.2 um2 against
18,570 cells in 2,880.0 um2 for the base revision in the same run, macros
left out (run 121). The added logic of the final revision therefore sits in
the top, and the partition stays near its base utilization of 51% rather
than the 55% that the specification expects.

Pipeline and latency
====================

Each row names the clock edge at which a register is loaded, counted from T0.
Beats 1 to 3 follow beat 0 through each stage in the next three cycles.

.. list-table:: Grant to egress
   :header-rows: 1

   * - Edge
     - Register loaded
     - Place
   * - T0
     - grant register, after round 3 (drives ``sc_grant``)
     - scheduler
   * - T0+1
     - grant input register
     - source partition
   * - T0+2
     - heads of the granted VOQs popped, counts changed
     - source partition
   * - T0+2 to T0+5
     - read address of link 0 to 3 in the buffer macros, and its prefetch
       address, if any, in the next-pointer register file
     - source partition
   * - T0+5
     - ``sc_xsel`` output register
     - scheduler
   * - T0+6
     - beat 0 of links 0 to 3 in the link registers, ``sc_xsel`` input
       register
     - source partition, destination partition
   * - T0+7
     - first egress register, after the spine hop and the 16-to-1 select
     - destination partition
   * - T0+8
     - egress output register (``eg_valid``, ``eg_first``, beat 0)
     - destination partition
   * - T0+9
     - beat 0 sampled by the receiver
     - outside the plane

Grant to first egress beat is 9 cycles, which is the limit. There is no room
for a register in the spine. The spine hops must close in one cycle by
construction. The only way to win back a cycle would be to drive the head
lookup straight from the scheduler's grant register across the boundary,
which is budgeted at about 0.66 ns (estimate).

Requests close the same loop. For a grant of cell time k, loaded at T0, the
partition changes its counts at T0+2 and its request registers at T0+3, and
the scheduler's snapshot register samples them at T0+4, the edge that begins
cell time k+2. The ``granted_last`` term of the request matrix covers cell
time k+1, whose snapshot is taken before the partitions have counted the
grant.

Memories
========

.. list-table:: Macros
   :header-rows: 1

   * - Memory
     - Macro
     - Per partition
     - Top
     - Plane
   * - cell buffer
     - ``fakeram_256x128``, 1RW
     - 8
     - 0
     - 32
   * - next pointers
     - ``fakeregfile_128x64``, 1R1W
     - 2
     - 0
     - 8
   * - free lists
     - ``fakeregfile_128x64``, 1R1W
     - 2
     - 0
     - 8
   * - forwarded-cell totals
     - ``fakeram7_128x64``, 1RW
     - 0
     - 2
     - 2

The RTL relies on the following macro behaviour and on nothing more. A read
is synchronous, and its data is valid after the rising edge that sampled the
address with a read enabled (``ce_in`` high and ``we_in`` low on the single
port macros, ``ren_in`` high on the register file). The read data holds until
the next read. A write updates the addressed word at the edge, under the bit
mask on the register file. A write cycle leaves the read data of a single
port macro unchanged. A read and a write of one address in the same cycle of
the register file return the old word.

The kit ships a single typical Liberty view for each of these macros (clock to
output 0.218 ns, setup and hold 0.050 ns). The macros are therefore timed with
a 10% derate, and any figure that rests on their timing or
power is an estimate. The kit's Verilog models of ``fakeregfile_128x64``
(single-port pins) and ``fakeram7_128x64`` (an empty stub) do not match their
LEF, so the project writes its own simulation models, with the pins of the
LEF, for all three macros.

Clocks, modes and resets
========================

Clocks
------

``clk`` and ``pclk`` enter at the north edge of the plane and are rising-edge
only. The top's clock tree drives each partition's clock pin early by that
partition's insertion delay, taken from its timing view. The registers on
both sides of a partition port then see the same mean clock arrival.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.111 ns
     - 10 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Clock skew
----------

The partition's tree is held to the two bounds below at SS and at FF. A
register's arrival is taken at its clock pin, midway between early and late.
The mean is that of all registers, memories and clock gates left out, which
is the mean the port budgets count from. ``make clock-report`` measures both
bounds on the routed partition and fails when either is exceeded.

.. list-table:: Skew budget of the partition
   :header-rows: 1

   * - Registers
     - Bound
     - SS
     - FF
   * - On a path to or from a port
     - distance from the mean
     - 25 ps
     - 25 ps
   * - All
     - latest less earliest
     - 50 ps
     - 50 ps

The port bound comes from the plane's budgets. These count from the mean
arrival at the plane's registers, and the sign-off holds every register on a
port path within 5% of the period of that mean, 55.5 ps. Behind the plane's
``ig_`` and ``eg_`` pins those registers are the partition's. Their arrival
is off the plane's mean by the error with which the top's tree places the
partition's mean on its own, for which the top keeps 30 ps of the 75 ps it
adds to each cell port budget, and by their own distance from the
partition's mean. That leaves 55.5 - 30 = 25.5 ps, and the bound is 25 ps.
The link and ``sc_`` ports are held to the same bound, because the split of
the spine's cycle and the even split of the scheduler paths keep no time for
skew either.

Internal registers are timed path by path, and at FF their skew is paid in
hold. Every hold check keeps the 8 ps of hold uncertainty, and the partition
keeps at least 5 ps more, which hold can lose in flat timing across the
levels. The plane's repair keeps 25 ps of hold at its own ports and
registers: flat timing counts the port budgets from the mean arrival over
every register, the partitions' included, and at FF that mean lies some
20 ps before the mean over the top's own registers, which the plane's
sign-off counts from, so a pass-through input with 25 ps at the top keeps
about 5 ps flat (runs 182 to 189). At FF the scan flop's clock to
QN is 26.5 ps with the early derate, and its hold time at SI 9.2 ps (hold
report of run 060). A link from one register to the next with no cell
between therefore absorbs only

.. code-block:: text

   26.5 - 9.2 - 8 - 5 = 4.3 ps

and any skew beyond that costs hold cells. The scan chains are ordered by
clock leaf for this reason. The spread of all registers is held to what the
port bound already allows between two port registers, 2 x 25 = 50 ps, since
port registers lie in every unit and share their leaves with internal ones.
Both bounds stay the same at FF, because the plane's 5% and the top's 30 ps
hold at every corner. The tree's skew at FF is about four fifths of that at
SS (run 060), so the SS figures bind.

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous to their clocks.
Each passes through the two flops of its reset synchronizer on its own clock,
for the assertion as well as the release, so every register enters and leaves
reset at a clock edge and no output changes between edges. ``rst_n`` must
stay low for at least four ``clk`` cycles and ``presetn`` for at least two
``pclk`` cycles with ``pclk`` running, because a shorter pulse can be missed.
At power-up ``presetn`` must act before the core's initialization ends, as
the integration notes give. In ``test_mode`` both
synchronizers are bypassed. Flops use a synchronous reset, because the kit's
scan flop has no reset pin, and the flops of ``xbs_reset_sync`` and
``xbs_sync`` have none. The large data registers (cell registers, link
stores, link and egress data, pass-through stages) have no reset, and only
their valid and control bits do.

In the partition, ``rst_n`` clears the ``ig_ready`` and ``eg_valid``
registers at the first edge that samples it low, and one more register passes
it to the rest of the partition one edge later. A beat taken at the last edge
with ``ig_ready`` high therefore still reaches logic that is out of reset, and
no port accepts a transfer while the logic behind it is in reset.

Core reset alone
----------------

When you assert ``rst_n`` without ``presetn``, the following happens:

* All state on ``clk`` returns to its reset value. The scheduler's phase
  and round counters return to 0, and its pointers to the reset values of
  "Counters and pointers". In the final revision the spare pointers return
  to 0 and the ``THRESH`` registers to 0, which APB then reads, so every
  non-empty queue has priority until you program them again.
* The buffer is emptied. Cells held in the buffer, the link stores and the
  egress pipeline are lost.
* ``ig_ready`` and ``eg_valid`` fall after the third ``clk`` edge that
  samples ``rst_n`` low. The top is reset from that edge and the rest of each
  partition from the next. ``ig_ready`` rises after the 131st edge that
  samples ``rst_n`` high.
* The credit counters return to ``EG_CREDITS``. The egress credit protocol
  belongs to the core reset domain, and each egress receiver must be reset
  by ``rst_n`` as well.
* The top leaves reset at the third edge that samples ``rst_n`` high and the
  partitions at the fourth, and the plane then initializes for 128 cycles. The free lists are
  rebuilt in this time and the counter totals are cleared in its first 48
  cycles. No ingress beat is accepted until it ends, and ``STATUS.CORE_READY``
  reads 1 only after it.
* A ``COUNT_LO`` read or a ``THRESH`` access ends at once with an error
  while the core is in reset or initializing, and one in progress when the
  reset arrives ends as the access rules in ``doc/interface.rst`` give. The
  registers on ``pclk`` keep their values.
* The pass-through pipeline keeps running, because it has no reset.

APB reset alone
---------------

When you assert ``presetn`` without ``rst_n``, a transfer in progress is
aborted, and the registers on ``pclk`` (``COUNT_HI`` and the handshake state)
return to their reset values. Traffic, the counters, their totals and all
configuration held on ``clk`` are left as they are, the ``THRESH``
registers of the final revision included. The first access to core
state after the release waits until the clk side has dropped its
acknowledge.

Scan
----

The design has full scan. Scan flops are swapped in after the floorplan and
stitched by location after the first global placement. Each partition has 4
chains, and the top has 3 chains on ``clk`` and 1 on ``pclk``. A chain stays
within one clock, and no chain ends on the first stage of a synchronizer. The
chains shift at 100 MHz in the ``shift`` mode. The RTL declares the scan ports
and ties ``scan_out`` to 0.

Clock gating
------------

Each register of 32 bits or more that loads under an enable is clocked
through an ``xbs_clock_gate``, one gate per enable group. ``scan_en`` drives
the test enable of all the gates, which keeps them open during shift.

Floorplan
=========

Partition
---------

The partition die is 111.672 um by 174.96 um, and its core lies 1.08 um
inside it on every side. The outline is derived from the first synthesis
under "Partition outline" below. The partition is described here in its own
frame, which is that of group 0, placed R0 at the north-west of the plane.

The pins are placed by ``flow/xbs_group/pins.tcl``. In each run the layers
alternate from pin to pin in the order listed. A position counts along the
edge from the south-east corner on the east and south edges, and from the
north-west corner on the west edge.

.. list-table:: Partition pins (own frame)
   :header-rows: 1
   :widths: 10 42 8 18 12 10

   * - Edge
     - Pins
     - Count
     - Position (um)
     - Layers
     - Pitch (um)
   * - East
     - ``sc_req_valid``, ``sc_req_multi``, ``sc_req_prio``, ``sc_credit``,
       ``sc_ig_cell``, ``sc_grant``, ``sc_xsel``, ``sc_thresh``
     - 107
     - 2.0 to 22.35
     - M4, M6
     - 0.192
   * - East
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 11
     - 30.5 to 33.0
     - M4, M6
     - 0.25
   * - East
     - ``lk_row_out[i]`` and ``lk_row_in[i]`` in turn, ``i`` from 0 to 511
     - 1,024
     - 34.0 to 132.21
     - M4, M6
     - 0.096
   * - South
     - ``lk_col_out[i]`` and ``lk_col_in[i]`` in turn, ``i`` from 0 to 127,
       under channel B
     - 256
     - 19.048 to 37.408
     - M5, M3
     - 0.072
   * - South
     - ``lk_col_out[i]`` and ``lk_col_in[i]`` in turn, ``i`` from 128 to 255,
       under channel A
     - 256
     - 72.904 to 91.264
     - M5, M3
     - 0.072
   * - West
     - per ingress port ``q`` from 0 to 3: ``ig_valid``, ``ig_first``,
       ``ig_ready``, ``ig_dest``, ``ig_data``
     - 284
     - 4.0 to 85.50
     - M4, M6
     - 0.288
   * - West
     - per egress port ``k`` from 0 to 3: ``eg_valid``, ``eg_first``,
       ``eg_credit``, ``eg_data``
     - 268
     - 91.48 to 168.38
     - M4, M6
     - 0.288

Because each hop output sits one pitch from the input of the same bit, the
matching pin of the mirrored neighbour lies across the arm from it.

The eight buffer macros form four stacks of two, each 16.72 um by 168 um,
standing against the south edge of the core above a 0.54 um halo. A macro
has all its pins on one long edge, which is the west edge in R0. From west
to east the core holds an MY stack, channel A, an R0 stack, an MY stack,
channel B and an R0 stack, so every macro faces the channel of its bank
group. The two middle stacks stand back to back. Each channel is 20.8 um
wide, including the 0.5 um halos of the stacks on either side. Pair 0 of a
bank group takes the lower row of its two stacks and pair 1 the upper row.
The macro with beats 0 and 1 of a pair is in the MY stack, and the macro
with beats 2 and 3 is in the R0 stack. The next-pointer and free-list
register files of each bank group stand one above the other in the middle
of its channel, level with the upper row, between the address pins of the
two rows. The 4.3 um band above the stacks joins the two channels on M2
and M4. The column hop pins lie under the channels, so that their wires run
straight up into the logic. Under the stacks they had only the band to reach
either channel, and the band overflowed there (``runs/017-partition-routing.rst``).

In the routed partition the upper macro of each stack stands two M4
pitches (96 nm) above the lower one. Abutted, the upper macro's lowest pin
(``rd_out[0]``, 48 nm above its edge) would lie within the 72 nm that the
lower macro's wide M4 obstruction asks of any wire. The placement is made
with the macros abutted, and the final stage's routed ECO lifts the upper
macros, lays the grid's vias onto their supply bars again and routes the
nets on their pins again. The lift stays inside the rows that the halos
cut, so no placed cell moves. Made in the floorplan or before the clock
tree, the lift changed the placement or the route, and M6 then crowded at
the pin edges of channel B (``runs/061-partition-floorplan.rst``,
``runs/213-partition-seam.rst``).

The placer spreads the standard cells, the link and egress registers
included, along the two channels. A trial that held the link registers and
the egress select registers in a region beside the hop pins raised the
routing overflow and lost slack (run 005 in ``runs/runs.csv``), so it was not
kept.

Plane
-----

The plane is a rectangle of about 255 um by 398 um. A 24 um strip along the
north edge holds the APB slave, the statistics counters with their two macros
and the first pass-through stage. A 12 um strip along the south edge holds the
second pass-through stage. The partitions sit 2 x 2 between the strips, 12 um
apart in both directions. The spine is thus a cross of two 12 um arms. The
scheduler takes the centre of the cross and the 30 um of each arm next to it.
Margins of 10 um at the west and east edges hold the buffers of the 1,104
cell ports on each side and their hold fixes. With 4 um margins the first
global route overflowed there (``runs/029-plane-routing.rst``).

Each partition is mirrored so that its long spine edge faces the centre and
its cell ports sit on the outer edge.

.. list-table:: Partition placement
   :header-rows: 1

   * - Group
     - Place
     - Orientation
     - Cell ports on
   * - 0
     - north-west
     - R0
     - west edge
   * - 1
     - south-west
     - MX
     - west edge
   * - 2
     - north-east
     - MY
     - east edge
   * - 3
     - south-east
     - R180
     - east edge

.. list-table:: Plane port edges
   :header-rows: 1

   * - Ports
     - Edge
   * - ``ig_`` and ``eg_`` of ports 0 to 7
     - west
   * - ``ig_`` and ``eg_`` of ports 8 to 15
     - east
   * - ``clk``, ``pclk``, ``apb_``
     - north
   * - ``rst_n``, ``presetn``, ``scan_``, ``test_mode``
     - north
   * - ``pt_in``
     - north
   * - ``pt_out``
     - south

Column pairs are groups 0 and 1 and groups 2 and 3. Row pairs are groups 0
and 2 and groups 1 and 3. Diagonal pairs are groups 0 and 3 and groups 1 and
2.

Link spine
==========

Each slice needs all 16 links. A plain broadcast would make 1,024 nets with a
pin in each quadrant, each crossing one arm along its length through the
centre, where a 12 um arm offers only 770 tracks in one direction on M2 to
M7. The spine is therefore built from short hops across the arms:

* Each partition sends its own four links across the horizontal arm to its
  column neighbour on ``lk_col_out`` (256 bits), straight from its link
  registers.
* Each partition sends its own links together with the links it received
  from its column neighbour across the vertical arm to its row neighbour on
  ``lk_row_out`` (512 bits). The passed-on half is wiring and buffers only.
* Each partition receives ``lk_col_in`` (256 bits) and ``lk_row_in``
  (512 bits), whose upper half carries the diagonal group's links.

Each hop is 12 um long. The arms carry only short crossings, and the centre
is left to the scheduler. The diagonal group's links cross both arms, through
the row neighbour's relay, within the one cycle between the link register and
the first egress register.

.. list-table:: Spine hops
   :header-rows: 1

   * - Hop
     - Pins per partition
     - Crosses
     - Pin layers
     - Edge length
   * - column
     - 512 (256 out, 256 in)
     - horizontal arm
     - M3, M5
     - 36.8 um
   * - row
     - 1,024 (512 out, 512 in)
     - vertical arm
     - M4, M6
     - 98.2 um

Layers and power
================

The partitions route on M1 to M6 and bring their supply pins out on M6. The
top routes signals up to M7. The pass-through bus runs on M7, over the
vertical arm and in two bands over the partitions, above the link hops. M8
and M9 carry power only.

The partition grid has M1 and M2 rails with M5 and M6 straps. It brings 16
supply pins of each rail out on M6, 10.8 um apart, each across the
partition's core width. Its M5 straps reach each memory's M4 supply bars
through V4 cuts, except within 40 nm of the memory's pin band. There a cut's
M4 enclosure would stand 39 nm from a wire end on the next pin, against the
40 nm of rule M4.S.2, so the final stage takes those cuts off the routed
design. The top's grid is built by ``flow/xbs_plane/pdn.tcl``
from the following straps, and a bump array at 20 um pitch, with VDD and VSS
alternating, feeds its M9 straps.

.. list-table:: Supply grid of the top
   :header-rows: 1

   * - Layer
     - Where
     - Width and spacing of a pair (um)
     - Pitch of the pairs (um)
   * - M1, M2
     - rails of the top's own rows
     - 0.018
     - 0.54
   * - M5
     - the whole core
     - 0.12, 0.072
     - 2.16
   * - M5
     - over each counter memory, 1.2 um inside both long edges
     - 0.12, 0.072
     - 0.54
   * - M7
     - over the partitions
     - 0.544, 0.128
     - 10.8
   * - M8
     - the whole core
     - 1.6, 1.0
     - 5.4
   * - M9
     - the whole core
     - 1.6, 1.0
     - 20

A partition's current enters the top where its M6 pins cross the M7 straps,
at 176 crossings on each rail. At each crossing 21 V6 cuts, 80 nm apart in
both directions, join the pin to the strap. The M7 straps must stay where
they are, because the pass-through pins are placed on the free M7 tracks
between them, and the neighbouring blocks fix those pins. A counter memory
brings its supply out on thin M4 bars, which its own M5 pairs tap every
0.54 um. These pairs stop short of the memory's long edges, because the
mirrored memory (``u_count_ram0``) has its signal pins on the east edge and
the other one on the west edge. The V6 cuts and the memories' pairs follow
from the top's drop, under "IR drop and power".

The static drop limit of 3% per rail is shared out as 1.9% inside a
partition and 1.1% in the top, because the drops of the two levels add. The
split follows the two levels' drops on the routed base layout, 1.644% in the
partition (VSS, run 060) and 0.911% in the top (VDD, ``make ir-top`` on run
060, with equal shares at every crossing), which stand in a ratio of about
64 to 36. An earlier split of 0.75% and 2.25% had been set before either
level was laid out, and left the partition twice over its share while the
top used less than half of its own. The macros are counted at 9 mW for each
``fakeram_256x128`` and 3 mW for each 128 x 64 memory (both
``fakeregfile_128x64`` and ``fakeram7_128x64``).

Sizes and margins
=================

Utilization
-----------

Utilization is standard-cell utilization. It counts the standard cells, taps
and scan flops over the core area less the macros. Only under this measure
does the final revision's 8% more logic take a partition from 51% to about
55% in the same outline. Counted with the macros, 8% more logic would raise
the figure by less than one point.

Partition outline
-----------------

The outline is derived from the first synthesis of the partition
(``runs/001-first-synthesis.rst``), with ``CELLS`` at 1,024. The macro area
of a partition is

.. code-block:: text

   8 x 16.72 um x 84.0 um = 11,235.8 um2   (fakeram_256x128)
   4 x  8.36 um x 33.6 um =  1,123.6 um2   (fakeregfile_128x64)
                            12,359.4 um2

Synthesis gives 17,749 cells in 2,838.8 um2. Swapping the 5,371 flops for
scan flops (``SDFHx1``) adds 5,371 x (0.3645 - 0.2916) = 391.5 um2, and the
end caps and taps of the cut rows add about 105 um2. The floorplan stage
measures 3,348.5 um2 of standard cells and taps, so at 51% the core is

.. code-block:: text

   12,359.4 + 3,348.5 / 0.51 = 18,925 um2

The height follows from the buffer stacks. Two 84 um macros, the 0.54 um
halo at the south edge and a band of about 4.3 um along the north edge give
640 rows of 0.27 um. The width
then follows from the area and is rounded to whole sites of 0.054 um. The
die adds 1.08 um on every side.

.. code-block:: text

   core height  640 x 0.27 um                      = 172.8 um
   core width   18,925 / 172.8 = 109.52, 2,028 x 0.054 um = 109.512 um
   core         109.512 x 172.8 um
   die          111.672 x 174.96 um
   free core    109.512 x 172.8 - 12,359.4          = 6,564.2 um2
   utilization  3,348.5 / 6,564.2                    = 51.0%

The specification's estimate of 22,000 cells would have needed about
3,600 um2 and a core of about 110 um by 175 um. The partition came out
smaller in logic but nearly the same in outline, because the macros take 65%
of the core. The final revision's 8% more logic, 3,348.5 x 1.08 = 3,616 um2,
fills 55.1% of the same free core.

Placement adds buffers, and the placed base partition measures 55.2%
(21,362 cells and taps, ``runs/008-place-density.rst``). Its worst slack
before any timing repair is +19.3 ps at the slow corner with ideal clocks
(commit 090cf48).

The four stacks take 4 x 16.72 = 66.88 um of the 109.512 um core width, and
the two outer halos take 0.5 um each. The remaining 41.63 um gives two
channels of 20.8 um, each including the halos of the stacks on either side.
Pin access does not limit the channels, because a stack edge of 168 um
offers 3,500 M4 tracks for the 534 pins of its two macros.

Plane outline
-------------

.. code-block:: text

   width  = 4 + 111.672 + 12 + 111.672 + 4      = 243.3 um
   height = 24 + 174.96 + 12 + 174.96 + 12      = 397.9 um

The plane is therefore about 0.1 mm2. The top has not been placed yet, so
this outline follows from the partition's outline and the strips described
under "Plane".

Channels between partitions
---------------------------

The channels between partitions are the spine arms, 12 um wide, which is the
limit of the specification. Along its length a 12 um arm holds 770 tracks, on
M2, M4 and M6 in the horizontal arm and on M3, M5 and M7 in the vertical arm:

.. code-block:: text

   12/0.036 + 12/0.048 + 12/0.064 = 333 + 250 + 187 = 770

These tracks are enough for hops that cross the arm, but not for a broadcast
of 1,024 nets along it. The scheduler, 730 flops and about 3,300 gates
(estimate), needs about 900 um2 at 60% density. The centre alone is only
12 x 12 = 144 um2, and the scheduler also takes the 30 um of each arm next to
the centre, 1,584 um2 in all.

Pin edges
---------

With a pin on each track of both pin layers, the hop pins would need the
following edge:

.. code-block:: text

   row, M4 and M6      1,024 / (1/0.048 + 1/0.064) = 1,024 / 36.5 = 28.1 um
   column, M3 and M5     512 / (1/0.036 + 1/0.048) =   512 / 48.6 = 10.5 um

The pins are placed at a coarser pitch, alternating between the two layers.
The row hops at 0.096 um leave 0.192 um between the pins of one layer (four
M4 or three M6 pitches), and the column hops at 0.072 um leave 0.144 um
(four M3 or three M5 pitches):

.. code-block:: text

   row       1,023 x 0.096 = 98.2 um, from 34.0 to 132.2 um of the east edge
   column    2 x 255 x 0.072 = 2 x 18.4 um, under the two channels

With the ``sc_``, clock, reset and scan pins, the east edge uses 132 um of
its 175 um. The column hops take 18.4 um of each channel's 19.8 um at the
south edge.

The 576 wires of the pass-through bus need 36.9 um of M7 at a 64 nm pitch.
The vertical arm gives 187 of those tracks, and the two bands over the
partitions carry the rest.

IR drop and power
-----------------

The drop is analysed at the typical supply of 0.7 V, where the limit of 3%
is 21 mV per rail, shared as 13.3 mV in a partition and 7.7 mV in the top.

.. code-block:: text

   partition macros  8 x 9 mW + 4 x 3 mW = 84 mW
   plane macros      4 x 84 mW + 2 x 3 mW = 342 mW, about 350 mW

The macros take about 350 mW of the plane's estimated 0.45 W. On about
0.1 mm2 that is over 4 W/mm2, so the bump pitch and the widths of the M8 and
M9 straps are set by the top's drop analysis, starting from a 40 um bump
pitch. Power figures are estimates.

The sign-off's drop analysis puts each partition's current on one node at
the partition's centre, so the top's drop is judged by ``make ir-top``, which
spreads that current over the crossings of the partition's M6 pins with the
top's M7 straps. Each M6 pin takes the share of the partition's current that
it carries in the partition's own drop analysis (7.1 to 17.5 mA of 205 mA),
split evenly among the pin's crossings. The top's own cells draw the power
that the plane's sign-off power check gives them at the workload, about
30 mW, which counts 3 mW for each ``fakeram7_128x64`` beyond its Liberty
power.

The bump pitch and the M8 and M9 mesh were sized first. With equal shares at
every crossing and the default switching activity, M8 pairs every 10 um left
1.53% on VDD and pairs every 5.4 um 0.91%. With each pin's own current and
the workload power, the first grid left 1.101% on VDD and 1.115% on VSS
(run 101). On VDD the worst point lay at the east end of the busiest
partition pins, where a crossing carried up to 1.1 mW through six V6 cuts
of 8.2 ohm each. On VSS it lay at the counter memory ``u_count_ram1``, whose
5.6 mW reached the core's M5 straps, 2.16 um apart, along its M4 bars. The
21 cuts of a crossing and the memories' own M5 pairs shorten both local
paths. The routed plane with this grid reads 0.827% on VDD and
0.766% on VSS (run 116). Scaled by the final revision's 8% more logic, that
is about 0.89% and 0.83%, still within the top's 1.1%.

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
estimates, not figures of the design. The source was given the smallest
margin on the assumption that the link registers sit next to the hop pins.
The placer spreads them along the channels instead. In the placed partition
before repair, the path from the link registers to ``lk_col_out`` is the
worst, with a slack of +19.3 ps, and the relay path has +29.9 ps
(``runs/008-place-density.rst``).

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

``rst_n`` comes from the top's reset synchronizer, which asserts and releases
it on ``clk``. The top takes 600 ps for the synchronizer's output and its tree
to the four partitions. In the partition, ``rst_n`` reaches only the inputs of
nine registers (four ``ig_ready``, four ``eg_valid`` and the partition's own
reset register), so it keeps 478 ps for a few gates. The partition's reset
tree starts from its own register and has a whole cycle. No path runs from
``rst_n`` to an output port, so the reset needs no exception at either level,
and the four-state reset test checks that ``ig_ready`` and ``eg_valid`` change
only at clock edges. In the shift mode the synchronizers are bypassed, and the
``rst_n`` pin reaches the same registers within the existing 1,111 ps bound.

``scan_en`` is static in each mode, 0 in ``func`` and 1 in ``shift``, and is
held there by case analysis. The partition's scan pins take half the period.
The plane's scan pins take 20% of it (222 ps in ``func``, 2,000 ps in
``shift``), and the top keeps the rest for its wire to the partitions.

Final revision and delivery
===========================

The final revision adds the priority path. Each partition compares each VOQ
count with ``sc_thresh`` and drives ``sc_req_prio`` when the count is at
least 1 and at least the threshold. The top gets four per-group threshold
registers (``THRESH``), held on ``clk`` and reached over APB through the same
handshake as the totals, so that only one copy exists and each reset alone
has one defined result. Both steps of the scheduler serve priority requests
first, as described with the algorithm. The scheme of raising a priority bit
when a queue passes a threshold, and serving priority requests round robin
ahead of the others, follows Seo and Cho, "A Design of ATM Switch for High
Speed Network", section II. The change adds about 8% logic.

The request port already carries the priority bits and each partition has a
threshold port, both tied off in the base revision, so the final revision
keeps the outline and the pins. The base RTL and scripts stay as they were
frozen. The final revision is a patch in ``eco/final/`` that the build applies
to a copy, implemented again in the same outline and pins under its own
sign-off configuration, which holds the pins, pin order and outline frozen.
Its partition utilization is about 55%. Both revisions are delivered, the
base first, because the final one waits for the customer's approval of its
traffic behaviour. Software tells them apart by the ``ID`` register.

Final partition as an ECO
-------------------------

The final revision's partition is not laid out again from its netlist. It
is an ECO of the base revision's final partition, as a metal-and-placement
revision of a finished layout would be: the base's placement, clock tree,
routing, routed ECO, lifted macros and grid cuts stay, the cells that the
final netlist needs are added or removed, and only the nets whose pins
change are routed again. Laid out from scratch, the partition's
placement moves with any change to the netlist, and the final netlist
placed that way routed with 3,520 faults (run 191).

``make REVISION=final NAME=xbs_group route`` first builds the base's final
partition where it is not current, with the base's thread count, and then
runs three steps on the base's final database:

#. ``flow/xbs_group/eco_chains.tcl`` reads the order of the base's four
   scan chains from the final database, through the buffers and inverter
   pairs that repair left on them.
#. ``flow/xbs_group/eco_netlist.tcl`` swaps the flops of the final
   synthesized netlist for scan flops and stitches the base's chains in the
   base's order. The 27 new registers of the request unit follow the last
   request register on the chains, in name order, so chain 3 grows from
   1,343 to 1,370 flops. The other chains keep their flops and order.
#. ``flow/xbs_group/eco_route.tcl`` has the final database take on that
   netlist. Registers pair by name, and every cell that still serves keeps
   its place and its wires. The new cells are legalized with every kept
   cell locked, and repair buffers and sizes the new logic while every kept
   cell and every net whose pins stay is held. The wires of the nets whose
   pins changed are destroyed, and the global and detailed routers route
   those nets alone. The router then repairs setup, hold and the limits on
   the extracted layout, routing each round and taking back a round that
   ends worse, before the rows are filled again.

Every wire between the request unit, at the south end of channel A, and
its ``sc_`` pins on the east edge crosses the two middle stacks on M6. In
the base's routed layout 113 to 129 horizontal M6 wires cross the middle
of the die in each 10 um below y = 110 um, and 86 to 98 above it. The new
registers and the new cells between them and the ports are therefore
moved to y = 120 um above the new logic before they are legalized, so that
their wires cross the stacks where M6 has room. Left beside the request
unit, those wires crossed low and the router kept over 900 faults (run
223).

The final stage then runs the base's routed ECO on the result. The port
drivers and the scan enable leaves are those that the base's routed ECO
left, unless the ECO changed them; the upper macros stand lifted already,
so the lift finds them so and lays no grid; and no grid cut beside a
memory pin is left to take. The nets of the violations between nets that
the route stage left are routed again, and the routed ECO then routes the
nets of any violations between nets that a detailed route leaves again,
alone, as long as their count falls, up to four times. Then come the
renaming of port nets, the threshold-voltage ECO, the final report and the
GDS. The final revision of the partition has no floorplan, placement or
clock tree stage of its own, and those targets stop with a message. The
route stage's stamp takes in the final synthesized netlist, the base's
final database and the ECO scripts, so a change of the base's layout
redoes the ECO.

Made on the base's route database instead, before the base's lift, the
ECO had to be lifted in its own final stage, and the router left 576
faults between nets after routing the lifted macros' 944 nets again (run
248). On the base's final database the ECO's route left 33 violations
after the router's repair rounds, the final stage's reroute of their 61
nets left 25, and one further pass on their 43 nets left none (run 258).
The router's repair rounds end when a round is undone or gains too
little, not at a time limit, whose end followed the machine's load (runs
251 and 256).
