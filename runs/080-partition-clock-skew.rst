Partition clock skew
====================

The partition's register skew read 54.9 ps at SS and 43.7 ps at FF in run
060, against 37.8 ps and 33.1 ps in run 030. The specification now gives
the tree a budget (section "Clock skew"): registers on port paths within
25 ps of the mean arrival and all registers within 50 ps of each other, at
SS and FF. ``make clock-report`` holds the routed partition to it and lists
the arrivals by unit and by gated or free branch.

Run 060 against the budget
--------------------------

The clock report, run on the database and parasitics of run 060, fails both
bounds at SS and the port bound at FF::

   slow  registers: insertion mean 368.3 ps, min 348.3, max 403.2, skew 54.9;
         port registers within 34.9 of the mean; memories 370.9 to 407.5 ps
   FAIL: slow: register skew 54.9 ps over the budget of 50 ps
   FAIL: slow: port register u_link_output.g_link[1].data_q[39]$_DFF_P_/CLK
         lies 34.9 ps from the mean, over the budget of 25 ps
   fast  registers: insertion mean 200.4 ps, min 185.4, max 229.2, skew 43.7;
         port registers within 28.8 of the mean
   FAIL: fast: port register u_link_output.g_link[1].data_q[39]$_DFF_P_/CLK
         lies 28.8 ps from the mean, over the budget of 25 ps

With limits of 60 ps and 40 ps the same layout passes, and a limit that is
not a number stops the report with an error. The sign-off's own port skew
of this layout is 35.3 ps over 1,416 port registers, the same set that the
report finds.

Diagnosis
---------

The report's sink groups at SS, after routing (run 060) and as the tree
step left them with estimated wires (same database before routing):

============================ ======= ============= =============
Group                        Sinks   Tree step     Routed
                                     mean, max     mean, max
============================ ======= ============= =============
``g_ingress`` gated          2,064   365.9, 375.0  358.5, 370.4
``u_link_output`` gated      1,728   366.5, 377.6  380.0, 403.2
``u_crossbar_slice`` gated   512     366.2, 374.3  369.4, 386.8
``u_queue_manager`` free     854     368.6, 387.7  366.6, 394.7
all registers                5,372   366.9, 388.6  368.3, 403.2
port registers from the mean 1,416   21.8          34.9
============================ ======= ============= =============

With estimated wires the tree step's database is within the budget (33.0 ps
of skew, port registers within 21.8 ps of the mean). Two groups of sinks
leave it.

The gated branches of the link output come late after routing. Every
clock gate drives one buffer, whose net fans out to the leaf buffers of
the gate's registers. The link registers are spread over both channels and
both hop edges, so these nets are the longest of the tree (140 to 240 um,
against at most 135 um in the ungated trunk). Routing made them slower than
the estimate by far more than other nets: on the branch of link 1 the wire
from the gate's buffer to the farthest leaf took 31.6 ps against 12.7 ps
estimated, and that leaf's BUFx12 took 73.6 ps against 56.4 ps, for 4
registers over 86 um. The leaves of the link output's gates moved by 19 to
28 ps between the tree step and the routed layout, while the ingress
leaves moved by -11 ps. The link registers feed the ``lk_`` ports, so the
latest port register of run 060 is ``g_link[1].data_q[39]``.

The free leaves beside the memories come late at every stage. The memory
clock buffers of commit 339593c copy a register leaf and hang on that
leaf's parent net after the tree is balanced, with their wire to the
memory pin. The four parents that carry them drive 2 to 4 leaves and 2 to 4
memory buffers each (``clknet_6_4__f_clk``: 2 leaves, 4 memory buffers),
and their leaves are the latest free leaves of the tree step (374 to
388 ps against a mean of 367 ps), ``u_queue_manager.second_q`` among them.

The memory buffers were already in run 030. The link output's long gated
nets follow the placement: since run 036 the relayed links' row pins sit
by the corner and the link registers are spread further, which the layouts
after run 036 share. The tree's settings did not change after run 030
(``-max_skew 25`` since run 026). The router's tree step itself reports a
skew of 19.6 ps and warns that routing may add 27.2 ps.

Trials
------

Both trials changed only the tree's settings and started from the placed
database of run 060, which this worktree rebuilt exactly (same tree step
database).

====== ======================================== ======== ========= ========== ===========
Run    Tree settings added                      Clock    Insertion Hold       Result
                                                buffers  at SS     buffers
====== ======================================== ======== ========= ========== ===========
060    (``-max_skew 25``)                       366      365-385   710        54.9 ps
080    at most 60 um between tree cells, leaf   680      408-418   986        stopped in
       clusters at most 30 um wide                                            routing
081    at most 40 um between tree cells         712      437-449   1,039      stopped at
                                                                              global route
====== ======================================== ======== ========= ========== ===========

Insertion is the tree step's own range, with estimated wires. In trial 080
the report on the tree step's database gave 30.8 ps of skew and 23.0 ps at
the port registers, but the memories came at 423 to 467 ps, up to 63 ps
after the registers' mean, and detailed routing converged more slowly than
in run 060 (888 violations after the sixth iteration, against 47 after the
fifth). It was stopped at 237 violations, which was early.

Trial 081 bounds only the wire between tree cells. The gated groups came
within 427 to 440 ps, but the free registers beside the memories reached
469 ps, 34.9 ps after the mean on a port register
(``g_egress[1].u_egress_port.eg_first``), before routing. Its repair at global
route read -41.1 ps of setup, and it was stopped there. It shows the second
cause alone, and that bounding the wire everywhere deepens the whole tree
by 70 ps.

What is open
------------

Neither trial was routed to the end or signed off, so the fix is not made
and ``make clock-report`` fails on the current layout. The next step is to
bound the wire behind the clock gates only, where routing adds the skew,
and to place each memory clock buffer beside the leaf buffer that it
copies, so that its parent net carries only one more input pin and the
long wire to the memory lies on the memory's own net. Setup and hold at SS
and FF were not run on either trial.
