.. ============================================================================
.. bench_release.rst  Runs R27 to R31: release and make signoff on the new bench
.. ============================================================================

==================================================================
Compression-tag prefetcher: runs R27 to R31
==================================================================

1 R27, the release runs on the new bench
========================================

R27 is the release run of both levels (``signoff run --release``, version
1.6d of the sign-off command) on the layout of R21, the bench of commit
2fb447a with its three cases for the last top survivors, and the record of
R22, from the working tree of commit 64350a3. The partition ran with 4 jobs
(60 minutes) and the top with 3 (141 minutes), both at the same time as
``make signoff`` of R28 with 8 jobs and, later, a CI run with 4. The top's
levels check read the partition's full run of R25 in ``build/signoff``,
which judged the same GDS.

The lines that closed the runs are::

  SIGNOFF PASS ctp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL ctp_top (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, faults

The top fails on its DRC item alone, since a release allows no open item;
that item is the ``tool:`` row in ``signoff/pending``. The check that decided
the top's verdict is given in the following table.

=======  =====  ======  =======================================================
Check    Class  Status  Items
=======  =====  ======  =======================================================
``drc``  decks  fail    rule/M4.W.3: 3,667 markers, first at (549.59, 28.13);
                        rule/M4.S.2: 42 markers, first at (546.96, 28.14);
                        stock blocks have none of either
=======  =====  ======  =======================================================

These are the markers of R21, R23, R25 and R26 on the same default seed, in
the footprints of the fake SRAMs inside the partitions.

Every figure that the record holds is within its bar at both levels (20 of
20 items at the partition, 21 of 21 at the top), and every figure equals
that of R21: setup +112.3 ps and hold +10.1 ps in the partition, +45.4 ps
and +9.4 ps at the top, 41.9 mW and 184.6 mW, 3,628 lookups and 250 fills
per 1,000 cycles, 25,077 and 16,439 synthesized cells. The worst setup and
hold path of each mode and corner therefore stand as given for R21 in
*Compression-tag prefetcher: release runs R21 to R24*, section 2.

The figures that the bench decides are given in the following table.

===========================  ======================  ======================
Figure                       Partition               Top
===========================  ======================  ======================
Mutants, all                 28 of 30                30 of 30
Mutants, control             19 of 20                18 of 20
Survivors                    7, 18, 93               90, 93
Coverage, lines              99.5%                   99.5%
Coverage, branches           99.1%                   97.3%
Bench runs                   82 s                    84 s
===========================  ======================  ======================

The survivors are those of R26, each argued equivalent in *Compression-tag
prefetcher: top-level verification*, section 6.1. The bench time is the sum
of the twelve runs as the bench check gives it, on the shared machine.

2 R28, make signoff from a clean checkout
=========================================

R28 is ``make signoff`` from a clean clone of commit 64350a3 with an empty
HOME and 8 jobs for the sign-off command. It rebuilt both levels from the
sources to GDS and their views (every stage found up to date from its
inputs' content, the layout of R21), ran the sign-off command in full on the
partition and then on the top, and ran the project's own checks, each beside
its failing case. It took 111 minutes while R27 and a CI run shared the
machine. Its closing lines are::

  SIGNOFF PASS ctp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN ctp_top (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, faults
  failed steps: signoff-top
  23 passed, 1 failed

The one failed step is the top's sign-off, open on its DRC item alone; only
SIGNOFF PASS counts as a pass. Its figures equal those of R27. The mutation
draws gave 28 of 30 and 19 of 20 at the partition and 30 of 30 and 18 of 20
at the top, and coverage 99.5% and 99.1% at the partition and 99.5% and
97.3% at the top. The own checks gave flat timing in 8 of 8 sessions with
no miss, worst clock link gap 33.2 ps, SLVT 1.5% of 132,403
cells, both floorplan checks, scan shift (chains of 581 to 582 in the
partition, 40 chains of 581 to 619 at the top), BIST on the final netlists
(38 macros), the four-state check (8 of 8), the views check and
``drc-black-boxes``, and each failing case was rejected.

3 R29, make signoff with the unit benches
=========================================

Commit 61dffff added the six unit benches to CI and to ``make signoff``
(``make units`` and its failing case ``make units-bad``, *Compression-tag
prefetcher: top-level verification*, section 1.1), with a check of the aging
rate in the counter table bench. CI (``bash .ci/run``, empty HOME, 4 jobs
for the sign-off command) on a clean clone of 61dffff gave 13 passed, 0
failed in 56 minutes, with R27 and R28 on the machine.

R29 is ``make signoff`` from a clean clone of commit 61dffff with an empty
HOME and 8 jobs for the sign-off command, on the layout of R21 (every stage
found up to date). It took 110 minutes, with the top's release run of R27
on the machine for its first 35 minutes, a CI run for 25 and R30 for 4.
Its closing lines are::

  SIGNOFF PASS ctp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN ctp_top (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, faults
  failed steps: signoff-top
  25 passed, 1 failed

The one failed step is the top's sign-off, open on its DRC item alone
(M4.W.3 3,667 and M4.S.2 42 markers, as in R27). Both new steps passed::

  units: 6 of 6 benches passed
  units-bad: 155 aging rate errors on the planted fault, as there must be

Its figures are those of R27 and R21: setup +112.3 ps and hold +10.1 ps in
the partition, +45.4 ps and +9.4 ps at the top; IR VDD 0.254% and VSS
0.255% at 41.9 mW in the partition, VDD 1.37% and VSS 1.59% at 184.6 mW at
the top; 3,628 lookups and 250 fills per 1,000 cycles; 25,077 and 16,439
synthesized cells; 0 router markers and LVS passing at both levels. The
mutation draws gave 28 of 30 and 19 of 20 at the partition (survivors 7, 18
and 93) and 30 of 30 and 18 of 20 at the top (survivors 90 and 93), and
coverage 99.5% and 99.1% at the partition and 99.5% and 97.3% at the top.
The bench checks gave 66 s (partition) and 85 s (top) for the twelve runs.
The own checks gave flat timing in 8 of 8 sessions with no miss, a worst
clock link gap of 33.2 ps, SLVT 1.5% of 132,403 cells, scan shift on 8
chains of 581 to 582 in the partition and 40 of 581 to 619 at the top,
BIST of the 38 macros on the final netlists, the four-state check 8 of 8,
both floorplan checks, the views check and ``drc-black-boxes``.

4 R30 and R31, the bench time
=============================

R30 is the bench check of the top alone (``signoff run --only bench`` with
4 jobs) on commit 61dffff, while R29 used 8 of the machine's 15 cores. Its
closing lines are::

  PASS  bench        17 of 17 items passed, 232 s
          note: the runs took 77 s in all; over 40 s makes gatesim and mutants slow

The twelve runs started together after the bench was built; ``dr_cases``
ended 51 s after them and every other run within 12 s. R27's bench checks,
on a machine with every core busy, gave 82 s and 84 s.

R31 is the same check on the same commit with nothing else on the machine
(load average 0.17 at its start). It gave::

  PASS  bench        17 of 17 items passed, 220 s
          note: the runs took 72 s in all; over 40 s makes gatesim and mutants slow

``dr_cases`` ended 47 s after the runs started and every other run within
10 s. To see whether the new cases slowed the bench, the bench of release
1.0 (commit ca45fcc) was built with the command's own simulator options
from the same run, and its ``dr_cases`` run beside the new one on the idle
machine: 346,987 cycles in 48.0 s for release 1.0, 360,255 cycles in 45.7 s
for the new bench, about 7,500 cycles a second for both. The new cases
therefore did not slow the bench, and the bench of release 1.0 is as far
over the 40 s on this machine; the 37 s of R21 was not reproduced.

5 Not run or open
=================

- The top's DRC item stays open as a fault of the command, so the top is
  SIGNOFF OPEN in full runs and SIGNOFF FAIL in release runs.
- The bench takes 72 s on an idle machine (R31), against the 40 s that the
  command asks for; ``dr_cases`` alone takes 47 s.
- The drop at 1.25 times the workload power was scaled from R21, not run.
- The release tag ``v1.0`` stays on commit ca45fcc: the design and layout of
  R27 equal those of the release, and only the bench and the unit checks are
  newer.
