.. ============================================================================
.. index.rst  Table of layout runs and their records
.. ============================================================================

==========================================
Compression-tag prefetcher: run table
==========================================

1 Runs
======

Every run of the flow that decided something is listed in the following
table, newest last. Timing is setup at SS (0.63 V, 100 C) with 5% OCV and
35 ps uncertainty in the functional mode, with ideal clocks and placement
parasitics unless the stage says otherwise. Hold is before hold repair at
placement, and the worst of SS and FF after it. Area is the placed
standard-cell area. DRC is not counted before detailed routing. Routed runs
give sign-off's slack on extracted wires with the built tree, except R8, which
gives the flow's own.

=====  ============  ==========  =========  ========  ========  =========  =====  ===========  ==============================
Run    Level         Stage       WNS (ps)   TNS (ps)  Hold      Overflow   DRC    Area (um2)   Record
=====  ============  ==========  =========  ========  ========  =========  =====  ===========  ==============================
R1     ctp_slice     placement   +35        0         n/a       n/a        n/a    n/a          *Partition size*
R2     ctp_slice     placement   +31.2      0         -6.4      n/a        n/a    7,715        *Partition size*
R3     ctp_top       global rt.  -239.8     n/a       n/a       284        n/a    n/a          *Top strip height*
R4     ctp_top       global rt.  -129.4     -3,630    n/a       81         n/a    n/a          *Top strip height*
R5     ctp_top       global rt.  +106.4     n/a       n/a       n/a        n/a    n/a          *Walker pipelining*
R6     ctp_top       placement   +31.5      0         -6.2      n/a        n/a    2,926        *Mode timing at placement*
R7     ctp_slice     det. route  +124.1     0         +3.7      0          0      7,828        *Partition routed to GDS*
R8     ctp_slice     det. route  +120.2     0         +9.2      0          0      7,855        *Partition routed to GDS*
R9     ctp_slice     det. route  +76.2      0         +11.3     0          0      7,858        *Partition routed to GDS*
R10    ctp_top       placement   +29.1      0         -6.5      n/a        n/a    2,917        *Mode timing at placement*
R11    ctp_top       det. route  +44.0      0         +8.1      0          317    n/a          *Top routed to GDS*
R12    ctp_top       sign-off    n/a        n/a       n/a       0          n/a    n/a          *Top routed to GDS*
R13    ctp_top       sign-off    +90.8      0         +7.4      0          0      4,137        *Top routed to GDS*
R14    ctp_slice     sign-off    +105.7     0         +10.8     0          0      3,935        *Partition routed to GDS*
R15    ctp_top       sign-off    +36.4      0         +8.8      0          open   4,116        *Top routed to GDS*
R16    ctp_slice     sign-off    +102.7     0         +5.9      0          0      3,917        *Partition routed to GDS*
R17    ctp_slice     sign-off    +106.9     0         +7.9      0          0      4,020        *Closure runs R17 to R19*
R18    ctp_slice     sign-off    +106.8     0         +10.1     0          0      4,000        *Closure runs R17 to R19*
R18    ctp_top       sign-off    +135.0     0         +0.1      0          open   3,548        *Closure runs R17 to R19*
R19    ctp_slice     sign-off    +106.8     0         +10.1     0          0      4,000        *Closure runs R17 to R19*
R19    ctp_top       sign-off    +135.0     0         +0.1      0          open   3,548        *Closure runs R17 to R19*
R20    ctp_slice     release     +106.8     0         +10.1     0          0      4,000        *Closure runs R17 to R19*
R20    ctp_top       release     +135.0     0         +0.1      0          fail   3,548        *Closure runs R17 to R19*
R21    ctp_slice     sign-off    +112.3     0         +10.1     0          0      3,992        *Release runs R21 to R24*
R21    ctp_top       sign-off    +45.4      0         +9.4      0          open   3,508        *Release runs R21 to R24*
R22    ctp_slice     sign-off    +112.3     0         +10.1     0          0      3,992        *Release runs R21 to R24*
R22    ctp_top       sign-off    +45.4      0         +9.4      0          open   3,508        *Release runs R21 to R24*
R23    ctp_slice     release     +112.3     0         +10.1     0          0      3,992        *Release runs R21 to R24*
R23    ctp_top       release     +45.4      0         +9.4      0          fail   3,508        *Release runs R21 to R24*
R24    ctp_slice     sign-off    +112.3     0         +10.1     0          0      3,992        *Release runs R21 to R24*
R24    ctp_top       sign-off    +45.4      0         +9.4      0          open   3,508        *Release runs R21 to R24*
R25    ctp_slice     sign-off    +112.3     0         +10.1     0          0      3,992        *Runs R25 and R26*
R25    ctp_top       sign-off    +45.4      0         +9.4      0          open   3,508        *Runs R25 and R26*
R26    ctp_slice     sign-off    +112.3     0         +10.1     0          0      3,992        *Runs R25 and R26*
R26    ctp_top       sign-off    +45.4      0         +9.4      0          open   3,508        *Runs R25 and R26*
R27    ctp_slice     release     +112.3     0         +10.1     0          0      3,992        *Runs R27 to R31*
R27    ctp_top       release     +45.4      0         +9.4      0          fail   3,508        *Runs R27 to R31*
R28    ctp_slice     sign-off    +112.3     0         +10.1     0          0      3,992        *Runs R27 to R31*
R28    ctp_top       sign-off    +45.4      0         +9.4      0          open   3,508        *Runs R27 to R31*
R29    ctp_slice     sign-off    +112.3     0         +10.1     0          0      3,992        *Runs R27 to R31*
R29    ctp_top       sign-off    +45.4      0         +9.4      0          open   3,508        *Runs R27 to R31*
R37    ctp_slice     sign-off    +55.8      0         +9.5      0          0      4,026        *Releases 1.1 and 1.2*
R38    ctp_slice     sign-off    +55.8      0         +9.5      0          0      4,026        *Releases 1.1 and 1.2*
R39    ctp_top       sign-off    +43.7      0         +10.5     0          open   3,535        *Releases 1.1 and 1.2*
R40    ctp_top_eco1  sign-off    +43.6      0         +11.2     0          open   3,535        *Releases 1.1 and 1.2*
R45    ctp_slice     release     +55.8      0         +9.5      0          0      4,026        *Releases 1.1 and 1.2*
R46    ctp_slice     slack       +69.5      0         +9.3      0          n/a    4,042        *Release 2.0*
R46    ctp_top       slack       +60.8      0         +6.4      0          n/a    3,511        *Release 2.0*
R47    slice_950     sign-off    +69.5      0         +9.3      0          0      4,042        *Release 2.0*
R48    ctp_slice     sign-off    +164.7     0         +9.3      0          0      4,042        *Release 2.0*
R49    top_950       sign-off    +60.8      0         +6.4      0          open   3,511        *Release 2.0*
R50    ctp_top       sign-off    +122.8     0         +6.4      0          open   3,511        *Release 2.0*
R51    ctp_top       ir only     n/a        n/a       n/a       n/a        n/a    3,511        *Release 2.0*
R52    slice_950     sign-off    +69.5      0         +9.3      0          0      4,042        *Release 2.0*
R52    ctp_slice     sign-off    +164.7     0         +9.3      0          0      4,042        *Release 2.0*
R52    top_950       sign-off    +60.8      0         +6.4      0          open   3,511        *Release 2.0*
R52    ctp_top       sign-off    +122.8     0         +6.4      0          open   3,511        *Release 2.0*
R55    top_950       bench       n/a        n/a       n/a       n/a        n/a    n/a          *Release 2.0, R55 to R60*
R56    slice_950     release     +69.5      0         +9.3      0          0      4,042        *Release 2.0, R55 to R60*
R56    ctp_slice     release     +164.7     0         +9.3      0          0      4,042        *Release 2.0, R55 to R60*
R57    top_950       release     +60.8      0         +6.4      0          fail   3,511        *Release 2.0, R55 to R60*
R57    ctp_top       release     +122.8     0         +6.4      0          fail   3,511        *Release 2.0, R55 to R60*
R60    top_950       sign-off    +60.8      0         +6.4      0          open   3,511        *Release 2.0, R55 to R60*
R61    slice_950     slack       +73.2      0         +9.8      0          n/a    n/a          *Release 2.1*
R61    top_950       slack       +60.3      0         +4.0      0          n/a    n/a          *Release 2.1*
R62    top_950       slack       +91.0      0         +4.6      0          n/a    n/a          *Release 2.1*
R62    ctp_top       slack       +163.8     0         +4.6      0          n/a    n/a          *Release 2.1*
R64    slice_950     slack       +53.8      0         +10.5     0          n/a    3,943        *Release 2.1*
R64    top_950       slack       +3.3       0         +0.5      0          n/a    3,695        *Release 2.1*
R65    slice_950     sign-off    +53.8      0         +10.5     0          0      3,943        *Release 2.1*
R65    ctp_slice     sign-off    +177.8     0         +10.5     0          0      3,943        *Release 2.1*
R65    top_950       sign-off    +3.3       0         +0.5      0          open   3,695        *Release 2.1*
R65    ctp_top       sign-off    +65.3      0         +0.5      0          open   3,695        *Release 2.1*
R67    top_950       slack       +28.7      0         +10.5     0          n/a    3,695        *Release 2.2*
R68    slice_950     sign-off    +53.8      0         +10.5     0          0      3,943        *Release 2.2*
R68    ctp_slice     sign-off    +177.8     0         +10.5     0          0      3,943        *Release 2.2*
R68    top_950       sign-off    +28.7      0         +10.5     0          open   3,695        *Release 2.2*
R68    ctp_top       sign-off    +90.7      0         +10.5     0          open   3,695        *Release 2.2*
R69    slice_950     sign-off    +53.8      0         +10.5     0          0      3,943        *Release 2.2*
R69    ctp_slice     sign-off    +177.8     0         +10.5     0          0      3,943        *Release 2.2*
R71    slice_950     bench       n/a        n/a       n/a       n/a        n/a    n/a          *Release 2.2*
R71    top_950       bench       n/a        n/a       n/a       n/a        n/a    n/a          *Release 2.2*
R73    top_950       slack       +58.5      0         +10.4     0          n/a    3,933        *Release 2.3*
R73    ctp_top       slack       +120.5     0         +10.4     0          n/a    3,933        *Release 2.3*
R74    top_950       bench       n/a        n/a       n/a       n/a        n/a    n/a          *Release 2.3*
R74    ctp_top       bench       n/a        n/a       n/a       n/a        n/a    n/a          *Release 2.3*
R75    slice_950     sign-off    +53.8      0         +10.5     0          0      3,943        *Release 2.3*
R75    ctp_slice     sign-off    +177.8     0         +10.5     0          0      3,943        *Release 2.3*
R75    top_950       sign-off    +58.5      0         +10.4     0          open   3,933        *Release 2.3*
R75    ctp_top       sign-off    +120.5     0         +10.4     0          open   3,933        *Release 2.3*
R77    top_950       slack       +55.8      0         +12.6     0          n/a    n/a          *Release 2.4*
R77    ctp_top       slack       +156.1     0         +12.6     0          n/a    n/a          *Release 2.4*
R78    top_950       slack       +1.8       0         +10.6     0          n/a    n/a          *Release 2.4*
R78    ctp_top       slack       +63.8      0         +10.6     0          n/a    n/a          *Release 2.4*
R80    top_950       slack       +50.3      0         +12.6     0          n/a    n/a          *Release 2.4*
R80    ctp_top       slack       +112.3     0         +12.6     0          n/a    n/a          *Release 2.4*
R82    slice_950     slack       +74.6      0         +11.7     0          n/a    n/a          *Release 2.4*
R82    ctp_slice     slack       +181.2     0         +11.7     0          n/a    n/a          *Release 2.4*
R82    top_950       slack       +27.8      0         +12.8     0          n/a    n/a          *Release 2.4*
R82    ctp_top       slack       +89.8      0         +12.8     0          n/a    n/a          *Release 2.4*
R83    slice_950     sign-off    +74.6      0         +11.7     0          0      3,949        *Release 2.4*
R83    ctp_slice     sign-off    +181.2     0         +11.7     0          0      3,949        *Release 2.4*
R83    top_950       sign-off    +27.8      0         +12.8     0          open   3,864        *Release 2.4*
R83    ctp_top       sign-off    +89.8      0         +12.8     0          open   3,864        *Release 2.4*
R85    slice_950     mutants     n/a        n/a       n/a       n/a        n/a    n/a          *Release 2.4*
R85    ctp_slice     mutants     n/a        n/a       n/a       n/a        n/a    n/a          *Release 2.4*
=====  ============  ==========  =========  ========  ========  =========  =====  ===========  ==============================

