.. ============================================================================
.. ci_time.rst  Runs R32 to R36, R43 and R44: time of each CI step
.. ============================================================================

==================================================================
Compression-tag prefetcher: CI time, runs R32 to R36, R43 and R44
==================================================================

1 R32, the steps one after another
==================================

R32 is the thirteen steps of ``make ci-all`` of commit 34299bc, run one
after another in the order of ``CI_STEPS`` as ``ci-all`` ran them, on a clean
clone with an empty HOME and nothing else running on the machine (15
cores), each step timed on its own. It took 2,513 s (42 minutes), 13 passed
and 0 failed. Cores are the step's user and system time over its wall time.

The time of each step is given in the following table.

=======================  =========  ============  =======
Step                     Wall (s)   CPU time (s)  Cores
=======================  =========  ============  =======
bench-top                1,134      6,869         6.1
bench-slice              832        4,277         5.1
ci-flow                  36         65            1.8
ci-flow-bad              3          4             1.3
check-floorplan          8          12            1.5
check-floorplan-bad      0.4        0.4           1.0
equiv-slice              18         40            2.3
early-slice              242        846           3.5
early-top                236        771           3.3
xcheck                   1          2             1.5
xcheck-bad               0.4        2             3.7
units                    3          8             2.8
units-bad                0.5        1             1.7
=======================  =========  ============  =======

The two bench steps are 78% of the time. Each runs the sign-off command's
lock, design, bench, coverage and mutants checks with 8 jobs, and the
command runs those checks side by side. Their folders' times give the
phases in the following table (minutes from the start of the step).

============================================  =============  =============
Phase                                         bench-top      bench-slice
============================================  =============  =============
design read, mutants drawn and written        0 to 1.5       0 to 0.3
bench check (build, then the twelve runs)     0 to 4.1       0 to 3.9
coverage check                                0 to 6.4       0 to 5.2
simulator build of the mutated design         1.5 to 8.3     0.3 to 5.5
twelve runs with no mutant on                 8.3 to 10.1    5.5 to 6.4
runs of the 50 drawn mutants                  10.1 to 18.8   6.4 to 13.8
============================================  =============  =============

The simulator build is the sign-off command's own (Verilator at -O1, four
compile jobs), so only the runs depend on the bench. The bench check's
note gives the twelve runs 97 s at the top and 84 s in the partition,
taken while the coverage and mutant builds ran beside them. Both sit well
above the command's guidance of 40 s. On an idle machine the twelve runs
had taken 72 s, 47 s of it in ``dr_cases`` (R31).

2 Steps side by side
====================

Every step of R32 ran after the one before, although only the flow steps
share stages. ``make ci-all`` now runs the steps in lanes, six at a time.
A step that reuses a flow stage waits for the step that builds it:
``ci-flow`` builds the partition through global placement,
``check-floorplan`` then places it, ``equiv-slice`` reads the stitched
netlist, and ``early-top`` routes the partition for the top's synthesis.
Each step keeps its own log in ``build/ci/steps`` with its exit code and
time, and the closing line counts all thirteen.

The sign-off runs share out the 15 cores. The top's bench step has 8 jobs
and the partition's 7, and each early check 2, which run while the two
simulator builds use four cores each.

3 R33, the steps side by side
=============================

R33 is ``bash .ci/run`` of commit dc7cd16 on a clean clone with an empty
HOME. Other runs shared the machine (a layout run, a bench's mutants check
with 4 jobs and simulator builds), and the load average stood at 12 to 18
over the 15 cores. It took 1,451 s (24 minutes) and closed on ``13 passed,
0 failed``. The time of each step is given in the following table.

=======================  =========  =========
Step                     R32 (s)    R33 (s)
=======================  =========  =========
bench-top                1,134      1,451
bench-slice              832        1,208
early-slice              242        910
early-top                236        635
ci-flow                  36         37
equiv-slice              18         26
check-floorplan          8          13
the six other steps      8          10
whole run                2,513      1,451
=======================  =========  =========

The top's bench step holds the run. Its mutants check spends about 8
minutes of it drawing the mutants and building the mutated design, a
build whose options and four compile jobs are the sign-off command's, and
the rest in the runs. The early checks, with 2 jobs each, end well before
it.

4 R34, the faster bench
=======================

R34 is ``bash .ci/run`` of commit f123f5e, whose bench no longer waits on
every edge in its watchdog and no longer counts a slice's pending flags on
every edge, on a clean clone with an empty HOME. The machine was more
loaded than in R33 (load average 18 to 25), and the run took 1,597 s (27
minutes), 13 passed and 0 failed. The bench's verdicts are those of R33:
every run passes with the figures of R29 (3,628 lookups and 250 fills per
1,000 cycles), coverage is 99.5% of lines and 97.3% of branches at the
top, and the mutants are caught as before (top 30 of 30 and 18 of 20,
survivors 90 and 93; partition 28 of 30 and 19 of 20, survivors 7, 18 and
93).

