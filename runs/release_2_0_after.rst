.. ============================================================================
.. release_2_0_after.rst  Runs R55 to R60: release 2.0 after its sign-off
.. ============================================================================

=====================================================================
Compression-tag prefetcher: release 2.0, runs R55 to R60
=====================================================================

The runs of this record are made on the layout of release 2.0 (commit
c6b1d94, built in R52), with version 1.6d of the sign-off command. They
build no new layout, apart from R59's rebuild, which was not compared. The partition's figures in every run equal those of
R47, R48 and R52.

1 Top mutants at the grade (R55)
================================

In the grade's full top run R49 and in R52, two top mutants survived that
the 850 MHz runs catch: 31 (``u_apb_bridge.u_request_sync.stage1_q``
inverted, caught at 850 MHz by ``reset_core``) and 104 (``state_q[e] ==
STATE_IDLE`` stuck at 1 in the walker's ``mergeable``, caught by ``bist``).
The bench places its reset cuts across the APB handshake, and the traffic
of its ``bist`` run, in core cycles from ``apb_pclk`` edges, so the core
period moves them against the 10 ns APB clock. Each mutant was run by hand
on R49's mutated design with only the period changed:

==========  ==============  ====================================================  ===========
Mutant      Run             At 1.176 ns                                           At 1.052 ns
==========  ==============  ====================================================  ===========
31          ``reset_core``  BENCH FAIL, step 8 of the APB handshake: write of     BENCH PASS
                            0x50 not carried out after the reset
104         ``bist``        BENCH FAIL, drain: 32 lookups unanswered and 2        BENCH PASS
                            requests unsent after 3000 cycles
==========  ==============  ====================================================  ===========

A part of the grade also runs at 1.176 ns, so the grade's top
configuration runs ``reset_core`` and ``bist`` there too, as two more runs of
its extra bench (commit afc232e). The bench is the locked one, unchanged.
The simulator takes the first ``+period_ns`` on the command line: the
command's own, added last, is the second (``+test=reset_core
+period_ns=1.176 +period_ns=1.052``), and with it mutant 31 fails in the
same step as at 850 MHz.

R55 is the command's bench, coverage and mutant checks of ``ctp_top_950``
with three cores, beside R56. It took 2,853 s and closed on::

  PASS  bench        17 of 17 items passed, 1124 s
  PASS  coverage     3 of 3 items passed, 1134 s
        note: lines: 99.5% by the design's own bench alone, which is what binds at a release
        note: branches: 97.3% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed, 2848 s
        note: all: 96.7% by the design's own bench alone, which is what binds at a release
        note: control: 85.0% by the design's own bench alone, which is what binds at a release
        note: survivor 90 (control): rtl/slice/ctp_tag_cache.sv:293: 'lru[s] <= 3'd0' stuck at 0, in the logic of u_slice2.u_tag_cache.lru
        note: survivor 93 (control): rtl/common/ctp_reset_sync.sv:16: u_reset_ctrl.u_trst_sync.stage2_q is never reset

Mutant 31 is now caught by ``test=reset_core,period_ns=1.176`` and 104 by
``test=bist,period_ns=1.176``. The top's figures at the grade are 30 of 30
and 18 of 20, as at 850 MHz, and the survivors 90 and 93 are those of the
850 MHz run (*Compression-tag prefetcher: top-level verification*, section
6.1). At a release only the design description's twelve runs count, which
give 29 of 30 (96.7%) and 17 of 20 (85.0%), within the limits of 26 and 14.

2 Release runs of the partition (R56)
=====================================

R56 is the release run (``--release``) of ``ctp_slice_950`` and
``ctp_slice``, side by side with six cores each. A release run allows no
open item and counts no extra bench. Both closed on SIGNOFF PASS::

  SIGNOFF PASS ctp_slice_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ctp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

