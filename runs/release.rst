.. ============================================================================
.. release.rst  Runs R21 to R24: port reference, IR and the release
.. ============================================================================

==========================================================
Compression-tag prefetcher: release runs R21 to R24
==========================================================

1 Cause and fix
===============

The top missed its IR share in R19 (VSS 3.03% against 1.8%), at hold
buffers in the north rows over ``u_slice0`` and ``u_slice1``. The
constraints count the port budgets from the register nearest the mean
clock arrival, and they choose that register as they are read. Every stage
of the flow read them before any wire parasitics were known, so the choice
rested on cell delays alone. At the top's fast corner the chosen register
(``u_walker.u_entries.g_entry[9].entry_prev_q[0]``) then lay 50 ps after the
mean, and the hold repair asked the L2 response outputs for 50 ps more delay
than sign-off does. A session of the layout tool on the routed top showed
the choice on each kind of parasitics:

======================  =================================================  ===================
Parasitics              Register chosen at FF                              Arrival (ps)
======================  =================================================  ===================
None                    ``u_walker.u_entries.g_entry[9].entry_prev_q[0]``  120.4 to 141.5
Placement estimate      ``u_walker.u_fill_bus.fill_beat_q[1]``             200.8 to 230.8
Extracted               ``u_walker.u_fill_bus.fill_data_q[12]``            205.4 to 236.3
======================  =================================================  ===================

The flow now reads the constraints on ideal clocks, estimates the wires
(extracts them once the layout is routed) and reads the constraints again,
so that the choice is made on wired arrivals, as sign-off makes it on
extracted ones (commit 534d479). The hand-off SDCs are written the same way.
Both levels were rebuilt. The top's hold buffers fell from 1,509 to 747, and
those in the north rows from 758 to 168 (*Compression-tag prefetcher:
floorplan*, section 3.10). The views now carry one SPEF a corner
(commit 1d8ccb0).

The figures before and after are given in the following table. R19 ran on
the layout of commit 193d013, R21 on that of commit 1d8ccb0.

==============================  ===================  ===================
Figure                          R19                  R21
==============================  ===================  ===================
Lookups per 1,000 cycles        3,628                3,628
Fills per 1,000 cycles          250                  250
Partition setup, hold (ps)      +106.8, +10.1        +112.3, +10.1
Partition power                 41.9 mW              41.9 mW
Partition IR, VDD and VSS       0.254%, 0.255%       0.254%, 0.255%
Top synthesized cells           15,555               16,439
Top placed cells                21,328               21,379
Top hold buffers                1,509                747
Top setup, hold (ps)            +135.0, +0.1         +45.4, +9.4
Top power                       184.6 mW             184.6 mW
Top IR, VDD                     within 1.8%          1.37% (9.6 mV)
Top IR, VSS                     3.03% (21.2 mV)      1.59% (11.1 mV)
Flat timing, worst hold (ps)    -8.3 (SS)            pass, 0 misses
==============================  ===================  ===================

The top's setup fell from +135.0 ps to +45.4 ps, on the fabric response
inputs into ``u_walker.u_fabric.rsp_select_q``. Their budget now counts from
a register at the mean arrival, where the later reference of the flow had
given them 50 ps of setup that sign-off did not give. Synthesis of the top
mapped the same logic into 884 more cells at equal area, since it reads the
partition's new timing views.

The IR figures are those of the workload's steady state (2,605 to 7,309 ns),
with each partition counted at the 41.9 mW of its own run and every macro
at its stated power. The levels' drops add to 1.59% + 0.255% = 1.85%
against 2.4%. At 1.25 times this power a static drop scales with the
current, which gives 2.31% against 3%; that figure was computed from R21 and
not run.

2 R21 reports
=============

R21 is the full run of both levels on the layout of commit 1d8ccb0. The
partition gives SIGNOFF PASS. The top fails only on the row of
``signoff/pending`` that its IR item no longer needs, and on the record,
whose figures were written for R19; DRC stays open on its ``tool:`` row.
The excerpts below were printed by ``scripts/run_excerpt.py`` from the run
folders and are copied here unchanged.

