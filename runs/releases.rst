.. ============================================================================
.. releases.rst  Runs R37 to R45: releases 1.1 and 1.2
.. ============================================================================

==================================================================
Compression-tag prefetcher: releases 1.1 and 1.2, runs R37 to R45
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

R45 is the partition's release run (``--release``) on the same build. It
gives SIGNOFF PASS (29 passed), its record check now matching the figures
of R38.

2 Release 1.2, ECO 1
====================

ECO 1 makes ``CONTROL[7:4]`` the prefetch disables of the four partitions,
gates each partition's ``cfg_prefetch_en`` with ``CONTROL[0]`` and its own
disable, and sets ``ID`` to 0x4354_5002 (*Compression-tag prefetcher:
specification*, section 8). The ECO script works on the routed and filled
top of release 1.1 and changes only connections. It finds the registers,
the decodes and the enable tree by query, evaluating each candidate net on
random vectors, checks the edited logic against the register transfer of
release 1.2 before routing, and then reroutes only the nets whose pins
changed, on M2 to M7.

2.1 Spares used and nets changed
--------------------------------

The ECO uses 36 of the top's 242 spares, given in the following table. The
full list of cut, joined and added pins and of rerouted nets is the ECO
script's own report, committed as ``runs/eco1_changes.rpt``.

==================================  ===========  ================================================
Spare                               Cell         Function
==================================  ===========  ================================================
``spare_regfile1_or2_0``            OR2x2        prefetch gate into the ``prefetch_en_q`` tree
``spare_regfile1_dffhqn_0``         DFFHQNx1     ``prefetch_disable_q[0]``
``spare_regfile0_dffhqn_1``         DFFHQNx1     ``prefetch_disable_q[1]``
``spare_regfile1_dffhqn_1``         DFFHQNx1     ``prefetch_disable_q[2]``
``spare_regfile0_dffhqn_0``         DFFHQNx1     ``prefetch_disable_q[3]``
``spare_regfile1_inv_0``,           INVx1        true value of each disable from QN
``spare_regfile0_inv_2``,
``spare_regfile1_inv_1``,
``spare_regfile0_inv_0``
``spare_regfile1_ao22_0``,          AO22x1       hold or load of each disable from
``spare_regfile0_ao22_0``,                       ``reg_wdata[7:4]``
``spare_regfile1_ao22_1``,
``spare_regfile0_ao22_1``
``spare_regfile1_and2_0``,          AND2x2       synchronous reset of each disable
``spare_regfile0_and2_0``,
``spare_regfile1_and2_1``,
``spare_regfile0_and2_1``
``spare_config_u_slice0_or2_0``     OR2x2        read data capture, inverted
``spare_config_u_slice0_nor2_0``    NOR2x1       capture of a ``CONTROL`` read
``spare_regfile0_nor2_0``           NOR2x1       capture of an ``ID`` read
``spare_config_u_slice0_ao21_0``,   AO21x1       read back of ``CONTROL[4]`` to ``CONTROL[7]``
``spare_config_u_slice0_ao21_1``,
``spare_regfile0_ao21_0``,
``spare_regfile0_ao21_1``
``spare_config_u_slice0_xor2_0``,   XOR2x1       ``ID[0]`` and ``ID[1]`` flipped
``spare_regfile0_xor2_0``
``spare_regfile0_buf_0``,           BUFx2        repeaters of the disables toward
``spare_config_u_slice1_buf_0``,                 ``u_slice1`` to ``u_slice3``
``spare_config_u_slice2_buf_0``,
``spare_regfile1_buf_0``,
``spare_strip1_buf_0``,
``spare_config_u_slice0_buf_0``
``spare_config_u_slice0_and2_0``,   AND2x2       ``cfg_prefetch_en`` of ``u_slice0`` to
``spare_config_u_slice1_and2_0``,                ``u_slice3``, one each
``spare_config_u_slice2_and2_0``,
``spare_config_u_slice3_and2_0``
==================================  ===========  ================================================

The flops are clocked from the register file's existing leaf nets
``clknet_leaf_7_clknet_tap_quarter_0`` and
``clknet_leaf_9_clknet_tap_quarter_0``. The ECO changes the pins of 73
nets: 36 new nets, 25 nets of release 1.1 (the ``prefetch_en_q`` tree, the
register file's write enable and reset, the bridge's write data and read
data, and the two clock leaves) and 12 tie nets of the islands. The router
rerouted 84 nets by the command's count (82 by the script's), the 73 and
neighbours that it moved to make way. The goal of at most 100 rerouted
nets is those 73 with room for 27 neighbours. A first run without a
repeater beside the flops gave a slew of 370 ps on the wire to
``u_slice1`` against the limit of 320 ps, so each disable now starts at a
repeater beside its flop.

2.2 Sign-off
------------

