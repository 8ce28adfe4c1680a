Routing the plane
=================

The plane was taken through the clock tree and routing for the first time,
with the views of the routed partition (the layout of run 030). Each trial
restarted from the stage that its change touched.

Clock tree
----------

The partitions stay on the plane's tree, and the tree builder drives each
partition's clock pin early by the insertion delay of the partition's view
(440 ps at SS, 245 ps at FF in the routed view). The tree report gives the
spread of the sinks with the partitions' pins included::

   [INFO CTS-0901]  Latency 178.7 - 634.5 ps, skew 455.8 ps

The 455.8 ps is the partitions' insertion, by which their pins are driven
early. The two counter memories hang on buffers of their own beside register
leaves. After the tree's repair the worst setup path was a row hop from one
partition to the next, -62.7 ps, which the partition's HB1xp67 port buffers
drive with 480 ps edges; the flow now buffers ports with BUFx2.

Routing
-------

=================================================== ================ ===========
Change                                              Global overflow  Detailed
=================================================== ================ ===========
First route (4 um side margins)                     24,719           not run
Router's crosstalk cures off (10,000 buffers to 100) 30,067          65,356 after one pass, then diverging
Side margins of 10 um                               6,267            1,230 left
Scheduler region reaching 42 um along each arm      not read         2,964 left
=================================================== ================ ===========

The first two rows left the overflow at the west and east margins, where the
buffers of the 1,104 cell ports on each side and their hold fixes sat in
4 um. The wider margins cleared them. What is left lies at the centre of the
cross, between 120 and 140 um in x and 180 and 220 um in y, where the
scheduler's region meets the column hops of channel B: since the column hop
pins moved under the partition's channels (run 022), that run starts 19 um
from the partition's south-east corner and crosses the horizontal arm inside
the scheduler's 30 um. A larger region did not help, because the
scheduler's cells stay at the centre where the four groups' requests meet.

What was not done
-----------------

Detailed routing did not close, so the extraction refused the layout, and
the plane has no GDS, no final timing and no sign-off run. The next step is
to plan the centre again: keep the column hops of channel B out of the
scheduler's part of the horizontal arm, or give the scheduler the vertical
arm only.