The profile of ``dr_cases`` that led to the change is given in the
following table, from ``perf record`` on the bench as the sign-off command
builds it.

======================================  =========
Part                                    Share
======================================  =========
the partitions' logic                   74.9%
the rest of the design                  7.8%
the simulator's scheduler               6.7%
the bench's and model's containers      2.7%
the bench's timed processes             1.9%
the timing library                      0.9%
the bench and model, other              1.3%
other (system calls, small items)       3.7%
======================================  =========

With the change, ``dr_cases`` took 47.4 s where it had taken 53.4 s, both
on the same loaded machine, and every run printed the same lines apart from
the simulator's time line. The design's logic keeps five sixths of the
time, and the simulator's build options are the sign-off command's, so the
twelve runs stay above the command's 40 s.

An exact count by ``valgrind --tool=callgrind`` of the same build, which the
machine's load does not change, gives ``dr_cases`` 44.0 G instructions
before and 36.1 G after, and the twelve runs 69.6 G and 61.6 G (11% less).
The design's own count is the same in every run.

5 R35, side by side on an idle machine
======================================

R35 is ``bash .ci/run`` of commit 9f9838c, which holds the bench of R34, on
a clean clone with an empty HOME. Nothing else ran on the machine but one
single-threaded bench run for its first minutes. It took 1,261 s (21.0
minutes) and closed on ``13 passed, 0 failed``, with the verdicts and
figures of R34. The steps' times are given in the following table.

=======================  =========  =========  =========  =========
Step                     R32 (s)    R33 (s)    R34 (s)    R35 (s)
=======================  =========  =========  =========  =========
bench-top                1,134      1,451      1,597      1,260
bench-slice              832        1,208      1,396      1,004
early-slice              242        910        1,085      756
early-top                236        635        807        516
ci-flow                  36         37         52         41
equiv-slice              18         26         49         32
check-floorplan          8          13         19         12
the six other steps      8          10         13         8
whole run                2,513      1,451      1,597      1,261
=======================  =========  =========  =========  =========

The top's bench step holds the run. Its mutants check drew the mutants
and built the mutated design in its first 9 minutes, ran the twelve runs
with no mutant on until minute 12, and the runs of the 50 mutants until
minute 21. The build is the sign-off command's own, with its options and
four compile jobs, and five sixths of each run is the design's logic, so
the aim of 20 minutes is missed by one minute without dropping a check.

6 R36, the same steps again on an idle machine
==============================================

R36 is ``bash .ci/run`` of commit 26fd223, whose CI is that of R35 (the
commit adds only records), on a clean clone with an empty HOME and with
nothing else running on the machine. It took 1,191 s (19.9 minutes) and
closed on ``13 passed, 0 failed``, with the verdicts and figures of R34.
The steps' times are given in the following table.

=======================  =========  =========  =========
Step                     R32 (s)    R35 (s)    R36 (s)
=======================  =========  =========  =========
bench-top                1,134      1,260      1,191
bench-slice              832        1,004      871
early-slice              242        756        677
early-top                236        516        470
ci-flow                  36         41         31
equiv-slice              18         32         23
check-floorplan          8          12         11
the six other steps      8          8          7
whole run                2,513      1,261      1,191
=======================  =========  =========  =========

The stray process of R35 accounts for the difference. The top's bench
step still holds the run, and the run meets the aim of 20 minutes with a
margin of only 9 s. A loaded machine takes it over the aim, as R33 and R34
show. The twelve bench runs have not been timed again on their own, so
their time after the change rests on the instruction counts of section 4.

7 R43 and R44, release 1.2 and a new share of the cores
========================================================

R43 is ``bash .ci/run`` of commit 49dbc3b, which adds releases 1.1 and 1.2,
on a clean clone with an empty HOME and an idle machine. It took 1,252 s
(20.9 minutes), 13 passed and 0 failed, with the verdicts of R34. The
partition's bench step ended at 1,012 s and the early checks before it, so
the top's mutant runs held the last four minutes alone on 8 of the 15
cores. The top's bench step now gets 10 cores and the partition's 6
(commit a4eb85c). R44 is the same run on that commit, and took 1,067 s
(17.8 minutes), 13 passed and 0 failed, with the same verdicts, coverage
and surviving mutants. The steps' times are given in the following table.

=======================  =========  =========  =========
Step                     R36 (s)    R43 (s)    R44 (s)
=======================  =========  =========  =========
bench-top                1,191      1,252      1,067
bench-slice              871        1,012      1,002
early-slice              677        786        690
early-top                470        525        508
ci-flow                  31         37         40
equiv-slice              23         28         30
check-floorplan          11         14         15
the six other steps      7          8          7
whole run                1,191      1,252      1,067
=======================  =========  =========  =========

R36 and R43 ran the same steps with the same shares of the cores and differ
by 61 s, so a single run on an idle machine varies by about a minute. R44
meets the aim of 20 minutes by 2.2 minutes. The twelve bench runs still
take more than the command's 40 s.
