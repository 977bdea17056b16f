.. ============================================================================
.. survivors.rst  Runs R25 and R26: command 1.6d and the last survivors
.. ============================================================================

==================================================================
Compression-tag prefetcher: runs R25 and R26
==================================================================

1 R25, sign-off command 1.6d
============================

The sign-off command on the machine is now version 1.6d. R25 is its full
run of both levels on the layout and bench of release 1.0 (commit ca45fcc),
rebuilt from the committed sources, with 4 jobs for the partition and 8 for
the top, and its DRC item alone at the top with 4 jobs. The layout is the
one of R21: every stage was found up to date from its inputs' content.

The lines that closed the runs are::

  SIGNOFF PASS ctp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN ctp_top (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, faults

Every figure equals that of R21: setup +112.3 ps and hold +10.1 ps in the
partition, +45.4 ps and +9.4 ps at the top, 41.9 mW and 184.6 mW, and the
record within 2% at both levels. The mutation draws gave 28 of 30 and 19 of
20 at the partition (survivors 7, 18 and 93) and 29 of 30 and 16 of 20 at
the top (survivors 1, 90, 93, 95 and 102), as in R23 and R24.

The top's DRC item was run again because its row in ``signoff/pending``
rests on a fault of the command. Version 1.6d gives the same findings on
the default seed as R21: M4.W.3 3,667 and M4.S.2 42 markers, in 233
windows, with the top's own SRAMs (``fakeram7_256x32`` and
``fakeregfile_128x64``) taken as black boxes and the partitions' SRAMs
taken as drawn. The row therefore stands.

The partition's timing views were checked for the fault in which a view
written with several corners loaded takes the slow corner's delays. The
flow writes each corner's view in a session of its own, and the clock to
output arcs of the three views differ as they should: the first table
entry of ``l2_rsp_valid`` rising is 396.6 ps slow, 270.3 ps typical and
200.1 ps fast.

2 R26, cases for the last survivors
===================================

Three survivors of the top's draw (mutants 1, 95 and 102) changed the
behaviour at the ports but broke no rule that the specification stated. The
specification now states the request slots that a demand fill takes from a
stream of hits (section 2.3) and that a ranker entry keeps its count while
other entries move past it (section 2.4), and ``dr_cases`` gained three
cases (commit 2fb447a, *Compression-tag prefetcher: top-level
verification*, sections 3 and 6.1):

- Answer slots of a demand fill, for mutant 95: a fill with n waiting
  lookups may take at most n request slots from back-to-back hits.
- Aging bound, for mutant 1: with a sample every 5 cycles and
  ``AGE_INTERVAL`` 6, no counter can pass 78, so no region reaches the
  threshold of 96.
- Warm region in the ranker, for mutant 102: a region of 11 samples that
  climbs from place 15 to the top of the list keeps its count and is
  prefetched at threshold 11.

Each case was run on its mutant alone, with the mutated RTL of the mutation
check, and failed with the following messages::

  slice 3: line 1 of the region of counter 1048 prefetched, its count passed 78 with a sample every 5 cycles and AGE_INTERVAL 6
  slice 0: a demand fill waited on by 1 lookups took 2 request slots from back-to-back hits, at most 1
  slice 0: line 1 of a region of eleven samples not prefetched at threshold 11 from the top of the list

R26 is the full run of both levels on this bench (commit 2fb447a) and the
layout of R21, with 4 jobs for the partition and 6 for the top, both at the
same time and beside the mutation and CI runs of the same bench. The lines
that closed the runs are::

  SIGNOFF PASS ctp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN ctp_top (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, faults

The figures that the bench decides are given in the following table, against
R25 on the earlier bench. Every other figure equals that of R21.

===========================  ======================  ======================
Figure                       R25                     R26
===========================  ======================  ======================
Top mutants, all             29 of 30                30 of 30
Top mutants, control         16 of 20                18 of 20
Top survivors                1, 90, 93, 95, 102      90, 93
Partition mutants            28 of 30, 19 of 20      28 of 30, 19 of 20
Partition survivors          7, 18, 93               7, 18, 93
Top coverage                 99.5%, 97.3%            99.5%, 97.3%
Partition coverage           99.5%, 99.1%            99.5%, 99.1%
Bench runs, top check        79 s                    85 s
Bench runs, partition check  72 s                    77 s
===========================  ======================  ======================

Every survivor left is argued equivalent in *Compression-tag prefetcher:
top-level verification*, section 6.1. The bench times are the sum of the
twelve runs as the bench check gives it, on a machine shared with two or
three other runs. They are about twice those measured for R21 (37 s) and
above the 40 s that the command asks for.

3 Not run or open
=================

- ``make signoff`` from a clean checkout was not repeated on the new bench
  in these runs. R24 ran it on the bench of release 1.0; R26 ran every check
  of the command on the new bench, and the project's own checks do not run
  the bench. R28 and R29 ran it on the new bench (*Compression-tag
  prefetcher: runs R27 to R31*).
- The top's DRC item stays open as a fault of the command.
- No release run was made on the new bench in these runs, and the record of
  R22 stands. R27 is that release run.
- The bench time was not measured on an idle machine.