2.1 Partition
-------------

::

  SIGNOFF PASS ctp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that applies passed.

The worst setup and hold paths of each mode at each corner are given in the following table.

=======  ======  =====  =======================================  ==========================================  ==========
Mode     Corner  Check  Start point                              End point                                   Slack (ps)
=======  ======  =====  =======================================  ==========================================  ==========
func     SS      setup  ``u_fill_port.line[1][3]$_DFFE_PP_``     ``u_tag_cache.g_tag[1].u_tag.u_macro``           112.3
func     SS      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``       ``u_tag_cache.l2_invalidate$_SDFF_PP0_``          26.7
func     TT      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``   ``miss_valid``                                   273.4
func     TT      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``       ``u_tag_cache.l2_invalidate$_SDFF_PP0_``          15.7
func     FF      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``   ``miss_valid``                                   322.4
func     FF      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``       ``u_tag_cache.l2_invalidate$_SDFF_PP0_``          10.1
shift    SS      setup  ``scan_lockup_7_end``                    ``scan_out[7]``                                  206.6
shift    SS      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``       ``u_tag_cache.l2_invalidate$_SDFF_PP0_``          26.7
shift    TT      setup  ``scan_lockup_7_end``                    ``scan_out[7]``                                  254.6
shift    TT      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``       ``u_tag_cache.l2_invalidate$_SDFF_PP0_``          15.7
shift    FF      setup  ``scan_lockup_7_end``                    ``scan_out[7]``                                  282.7
shift    FF      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``       ``u_tag_cache.l2_invalidate$_SDFF_PP0_``          10.1
capture  SS      setup  ``u_fill_port.line[1][3]$_DFFE_PP_``     ``u_tag_cache.g_tag[1].u_tag.u_macro``           112.3
capture  SS      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``       ``u_tag_cache.l2_invalidate$_SDFF_PP0_``          26.7
capture  TT      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``   ``miss_valid``                                   273.4
capture  TT      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``       ``u_tag_cache.l2_invalidate$_SDFF_PP0_``          15.7
capture  FF      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``   ``miss_valid``                                   322.4
capture  FF      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``       ``u_tag_cache.l2_invalidate$_SDFF_PP0_``          10.1
bist     SS      setup  ``u_miss_table.line[11][20]$_DFFE_PP_``  ``u_miss_table.count[15][2]$_SDFFE_PP0P_``       112.9
bist     SS      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``       ``u_tag_cache.l2_invalidate$_SDFF_PP0_``          26.7
bist     TT      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``   ``miss_valid``                                   273.4
bist     TT      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``       ``u_tag_cache.l2_invalidate$_SDFF_PP0_``          15.7
bist     FF      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``   ``miss_valid``                                   322.4
bist     FF      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``       ``u_tag_cache.l2_invalidate$_SDFF_PP0_``          10.1
=======  ======  =====  =======================================  ==========================================  ==========

2.2 Top
-------

::

  SIGNOFF FAIL ctp_top (not signed off): 28 passed; failed: ir, record; open: drc; not applicable: frozen, antenna, faults

The checks that decided the verdict are given in the following table.

==========  =======  ======  =================================================
Check       Class    Status  Figure
==========  =======  ======  =================================================
``ir``      layout   fail    ir_drop_pct = 1.59086, ir_drop_mv = 11.136
``drc``     decks    open    drc_violations = 3709, drc_stock_markers = 378829
``record``  project  fail    2 of 21 items failed
==========  =======  ======  =================================================

Their failing items are as follows.