The top's area in R6 is its own cells in the strip after the scan swap, as
the floorplan report gives it. R5 is the walker's own worst path, not the
whole top. R11 gives the flow's own slack and the router's markers, which
were all at the fill buffer's pins. R12 could not read the netlist. R13 ran
every check but DRC, mutants, coverage and the record, on the top of commit
41ec9f5. R14 is the partition's full run with the scan_en tree, in which only
the mutants and the record were not passed. R15 and R16 are the full runs of
the final RTL (commit 1b53223) and layout: the partition passes (SIGNOFF
PASS), and the top is open only on the DRC item that ``signoff/pending``
lists as a fault of the command, with its own check standing in.

R17 is the partition's full run after demand installs lost their probe; it
failed the outline goal and the record. R18 is the full run of both levels
on the frozen partition outline, with the top's crosstalk buffering off and
its chains in tree order: the partition fails only the record, and the top
fails IR (VSS 2.46%), the levels and the record, and is open on DRC.
R19 repeats R18 with ``--record`` and the workload's window for power: the
partition gives SIGNOFF PASS and the top SIGNOFF OPEN on IR (VSS 3.03% in
that window) and DRC.
R20 is the release run of both levels on the same layout: the partition
passes, and the top fails on its open IR and DRC items.
R21 is the full run of both levels after the flow took its port reference
register on wired clock arrivals: the partition passes, and the top passes
IR (VSS 1.59%) and fails only on the pending row that IR no longer needs and
on the record. R22 repeats it with ``--record``: the partition gives SIGNOFF
PASS and the top SIGNOFF OPEN on its DRC item alone. R23 is the release run
of both levels: the partition passes, and the top fails on its DRC item
alone. R24 is ``make signoff`` from a clean checkout with an empty HOME.
R25 repeats the full run of both levels with version 1.6d of the sign-off
command on the release, and R26 on the bench that catches the last top
mutants that were not equivalent; both give the verdicts and figures of
R21.
R27 is the release run of both levels on that bench: the partition passes,
and the top fails on its DRC item alone. R28 is ``make signoff`` from a
clean checkout of commit 64350a3 on the same bench, with the verdicts of
R24, and R29 the same on commit 61dffff, whose ``make signoff`` also runs
the unit benches. R30 and R31 are the top's bench check alone, for its
time, R31 on an idle machine.
R32 to R36 time the steps of CI, one after another and side by side, and
build no new layout (*Compression-tag prefetcher: CI time, runs R32 to
R36, R43 and R44*). R36 and R44, on an idle machine, meet the aim of 20
minutes, R44 with the cores shared out anew.
R37 to R39 sign off release 1.1, the layout with spare cells, R37 failing on
its record of the slack alone, and R41 runs the project's own checks on it.
R40 signs off release 1.2, the metal-only ECO 1 on the top of release 1.1,
and R42 runs the own checks on it. R45 is the partition's release run of
release 1.1 (*Compression-tag prefetcher: releases
1.1 and 1.2, runs R37 to R45*).
R46 is the first layout of release 2.0, closed at the 950 MHz grade's
1.052 ns, with the sign-off command's slack and electrical checks alone;
its slack is at the grade. R47 and R48 sign off its partition at the grade
and at 850 MHz, and R49 and R50 its top, which failed IR on VSS in the
north rows. R51 is two trials judged with the power and IR checks alone,
the second of which, a grid change, took the top's VSS drop within both
limits. R52 is ``make signoff`` in one piece from a clean checkout on that
grid, and R53 and R54 are CI, R53 beside the end of R52 and R54 on an idle
machine (*Compression-tag prefetcher: release 2.0, runs R46 to R54*). R55
is the bench, coverage and mutant checks of the grade's top with two runs
at 1.176 ns added, R56 the partition's release runs at both grades, which
pass, R57 the top's release runs, which fail on their DRC item alone, R58
CI on an idle machine, R59 ``make signoff`` at the head, which stopped on a
full disk, and R60 the grade's top in full with its new runs
(*Compression-tag prefetcher: release 2.0, runs R55 to R60*). R61, R62
and R64 are the layouts of release 2.1's repairs, each judged with the
sign-off command's slack and electrical checks alone, R63 a ``make
signoff`` stopped by hand once the line-fill model had found a further
fault, and R65 ``make signoff`` in one piece of release 2.1, in which the
tops are SIGNOFF OPEN on their DRC item alone and the own flat timing at
the grade misses by 1.1 ps, and R66 is CI on a clean clone
(*Compression-tag prefetcher: release 2.1, runs R61 to R66*). R67 is the
trial of release 2.2's hold trim on the routed top, judged with the
sign-off command's slack and electrical checks and the own flat timing at
the grade, R68 ``make signoff`` in one piece with the trim, in which every
own check passes and the tops are SIGNOFF OPEN on their DRC item alone, R69
the same at a later commit, stopped by hand after the partitions' runs, R70
CI on a clean clone of the release commit, and R71 the bench, coverage and
mutant checks of the grade's configurations on that commit, and R72 CI
again on an idle machine
(*Compression-tag prefetcher: release 2.2, runs R67 to R72*). R73 is the
new top of release 2.3's walker change, judged with the sign-off command's
slack and electrical checks alone, R74 the command's bench, coverage and
mutant checks of both tops on the new RTL, R75 ``make signoff`` in one
piece of the release commit, in which the tops are SIGNOFF OPEN on their
DRC item alone and the own clock skew across the levels misses at the
grade by 4.2 ps, and R76 CI on a clean clone
(*Compression-tag prefetcher: release 2.3, runs R73 to R76*). R77, R78,
R80 and R82 are the trials of release 2.4's top tree, fabric input hold and
partition change, judged with the sign-off command's timing checks and the
own flat checks; R79 and R81 are ``make signoff`` runs stopped by hand; R83
is ``make signoff`` in one piece of the release commit, in which every own
check passes and the tops are SIGNOFF OPEN on their DRC item alone; R85 the
partition's mutant check with one more bench run; and R86 CI on a clean
clone (*Compression-tag prefetcher: release 2.4, runs R77 to R86*). The level names ``slice_950`` and ``top_950`` stand for
``ctp_slice_950`` and ``ctp_top_950``.
