Last link spent by a spare grant
================================

The fourth independent review of the final revision's spare rules found a
standing pattern (R28) in which the round 0 test keeps a queue without
priority from ever being granted while its output idles beside a free link.
Runs 206 to 208 add the pattern to the spare-grant study and the scheduler
unit test as a stated loss, tighten the unit test's reach check, and look
for a cure.

Cause
-----

In R28 queue (1, 7) is offered in round 0 only, because group 1's round 0
grants of outputs 8, 9 and 11 take its links that carry diagonal 0 in
rounds 1 to 3. ``P2[7]`` names group 0. In every other cell time group 0's
link for diagonal 3 has no named candidate, since ``P2[3]`` names group 2,
so the first term of the round 0 test fails and group 1's candidate for
output 7 stands at no level. The same link then takes output 3 as a spare,
group 0 has no link left for output 7, and output 7 idles.

The first term stands for "the named group has no free link after round
0". A link spent by a spare grant also counts, but whether that spare pick
is granted is known only after step 2, and its level depends on the round 0
test of its own output. An exact test therefore needs a second step 1 and
step 2 ahead of round 0's, which roughly doubles a path that synthesis
already puts at -107.7 ps (run 205). No cure that keeps one round per cycle
was found, so the loss is stated, as that of R23.

The loss is older than the round 0 test. The study's case on the reference
models of f93d032 (R15's update, with its step 2 gate) and 8077bea gives the
same figures. The review's 11.50 for its rule without the test belongs to a
round 0 spare level with no test and no gate, which the unit test rejects::

   FAIL R19 case: output 7 went 749 times to group 1 without priority and 750 times to group 0's priority queue in 1500 cell times
   ERROR: tests/sched/xbs_scheduler_tb.sv:1120: 7721 spare grants took an output that its named group could still reach

Checks
------

The study runs the case from the review's start (``p = 0``, every pointer
at 0 except ``P1[2][3] = 1``) and from 1,000 random starts. The unit test
reaches ``P1[2][3] = 1`` from reset by queueing group 2 for output 3 alone
until round 0 grants it. Both fail if queue (1, 7) is granted, if output 7
is granted in other than every other cell time from the stated start, if
the pattern carries fewer than 11 cells per cell time, or if the priority
queue (0, 7) waits more than 16 cell times. Run 208 saw them fail::

   FAIL R28 from the stated start: queue (1, 7) granted 32 times, where the specification states that it is never granted
   FAIL R28 case: queue (1, 7) granted 5 times, where the specification states that it is never granted
   FAIL R28 case: 10.99 grants per cell time against the stated 11.0, output 7 granted in 1498 of 1500 cell times, not every other one

The first two are the models without a round 0 gate, the last the unit test
without the step that sets ``P1[2][3]``.

The review also asked when "still free" is judged. The unit test judged
each spare grant against the links as they stood at the end of the cell
time, so a link granted in a later round could hide a miss. It now judges
them at the end of the grant's round, as the specification states. On a
model whose reach test reads round 3's link alone, the new check finds 661
misses and the old one 200.

Results
-------

Run 206 is ``make test-spare-starts REVISION=final`` at cbd7f0c, run 207
``make test-scheduler REVISION=final`` with seed 1 and the same simulator
command with seeds 2 and 3 at 566eaae. Both pass::

   R28 from phase 0, P1[2][3] = 1: 11.000 cells per cell time, output 7 granted to groups 0 and 1 32 and 0 times and idle 32 times in 64 cell times
   R28 from 1000 random starts: 11.000 cells per cell time on average, fewest 11.000, queue (1, 7) granted 0 times, output 7 idle in 533 starts
   phase R28 last link      1500 cell times, 10.99 grants per cell time, 192085 passed, 0 failed, service misses 0 0 0, spare grants 42329
     output 7 granted to groups 0 to 3 750 0 0 0 times, idle in 750 cell times, longest wait of group 0 1 cell times

=====================================  ==================  ==================
Figure                                 Run 203             Runs 206, 207
=====================================  ==================  ==================
R28, cells per cell time               not run             11.000
R28, grants of queue (1, 7)            not run             0
R15, 4,000 random starts, fewest       16                  16
R25, cells per cell time (study)       11.500              11.500
Partial R15, every start               13.000              13.000
Study, thresholds 3 and 6              13.72 13.67 13.70   13.72 13.67 13.70
Study, thresholds 4 and 6              13.72 13.71 13.66   13.72 13.71 13.66
Unit test, checks per seed             312,109             318,121
Unit test, uniform over seeds          13.68 to 15.41      13.66 to 15.39
=====================================  ==================  ==================

The unit test's directed cases R15 to R25 give the figures of run 203 on
every seed. Its uniform figures moved within the spread between seeds,
because the new phase draws credit delays before them. The specification's
throughput table stays that of run 203.

Open
----

* The RTL and its patch did not change, so the plane bench was not run.
* The round 0 path is timed by synthesis alone (R32).
* No bench run sets a threshold below 8.