R40 is the command's full run on ``ctp_top_eco1`` with ``--record``,
beside R39. It gives SIGNOFF OPEN (30 passed), open: drc, under the row
``ctp_top_eco1:drc``, which finds the 3,610 M4.W.3 and 40 M4.S.2 markers of
release 1.1. Its frozen check compares the layout with the release 1.1 DEF
and passes all 12 items. Its figures and the frozen ones are given in the
following table.

====================================  ==================  ==================
Figure                                Release 1.1, R39    Release 1.2, R40
====================================  ==================  ==================
Setup, worst of all modes (ps)        +43.7               +43.6
Hold, worst of all modes (ps)         +10.5 (shift FF)    +11.2 (shift FF)
Power, IR VDD and VSS                 184.4 mW, 1.37%,    184.4 mW, 1.37%,
                                      1.59%               1.59%
Placed cells                          21,816              21,816
Wire length                           286,463 um          287,832 um
cells_added, removed, resized, moved  n/a                 0, 0, 0, 0
nets_rerouted                         n/a                 84 (goal: at most 100)
Frozen items kept                     n/a                 ports, placement,
                                                          base_layers, pins,
                                                          pin_order, outline,
                                                          clock_tree (4 sinks
                                                          excepted), M8, M9,
                                                          V7 and V8
Coverage, lines and branches          99.5%, 97.3%        99.5%, 97.3%
Mutants, all and control              30/30, 18/20        30/30, 18/20
Equivalence with the patched RTL      n/a                 pass (equiv, rtl)
====================================  ==================  ==================

The worst slack of each mode and corner in R40 is given in the following
table, in ps.

========  ==========  ==========  ==========  ==========  ==========  ==========
Mode      Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
========  ==========  ==========  ==========  ==========  ==========  ==========
func      +43.6       +31.4       +205.0      +17.8       +293.5      +12.0
shift     +192.4      +21.9       +274.6      +16.3       +321.2      +11.2
capture   +43.6       +31.4       +205.0      +17.8       +293.5      +12.0
bist      +43.6       +37.8       +205.0      +23.8       +293.5      +12.8
========  ==========  ==========  ==========  ==========  ==========  ==========

The new paths have wide margins in the flow's own timing of the ECO
(``make eco1``, one session for each mode and corner): at least +253 ps of
setup at the slow corner and +79 ps of hold at the fast corner into the
partitions' pins, and +381 ps and +44 ps into the bridge's read-data
registers.

R42 is ``make eco1-checks``, the project's own checks on the ECO's netlist,
layout and R40's folder with the release 1.1 partition. It closed on ``8
passed, 0 failed``: the scan shift of the 40 top chains, the BIST runs with
the release 1.2 bench, the four-state check of both netlists, the four runs
of release 1.2 on the netlist (``slice_disable``, ``control_fields``,
``disable_during_send`` and ``dr16``), flat timing in 8 sessions with no
miss, clock levels (worst link gap 39.2 ps), the SLVT share (1.0%) and
``drc-black-boxes`` (0 markers outside the SRAMs). Run before R40 had
ended, the same target failed on the missing DRC report and on the filler
cells' missing four-state models, and the models were added. The DR-16 run
rejects a copy whose enables lag ``CONTROL[0]`` (``make eco1-dr16-bad``).

2.3 Scan test of the new flops
------------------------------

The four disable flops are not on a scan chain. Counted on the ECO's
netlist, the 36 cells that the ECO connected have 110 signal pins, 220
stuck-at faults of the top's 169,748 (21,816 cells, 84,874 signal pins).
With the flops unknown in capture, 170 of them (0.10% of the top's faults)
can no longer be reached by scan: all pins of the flops with their
inverters, AO22 and AND2 gates, of the repeaters and of the NOR2 that
captures a ``CONTROL`` read, and the disable inputs of the slice gates and
of the read-back AO21 gates. This is a structural count of one level of
logic, not a run of a test pattern generator. The bench runs
``control_fields`` (writes, reads and the reset value of ``CONTROL[7:4]``),
``slice_disable``, ``disable_during_send`` and ``dr16`` cover the function
of these cells, and all four pass on the ECO's netlist in R42.

3 Not run or open
=================

- The top of releases 1.1 and 1.2 is not signed off: its DRC item stands
  open under a ``tool:`` row.
- The ECO's four runs stand in the configuration as an extra bench, since
  the design description holds at most twelve runs. The command counts
  them for coverage and mutants but not at a release, and its gate-level
  check does not run them, so R42 runs them on the netlist.
- The spare flops that the ECO uses, and the ``except`` entries of its
  frozen table, follow from the release 1.1 database. A rebuild of release
  1.1 that placed the islands differently would need the table renewed.
- The ECO's synthesis, which is only the reference of its equivalence
  check, maps the patched RTL into 15,621 cells, where the top's synthesis
  of release 1.1 gave 16,493.
- The four-state check of ``make signoff`` runs on the RTL of release 1.1
  alone; on release 1.2 it runs on the netlists (R42), not on the patched
  RTL.
- No release run of the top was made for release 1.1 or 1.2. It would fail
  on the open DRC item, since a release allows none.