They took 3,099 s and 3,056 s. The lock check, not applicable in R52's
clean clone, passed here (3 of 3 items), and the record check compared all
20 figures with ``runs/signoff.csv``. Setup is +69.5 ps at the grade and
+164.7 ps at 850 MHz, hold +9.3 ps, power 46.85 mW and 42.01 mW, as in
R47 and R48. The partition's mutants are 28 of 30 and 19 of 20 at both
grades (survivors 7, 18 and 93), coverage 99.5% of lines and 99.1% of
branches.

3 Release runs of the top (R57)
===============================

R57 is the release run of ``ctp_top_950`` and ``ctp_top`` after R56, side
by side with seven cores each, so that each top reads its own grade's
partition release run. Both closed on SIGNOFF FAIL on their DRC item
alone, since a release run takes no item as open::

  FAIL  drc          3 of 5 items passed, 4056 s
        fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (546.96, 28.14) in ctp_top, ...
        fail rule/M4.W.3: 3639 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (557.90, 28.13) in ctp_top, ...
        note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeregfile_128x64
        note: the deck ran on 233 of the die's 1162 windows; --seed draws others
  SIGNOFF FAIL ctp_top_950 (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, faults
  SIGNOFF FAIL ctp_top (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, faults

The lines above are those of ``ctp_top_950``; ``ctp_top`` gave the same
markers in 4,105 s. The runs took 4,303 s and 4,182 s. The DRC item is the
``tool:`` row of ``signoff/pending``, tried again here on release 2.0's
layout: the same 3,639 and 42 markers as in R49, R50 and R52, all inside
the fake SRAMs' footprints. ``make drc-black-boxes`` and ``make
drc-black-boxes-950`` on these runs' DRC folders found 4,834 markers of
the two rules in the 233 windows, all inside the footprints of the 36
SRAMs in the partitions and the top's two, and 0 outside. Every other
check passed, the lock check among them. The figures that differ from
R52 are given in the following table.

==================================  ==============  ==============
Figure                              ctp_top_950     ctp_top
==================================  ==============  ==============
Setup at SS, hold at FF             +60.8, +6.4 ps  +122.8, +6.4 ps
Power, partitions included          206.0 mW        184.7 mW
Partition power counted             46.85 mW        42.01 mW
IR drop VDD, VSS                    1.53%, 1.77%    1.37%, 1.59%
IR limit                            2.0%            1.8%
Mutants, all (release count)        29 of 30        30 of 30
Mutants, control (release count)    17 of 20        18 of 20
Lines, branches                     99.5%, 97.3%    99.5%, 97.3%
==================================  ==============  ==============

The 850 MHz top now counts the partitions at their own run's 42.01 mW, so
its IR drop of 1.37% and 1.59% comes from a full run, where R52 had taken
the grade's partition power and R51's figures came from the power and IR
checks alone. At a release the grade's top counts its twelve design runs
alone, which leave mutants 31 and 104 as survivors (section 1).

4 The partition's SLVT share after placement
============================================

R46 to R52 left untraced why the partition's SLVT share falls from 4.2%
after detailed placement to 1.0% in its final netlist. The cells of each
stage's database of R52's build were counted by threshold voltage, fill,
taps and decap left out:

=====================  ==========  ========  ========  ========
Partition stage        Cells       RVT       LVT       SLVT
=====================  ==========  ========  ========  ========
5, global placement    26,379      87.0%     8.7%      4.3%
7, detailed placement  26,784      87.2%     8.6%      4.2% (1,129)
8, clock tree          27,948      94.4%     4.2%      1.4% (385)
9, global routing      28,096      96.2%     2.9%      1.0% (271)
Final                  28,096      96.2%     2.9%      1.0% (271)
=====================  ==========  ========  ========  ========

The fall is in the setup repair after the tree and again after global
routing. Before detailed routing that repair sizes every cell together for
slack and area, and on paths that met it moves cells to slower, smaller
variants: after the tree it resized 10,094 cells, 7,477 of them by
threshold voltage, and after global routing 1,511, 711 by threshold voltage
(the log lines are in ``tools/README.rst``, section 5). The partition's
setup slack before that repair was +32.9 ps in the flow, and +69.5 ps in
sign-off after routing. At the top the same repair raised the share, from
1.9% (359 cells) after detailed placement to 6.6% (1,387) in the final
netlist. The fall costs no slack that sign-off sees and saves leakage, so
the flow is left as it is.

5 CI (R58)
==========

R58 is ``bash .ci/run`` on a clean clone of commit b779c3c with an empty
HOME, on an idle machine, after R57. Of the files that CI reads, the
commits since c6b1d94 change only the two top configurations: the
partition run that ``ctp_top`` names, which no CI check reads, and the
grade's two new runs, of which CI runs no bench. It closed on ``15 passed, 0 failed`` in 1,134 s,
18.9 minutes, within the aim of 20 minutes. The step times are given in the
following table, in seconds, beside those of R54.

======================  =========  =========
Step                    R54        R58
======================  =========  =========
bench-top               1,251      1,134
bench-slice             1,120      1,022
early-slice             771        648
early-slice-950         760        657
early-top               568        505
grade-configs           27         24
ci-flow                 34         35
equiv-slice             32         29
check-floorplan         15         16
======================  =========  =========

Every long step is 9 to 16% faster than in R54, with the same commands
and cores; the cause of the difference was not traced. The CI service's own run of commit 7b276ad, the head after
R54, reported 1,096 s.

6 make signoff at the head (R59) and the grade's top in full (R60)
==================================================================

R59 is ``make signoff`` from a clean clone of commit efe5991 with an empty
HOME. It rebuilt both levels from the sources to GDS, their views and the
hand-off, and then stopped at the first sign-off steps, since the disk had
filled with the scratch folders of earlier runs::

  /bin/bash: line 3: echo: write error: No space left on device
  make[2]: *** [Makefile:378: build/signoff/steps/signoff-slice.rc] Error 1
  make: *** [Makefile:389: signoff] Error 2

Its clone was removed with the scratch folders to free the disk, so its
layout was not compared with R52's, and it was not repeated. It counts as
failed.

R60 is the full run of ``ctp_top_950`` (not a release run) with the two
new runs of its extra bench, alone on the machine with 14 cores, on the
layout of R52, with the partition's release run R56 as its partition run. It took 1,708
s and closed on::

  OPEN  drc          3 of 5 items passed, 1530 s
  PASS  mutants      2 of 2 items passed, 1698 s
        note: all: 96.7% by the design's own bench alone, which is what binds at a release
        note: control: 85.0% by the design's own bench alone, which is what binds at a release
        note: survivor 90 (control): rtl/slice/ctp_tag_cache.sv:293: 'lru[s] <= 3'd0' stuck at 0, in the logic of u_slice2.u_tag_cache.lru
        note: survivor 93 (control): rtl/common/ctp_reset_sync.sv:16: u_reset_ctrl.u_trst_sync.stage2_q is never reset
  SIGNOFF OPEN ctp_top_950 (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, faults

Its figures equal R57's (setup +60.8 ps, hold +6.4 ps, 206.0 mW, VDD 1.53%
and VSS 1.77%), with the mutants at 30 of 30 and 18 of 20 and the bench's
17 runs passing in 65 s together.

7 Not run or not checked
========================

* The top is not signed off: its DRC item stays open at both grades as a
  ``tool:`` row, with ``drc-black-boxes`` in its place (section 3).
* ``make signoff`` did not complete at the head (R59). The layout is
  R52's, so its own checks (flat timing, clock levels, SLVT share, scan,
  BIST and the disable runs on the final netlists, views, floorplans) stand
  from R52, and only ``drc-black-boxes`` was run again, on R57's DRC
  folders.
* The top's spare islands stand at their named places, beside the register
  file, the walker and each partition's configuration pins, where an ECO
  such as ECO 1 takes its cells; the slack map of the placed top reads
  below 150 ps around nine of them.
* The IR drop at 1.25 times the workload power is scaled from the 1x
  figures, not run.
* The bench runs took 80 to 89 s together in R56 on a loaded machine and
  72 s on an idle one (R31), against the command's 40 s.