- ``ir`` ``pending/*``: nothing fails under the pending row ctp_top:ir: remove the row
- ``drc`` rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (546.96, 28.14) in ctp_top, (546.94, 28.14) in ctp_top, (389.71, 28.14) in ctp_top and 39 more; stock blocks have none (open: tool: at the top the deck takes the fake SRAMs inside each partition's GDS as drawn, where the partition's own run takes them as black boxes, and judges M4.S.2, which the partition's earlier run counted among the rules that stock blocks ...)
- ``drc`` rule/M4.W.3: 3667 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (549.59, 28.13) in ctp_top, (546.96, 28.13) in ctp_top, (547.10, 28.13) in ctp_top and 3664 more; stock blocks have none (open: tool: at the top the deck takes the fake SRAMs inside each partition's GDS as drawn, where the partition's own run takes them as black boxes, and judges M4.S.2, which the partition's earlier run counted among the rules that stock blocks ...)
- ``record`` setup_slack_ns: 0.045409, recorded as 0.13502 (within 0.0235)
- ``record`` synth_cells: 16439, recorded as 15555 (within 311)

The worst setup and hold paths of each mode at each corner are given in the following table.

=======  ======  =====  ==========================================================  ====================================================  ==========
Mode     Corner  Check  Start point                                                 End point                                             Slack (ps)
=======  ======  =====  ==========================================================  ====================================================  ==========
func     SS      setup  ``fab_rsp_id[0]``                                           ``u_walker.u_fabric.rsp_select_q[14]$_DFF_P_``              45.4
func     SS      hold   ``u_walker.u_entries.g_entry[29].entry_prev_q[4]$_DFF_P_``  ``u_walker.u_entries.alloc_q[29]$_DFF_P_``                  26.5
func     TT      setup  ``fab_rsp_id[0]``                                           ``u_walker.u_fabric.rsp_select_q[14]$_DFF_P_``             227.0
func     TT      hold   ``u_walker.u_entries.g_entry[29].entry_prev_q[4]$_DFF_P_``  ``u_walker.u_entries.alloc_q[29]$_DFF_P_``                  17.1
func     FF      setup  ``fab_rsp_id[0]``                                           ``u_walker.u_fabric.rsp_select_q[14]$_DFF_P_``             309.2
func     FF      hold   ``u_walker.u_entries.g_entry[29].entry_prev_q[4]$_DFF_P_``  ``u_walker.u_entries.alloc_q[29]$_DFF_P_``                  11.2
shift    SS      setup  ``u_slice2``                                                ``scan_out[19]``                                           242.5
shift    SS      hold   ``u_apb_bridge.acknowledge_q$_DFFE_PP_``                    ``u_apb_bridge.u_acknowledge_sync.stage1_q$_DFF_P_``        16.3
shift    TT      setup  ``u_slice2``                                                ``scan_out[23]``                                           288.3
shift    TT      hold   ``u_apb_bridge.acknowledge_q$_DFFE_PP_``                    ``u_apb_bridge.u_acknowledge_sync.stage1_q$_DFF_P_``        12.6
shift    FF      setup  ``u_slice2``                                                ``scan_out[23]``                                           330.9
shift    FF      hold   ``u_apb_bridge.acknowledge_q$_DFFE_PP_``                    ``u_apb_bridge.u_acknowledge_sync.stage1_q$_DFF_P_``         9.4
capture  SS      setup  ``fab_rsp_id[0]``                                           ``u_walker.u_fabric.rsp_select_q[14]$_DFF_P_``              45.4
capture  SS      hold   ``u_walker.u_entries.g_entry[29].entry_prev_q[4]$_DFF_P_``  ``u_walker.u_entries.alloc_q[29]$_DFF_P_``                  26.5
capture  TT      setup  ``fab_rsp_id[0]``                                           ``u_walker.u_fabric.rsp_select_q[14]$_DFF_P_``             227.0
capture  TT      hold   ``u_walker.u_entries.g_entry[29].entry_prev_q[4]$_DFF_P_``  ``u_walker.u_entries.alloc_q[29]$_DFF_P_``                  17.1
capture  FF      setup  ``fab_rsp_id[0]``                                           ``u_walker.u_fabric.rsp_select_q[14]$_DFF_P_``             309.2
capture  FF      hold   ``u_walker.u_entries.g_entry[29].entry_prev_q[4]$_DFF_P_``  ``u_walker.u_entries.alloc_q[29]$_DFF_P_``                  11.2
bist     SS      setup  ``fab_rsp_id[0]``                                           ``u_walker.u_fabric.rsp_select_q[14]$_DFF_P_``              45.4
bist     SS      hold   ``u_walker.u_entries.g_entry[29].entry_prev_q[4]$_DFF_P_``  ``u_walker.u_entries.alloc_q[29]$_DFF_P_``                  26.5
bist     TT      setup  ``fab_rsp_id[0]``                                           ``u_walker.u_fabric.rsp_select_q[14]$_DFF_P_``             230.3
bist     TT      hold   ``u_walker.u_entries.g_entry[29].entry_prev_q[4]$_DFF_P_``  ``u_walker.u_entries.alloc_q[29]$_DFF_P_``                  17.1
bist     FF      setup  ``fab_rsp_id[0]``                                           ``u_walker.u_fabric.rsp_select_q[14]$_DFF_P_``             310.7
bist     FF      hold   ``u_walker.u_entries.g_entry[29].entry_prev_q[4]$_DFF_P_``  ``u_walker.u_entries.alloc_q[29]$_DFF_P_``                  11.2
=======  ======  =====  ==========================================================  ====================================================  ==========

2.3 Own checks
--------------

The project's own checks were run on the netlists and databases of R21, the
flat and clock checks on the run's own netlists and parasitics. Their
results are given in the following table.

=========================  ======  ==================================================================
Check                      Result  Figures
=========================  ======  ==================================================================
``flat-timing``            pass    8 sessions, no setup or hold miss; worst boundary hold +16.8 ps
                                   at FF
``clock-levels``           pass    worst link gap 33.2 ps against 58.8 ps
``vt-share``               pass    SLVT 1.5% of 132,403 cells
``check-top-floorplan``    pass    829.44 x 138.24 um, channels 4.32, 11.66, 4.32 um, partition 54.2%
``check-floorplan``        pass    54.2% placed, 8 chains of 581 to 582 flops
``drc-black-boxes``        pass    4,876 markers of M4.W.3 and M4.S.2 counted over the 233 windows'
                                   own reports, all in SRAM footprints, 0 outside
``scan-slice``             pass    8 chains of 581 to 582, 2,464 cycles
``scan-top``               pass    40 chains of 581 to 619, 2,676 cycles
``bist-netlist``           pass    38 macros, 2,630 cycles; stuck bit 24 read alone; reopened at
                                   2,687 cycles in the run with traffic
``xcheck``                 pass    8 runs on RTL
``check-views``            pass    LEF, three Liberty views and three SPEFs at each level
=========================  ======  ==================================================================

3 DRC on further windows
========================

The deck runs on 36 windows of 10 um, or a fifth of the die, drawn by a
seed. The DRC item alone was run on the final layout of both levels with
seeds 2 and 3. Their findings are given in the following table.

==========  ======  =======================  ==================================================
Level       Seed    Windows                  Findings beyond the stock rules
==========  ======  =======================  ==================================================
ctp_slice   1       36 of 165                none (pass), R21
ctp_slice   2       36 of 165                none (pass)
ctp_slice   3       36 of 165                none (pass)
ctp_top     1       233 of 1,134             M4.W.3 3,667, M4.S.2 42, R21
ctp_top     2       233 of 1,162             M4.W.3 4,350, M4.S.2 38
ctp_top     3       233 of 1,162             M4.W.3 4,359, M4.S.2 34
==========  ======  =======================  ==================================================

The deck gives the top's window count as 1,134 in the default draw and
1,162 in the others. Every marker beyond the stock rules, on all three
seeds, lies in the footprint of an SRAM: ``make drc-black-boxes`` on the
seeds' reports counted 5,486 and 5,786 markers of the two rules over their
windows' own reports, and none outside. No other rule beyond the stock set
was found at either level, so the top's ``tool:`` row in ``signoff/pending``
stands.

4 R22, the record
=================

R22 is the run of both levels with ``--record`` on the same layout, which
wrote ``runs/signoff.csv``. The top ran on the bench of commit 1d8ccb0, and
the partition on that of commit 510fa42, with the pseudo-LRU order, fabric
request order and address fault cases; the recorded figures do not depend
on those cases. The lines that closed the two runs are::

  SIGNOFF OPEN ctp_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS ctp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top is open on its DRC item alone. The mutation draws gave 28 of 30 and
15 of 20 at the top (on the earlier bench) and 28 of 30 and 19 of 20 at the
partition.

5 R23, the release runs
=======================

R23 is the release run of both levels (``signoff run --release``) on the
layout of R21 and the bench of commit 510fa42, with the record of R22. The
partition gives SIGNOFF PASS (29 passed, the record's figures within 2%).
The top gives SIGNOFF FAIL on its DRC item alone, since a release allows no
open item (30 passed, the record's figures within 2%). Its worst setup and
hold paths equal those of R21 in every mode and corner. The mutation draws
of the top gave 29 of 30 and 16 of 20 on the final bench. The line that
closed the partition's run is::

  SIGNOFF PASS ctp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpt of the top's run is as follows.

::

  SIGNOFF FAIL ctp_top (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, faults

The checks that decided the verdict are given in the following table.

=======  =====  ======  =================================================
Check    Class  Status  Figure
=======  =====  ======  =================================================
``drc``  decks  fail    drc_violations = 3709, drc_stock_markers = 378829
=======  =====  ======  =================================================

Their failing items are as follows.

- ``drc`` rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (546.96, 28.14) in ctp_top, (546.94, 28.14) in ctp_top, (389.71, 28.14) in ctp_top and 39 more; stock blocks have none (open: tool: at the top the deck takes the fake SRAMs inside each partition's GDS as drawn, where the partition's own run takes them as black boxes, and judges M4.S.2, which the partition's earlier run counted among the rules that stock blocks ...)
- ``drc`` rule/M4.W.3: 3667 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (549.59, 28.13) in ctp_top, (546.96, 28.13) in ctp_top, (547.10, 28.13) in ctp_top and 3664 more; stock blocks have none (open: tool: at the top the deck takes the fake SRAMs inside each partition's GDS as drawn, where the partition's own run takes them as black boxes, and judges M4.S.2, which the partition's earlier run counted among the rules that stock blocks ...)

6 R24, make signoff from a clean checkout
=========================================

R24 is ``make signoff`` from a clean checkout of commit 3e6f09d with an
empty HOME. It rebuilt both levels from the sources to GDS and their views,
ran the sign-off command in full on the partition and then on the top, and
ran the project's own checks, each beside its failing case. It took 81
minutes while R23 and a CI run shared the machine. Its closing lines are::

  SIGNOFF PASS ctp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN ctp_top (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, faults
  failed steps: signoff-top
  23 passed, 1 failed

The one failed step is the top's sign-off, which is open on its DRC item
alone; only SIGNOFF PASS counts as a pass. Its figures equal those of R21
and R23: setup +112.3 ps and hold +10.1 ps in the partition, +45.4 ps and
+9.4 ps at the top, IR 0.255% and 1.59%, 3,628 lookups and 250 fills per
1,000 cycles, and the record within 2% at both levels. Its mutation draws
gave 28 of 30 and 19 of 20 at the partition and 29 of 30 and 16 of 20 at the
top.

7 Not run or open
=================

- Top mutants 1, 95 and 102 survive without a check, since no stated rule
  covers them (*Compression-tag prefetcher: top-level verification*,
  section 6.1).
- The top's DRC item stays open as a fault of the command on every seed.
- The drop at 1.25 times the workload power was scaled from R21, not run.
- The layout picture in ``doc/`` is of R21; the release tag ``v1.0`` is on
  the commit that adds this record, whose sources equal those of 3e6f09d.
