First partition synthesis and the outline
=========================================

The first full synthesis of ``xbs_group`` (``make synth``, RTL as of the
partition top's first complete version) fixes the partition's outline at
51% standard-cell utilization: standard cells and taps, with scan flops,
over the core less the macros.

Synthesis
---------

::

   Note: [FLOW-040] 17749 cells, 5371 of them registers, area 14947.1; the clock
   of 1111 ps is met with 5 ps to spare, by an estimate of the layout

=========================== ============
Figure                      Value
=========================== ============
Cells                       17,749
Flip-flops                  5,371
Clock gates (instantiated)  27
Standard-cell area          2,838.8 um2
SLVT cells                  451 (2.5%)
=========================== ============

The area reported by synthesis includes the macros' Liberty area
(12,108.3 um2). The floorplan counts the macros by their LEF outline,
8 x 16.72 x 84 + 4 x 8.36 x 33.6 = 12,359.5 um2.

Outline
-------

Swapping the 5,371 flops for ``SDFHx1`` adds 5,371 x (0.3645 - 0.2916) =
391.5 um2, and the taps and end caps of the cut rows (2,534 end caps and 30
taps) add 105 um2. The floorplan stage measured 3,348.5 um2 of standard
cells and taps, so the core needs 12,359.5 + 3,348.5 / 0.51 = 18,925 um2.

The height follows from the buffer stacks: two 84 um macros, the 0.54 um
halo at the top and a band of 4.3 um along the south edge for the hop and
scheduler pins give 640 rows of 0.27 um, 172.8 um. The width is then
18,925 / 172.8 = 109.52 um, 2,028 sites of 0.054 um. With 1.08 um between
core and die on every side:

============ ===================== =================================
Item         Size (um)             Setting
============ ===================== =================================
Core         109.512 x 172.8       ``CORE_AREA = 1.08 1.08 110.592 173.88``
Die          111.672 x 174.96      ``DIE_AREA = 0 0 111.672 174.96``
Utilization  3,348.5 / 6,564.2     51.0% at the floorplan
============ ===================== =================================

The plan's estimate was 22,000 cells and about 3,600 um2, for about
110 x 175 um; the partition came out smaller in logic and nearly the same
in outline, because the macros take 65% of the core.

What was not checked
--------------------

The synthesis slack is the tool's estimate with ideal clocks. The plane's
first synthesis (10,338 cells, 2,122.9 um2) read the partition as a black
box without timing views.
