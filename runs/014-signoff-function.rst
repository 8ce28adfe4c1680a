Sign-off checks before layout
=============================

CI at commit 0df089b ran the sign-off command's lock, design, bench and
mutant checks on both levels, and its early checks on the placed partition
and on the plane's netlist. These are the checks that need no routed
layout; the whole sign-off of either level has not run.

Excerpts
--------

Partition, tested where it stands in the plane's bench::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        15 of 15 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 80 s
   figures: bench_permutation_cells_per_ct=16 bench_uniform_cells_per_ct=15.562
   SIGNOFF PARTIAL xbs_group (not signed off): 4 passed

Plane::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 232 s
           note: survivor 1 (all): rtl/plane/xbs_round_robin.sv:20: u_sched.g_step1_group[0].g_step1_link[0].u_arbiter.start[1] stuck at 1 ...
   SIGNOFF PARTIAL xbs_plane (not signed off): 4 passed

Early checks of the placed partition::

   PASS  placement    2 of 2 items passed, 8 s
   PASS  exceptions   3 of 3 items passed, 127 s
   PASS  constrained  19 of 19 items passed, 127 s
   PASS  sdc          20 of 20 items passed, 131 s

The plane's early check failed in that run::

   FAIL  exceptions   2 of 3 items passed, 57 s
           fail paths: 2 of 26 exceptions match no path in any mode:
           set_max_delay at constraints/xbs_plane.sdc:88, set_max_delay at constraints/xbs_plane.sdc:89

Those two bounds timed the reset's assertion from ``rst_n`` to ``ig_ready``
and ``eg_valid``. Once the reset synchronizer's bypass became a gate that
``test_mode`` closes (commit 822dd0e), the functional mode reaches these
ports only through the synchronizer's clear, which static timing does not
follow. The bounds were removed from the functional SDC (commit ea2d9cf),
the shift SDC keeps them, and the bench's ``core_reset`` run checks the
assertion. The plane's early check then passed (exceptions 3 of 3,
constrained 19 of 19, sdc 21 of 21).

Mutants
-------

========= ============================ ====================
Level     Caught, all modules          Caught, control logic
========= ============================ ====================
Partition 30 of 30                     20 of 20
Plane     29 of 30                     20 of 20
========= ============================ ====================

The plane's one survivor forces a start bit to 1 in the last term of one
step-1 arbiter. That term matters only when the arbiter's start vector is
0000, and the start vector is one-hot in every reachable state (0001 at
reset, then a shift of 0001). A hand-made copy of the fault also passes the
exact grant-order check of the ``one_group`` run. The command's proof did
not finish on it within its time, so it is listed as a survivor, and no
test can catch it.

Coverage of the RTL by all runs, from the command's coverage check at
commit 6421f08: 98.5% of lines and 98.3% of branches.
