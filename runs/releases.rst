.. ============================================================================
.. releases.rst  Runs R37 to R42: releases 1.1 and 1.2
.. ============================================================================

==================================================================
Compression-tag prefetcher: releases 1.1 and 1.2, runs R37 to R42
==================================================================

1 Release 1.1
=============

Release 1.1 adds the spare-cell islands of *Compression-tag prefetcher:
floorplan*, section 4, to both levels: 264 cells in 12 islands in the
partition and 242 in 11 islands at the top. The RTL, constraints and every
other stage are those of release 1.0. Both levels were rebuilt from the
sources to GDS and their views, and the sign-off command was run on them in
full with version 1.6d, the partition first.

R37 is the partition's run of ``make signoff``. Every check passed but
record: the setup slack of 55.8 ps lay outside 2% of the period from the
112.3 ps recorded for release 1.0. The worst path runs from
``u_fill_port.line[1][3]`` to the chip enable of tag array 3, beside the
island in the tag channel, whose cells detailed placement moved apart. The
slack still meets the target, so the new figures were recorded. The top's
run of that target was stopped at its start, since its levels check needs a
partition run that passes. R38 is the partition's full run with
``--record``, and R39 the top's after it.

The verdicts are given in the following table.

==========  ===========  ==========================================================
Run         Level        Verdict
==========  ===========  ==========================================================
R37         ctp_slice    SIGNOFF FAIL, on record alone (28 passed)
R38         ctp_slice    SIGNOFF PASS (28 passed), figures recorded
R39         ctp_top      SIGNOFF OPEN (29 passed), open: drc, figures recorded
==========  ===========  ==========================================================

The worst slack of each mode and corner in R38 and R39, as the command's
figures give it over register and output paths, is given in the following
table, in ps.

==========  ========  ==========  ==========  ==========  ==========  ==========  ==========
Level       Mode      Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
==========  ========  ==========  ==========  ==========  ==========  ==========  ==========
ctp_slice   func      +55.8       +27.1       +268.7      +16.0       +319.0      +9.5
ctp_slice   shift     +183.9      +27.1       +243.3      +16.0       +277.7      +9.5
ctp_slice   capture   +55.8       +27.1       +268.7      +16.0       +319.0      +9.5
ctp_slice   bist      +56.5       +27.1       +268.7      +16.0       +319.0      +9.5
ctp_top     func      +43.7       +31.4       +205.1      +17.8       +293.5      +12.0
ctp_top     shift     +192.3      +19.8       +274.6      +14.8       +321.2      +10.5
ctp_top     capture   +43.7       +31.4       +205.1      +17.8       +293.5      +12.0
ctp_top     bist      +43.7       +37.8       +205.1      +23.8       +293.5      +12.8
==========  ========  ==========  ==========  ==========  ==========  ==========  ==========

The main figures of release 1.0 (R29) and release 1.1 are given in the
following table.

====================================  ==================  ==================
Figure                                Release 1.0, R29    Release 1.1
====================================  ==================  ==================
Partition setup, hold (ps)            +112.3, +10.1       +55.8, +9.5 (R38)
Partition power, IR VDD and VSS       41.9 mW, 0.254%,    42.0 mW, 0.254%,
                                      0.255%              0.255% (R38)
Partition placed cells                27,756              28,038 with 264
                                                          spares (R38)
Partition coverage, lines, branches   99.5%, 99.1%        99.5%, 99.1% (R38)
Partition mutants, all and control    28/30, 19/20        28/30, 19/20 (R38)
Top setup, hold (ps)                  +45.4, +9.4         +43.7, +10.5 (R39)
Top power, IR VDD and VSS             184.6 mW, 1.37%,    184.4 mW, 1.37%,
                                      1.59%               1.59% (R39)
Top synthesized, placed cells         16,439, 21,379      16,493, 21,816 with
                                                          242 spares (R39)
Top mutants, all and control          30/30, 18/20        30/30, 18/20 (R39)
Top DRC, M4.W.3 and M4.S.2 markers    3,667, 42           3,610, 40 (R39)
Router markers, both levels           0                   0
====================================  ==================  ==================

The top's DRC item stays open under its ``tool:`` row, tried again with the
command's version 1.6d: the deck finds M4.W.3 and M4.S.2 alone, and every
marker lies inside an SRAM footprint. The command's structure, placement
and clocks checks see the spares as in the flow's own build (section 4.4 of
the floorplan document): no unlisted constant output, unread input or
undriven pin, the spares among the placed cells, and the spare flops on no
clock tree.

R41 is ``make signoff`` with the level runs left out (``SIGNOFF_LEVELS``
empty) on the same build, for the project's own checks. It closed on ``24
passed, 0 failed`` in 300 s, every own check and its failing case: the scan shift of the 8 partition chains (581 to
582 flops) and of the top's 40 (581 to 619), the BIST runs on the
netlists, the four-state check, both floorplan checks, flat timing in 8
sessions with no miss, clock levels (worst link gap 39.6 ps against 58.8),
the SLVT share (1.0% of 133,968 cells), the views check,
``drc-black-boxes`` (0 markers outside the SRAMs) and the unit benches.

2 Not run or open
=================

- The top of release 1.1 is not signed off: its DRC item stands open
  under a ``tool:`` row.
- No release run (``--release``) was made of release 1.1.
