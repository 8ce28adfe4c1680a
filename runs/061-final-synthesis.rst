Synthesis of the final revision
===============================

Both levels of the final revision were synthesized with ``make synth
NAME=... THREADS=2`` in a copy of the repository whose ``rtl/``, ``tb/``,
``sim/`` and ``tests/`` had the patches of ``eco/final`` applied (commit
94c7810). The base revision was synthesized the same way in a clean copy of
the same commit, so that both sets of figures come from one tool version
and one set of settings. The scheduler was also synthesized alone, with the
same script and settings and ``xbs_scheduler`` as the top. The partitions
were black boxes without timing in the plane's runs, because their views
had not been built in either copy.

Round path
----------

The first RTL of the final revision kept the base revision's structure,
with the request bits held in natural order and rotated into the round's
frame at the start of every round. It missed by 21.4 ps with ideal clocks
and before repair, and the 13 failing endpoints were link pointers, credit
counters and output pointers. Each path started at the rotation register,
which drove over 300 gates once the priority terms were rotated too, and
ran through a rotation multiplexer into the four level masks, step 1,
step 2 and the link's grant:

::

   Endpoint u_sched.link_pointer[12]$_SDFF_PP1_/D, slack -21.4204
   Startpoint u_sched.rotation[0]$_SDFF_PP1_/CLK, rising edge of clk
     103.3896   189.2804 ^    152   117.7085   206.1433  _21116_/A -> Y (INVx6_ASAP7_75t_SL)
     ...
   1088.5536   arrival at u_sched.link_pointer[12]$_SDFF_PP1_/D

Three changes to the RTL took the rotation out of the loop:

* The snapshot is rotated into the frame of round 0 as it is taken, on the
  request inputs, whose budget leaves the top 540 ps. It then moves by one
  position each round, like the pending register, so the backlog, the
  priority terms and the level masks are a few gates from registers.
* The link pointer moves on the named picks of round 0, which are always
  granted, instead of on the grant that step 2 returns.
* The credit terms are rotated under a copy of the rotation register.

The worst path is now the round loop from the round counter to the grant
register, with 21.4 ps to spare:

::

   Endpoint u_sched.sc_grant[27]$_SDFF_PP0_/D, slack 21.3977
   Startpoint u_sched.round[0]$_SDFF_PP1_/CLK, rising edge of clk
   1027.9968   arrival at u_sched.sc_grant[27]$_SDFF_PP0_/D
   1049.3945   required

Figures
-------

Slack is at SS with ideal clocks, wires by fanout and no repair. The
estimate rows are synthesis's own estimate of the layout for the whole
level. The partition's area leaves out the macros.

================================  ==========  =============  ==============
Run                               Base        Final, first   Final, adopted
================================  ==========  =============  ==============
Plane cells                       13,101      16,720         16,878
Plane flops                       3,235       3,455          3,523
Plane area (um2)                  2,440.6     2,812.1        2,847.8
Plane worst slack (ps)            +4.6        -21.4          +21.4
Plane negative slack total (ps)   0           -162.4         0
Plane estimate (ps)               +6          +5             +7
Scheduler alone, cells            4,151                      7,460
Scheduler alone, flops            730                        942
Scheduler alone, area (um2)       542.9                      906.7
Partition cells                   18,570      18,188         18,188
Partition area (um2)              2,880.0     2,872.2        2,872.2
Partition estimate (ps)           +5          +4             +4
================================  ==========  =============  ==============

The partition changes only in its request unit, 11 threshold flops and 16
priority flops with their compares, and its cell count falls within the
noise of synthesis. Its utilization stays near 51%.

What was not checked
--------------------

The partitions had no timing views in the plane's runs, so the request
inputs into the new rotation on the snapshot registers were not timed. No
level was placed, so the fill of the scheduler's region, about 62% with
scan flops, has not been tried against the router. Equivalence was not run
on these netlists. The first RTL was a trial in a scratch copy and is not
committed.
