.. ============================================================================
.. closure.rst  Runs R17 to R19: demand installs, cell count, release runs
.. ============================================================================

=====================================================
Compression-tag prefetcher: closure runs R17 to R19
=====================================================

1 Cause and fix
===============

The workload was changed to hold the walker at its full rate of 250 fills
per 1,000 cycles. With a probe and a tag write for every install, at most
4,000 - 2 x 250 = 3,500 lookups could then be answered, and the bench
measured 3,495 lookups and 240 fills with request slots as the bound. A
demand fill now writes its tag without a probe (specification, section 2.3),
and the workload gives 3,628 lookups and 250 fills, with the fabric busy in
every cycle of the window.

R17 was the partition's full run on that RTL. It failed the outline goal:
the floorplan sized the core from 53% and grew the die to 15,546 um2 against
15,409 um2. The core is now taken from the frozen outline and is filled at
53.4% before placement.

At the top, the layout tool's crosstalk buffering was turned off and the
scan chains are put in tree order after the clock tree (floorplan document,
section 3.10). R18 is the full run of both levels on this layout. The
partition passes every check but the record, whose figures were written
before the workload changed. The top fails IR: VSS drops 2.46% (17.2 mV)
against its 1.8% share, in the north rows over ``u_slice0`` and
``u_slice1``. Those rows now hold 758 hold buffers (239 in R15), which draw
0.24 mW of the rows' 0.35 mW, and the worst drop in the rows rose from
8.1 mV to 17.2 mV while the rest of the die stayed at 11.1 mV. Of these
buffers 659 sit on the L2 response outputs and 99 on the request inputs.
In sign-off's own session at FF the response outputs keep at least +101 ps
of hold slack, and the worst point's path (``u_slice0/l2_rsp_data[47]``
through ``hold4659``, ``hold4660``, ``hold5177`` and ``hold5540``) +119.9 ps,
so the buffers were added by a repair session of the flow that judges those
outputs' hold otherwise than sign-off. The partition's fast view gives the
output 170 ps from its clock, as sign-off reads it. Most of them (1,175)
were added by the hold repair on global routes. A trial that left hold to
the single-corner passes after routing still placed 1,134 hold buffers, 497
of them in the north rows, because the flow's own fast session takes a
different register as the reference of the port budgets: at FF its
reference is ``u_walker.u_entries.g_entry[9].entry_prev_q[0]`` at 261.4 ps,
where sign-off's is ``u_walker.u_fill_bus.fill_data_q[51]`` at 210.9 ps. The
flow's repair therefore asks the L2 response and fabric request outputs for
about 50 ps more hold delay than sign-off does. Giving the flow sign-off's
reference registers is the next fix; the trial was not taken into the flow.
The miss is listed in ``signoff/pending``.

The figures before and after are given in the following table.

==========================  ===============  ===============  ===============
Figure                      R15 / R16        R17              R18
==========================  ===============  ===============  ===============
Lookups per 1,000 cycles    3,540            3,623            3,628
Fills per 1,000 cycles      221              248              250
Partition synthesized       24,419           25,077           25,077
Partition die (um2)         15,409           15,546           15,409
Partition setup, hold (ps)  +102.7, +5.9     +106.9, +7.9     +106.8, +10.1
Partition IR                0.255%           pass             pass
Top placed cells            28,327           n/a              21,328
Top setup, hold (ps)        +36.4, +8.8      n/a              +135.0, +0.1
Top power                   182.8 mW         n/a              183.1 mW
Top IR, VSS                 1.58%            n/a              2.46%
==========================  ===============  ===============  ===============

2 R18 reports
=============

The excerpts below were printed by ``scripts/run_excerpt.py`` from the run
folders of R18 and are copied here unchanged.

2.1 Partition
-------------

::

  SIGNOFF FAIL ctp_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that decided the verdict are given in the following table.

==========  =======  ======  ====================
Check       Class    Status  Figure
==========  =======  ======  ====================
``record``  project  fail    7 of 17 items failed
==========  =======  ======  ====================

Their failing items are as follows.

- ``record`` listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_fabric_busy_percent, bench_window_end_ns, bench_window_start_ns
- ``record`` bench_cycles: 6718, recorded as 5545 (within 111)
- ``record`` bench_installs_per_kcycle: 250, recorded as 221 (within 4.42)
- ``record`` bench_lookups_per_kcycle: 3628, recorded as 3540 (within 70.8)
- ``record`` cell_area_um2: 3999.9, recorded as 3916.8 (within 78.3)
- ``record`` synth_cells: 25077, recorded as 24419 (within 488)
- ``record`` wire_length_um: 2.0197e+05, recorded as 1.8893e+05 (within 3.78e+03)

The worst setup and hold paths of each mode at each corner are given in the following table.

=======  ======  =====  ======================================  =========================================  ==========
Mode     Corner  Check  Start point                             End point                                  Slack (ps)
=======  ======  =====  ======================================  =========================================  ==========
func     SS      setup  ``u_fill_port.line[1][3]$_DFFE_PP_``    ``u_tag_cache.g_tag[2].u_tag.u_macro``          106.8
func     SS      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         26.7
func     TT      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``  ``miss_valid``                                  270.2
func     TT      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         15.7
func     FF      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``  ``miss_valid``                                  320.1
func     FF      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         10.1
shift    SS      setup  ``scan_lockup_2_end``                   ``scan_out[2]``                                 211.0
shift    SS      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         26.7
shift    TT      setup  ``scan_lockup_2_end``                   ``scan_out[2]``                                 261.6
shift    TT      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         15.7
shift    FF      setup  ``scan_lockup_2_end``                   ``scan_out[2]``                                 289.5
shift    FF      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         10.1
capture  SS      setup  ``u_fill_port.line[1][3]$_DFFE_PP_``    ``u_tag_cache.g_tag[2].u_tag.u_macro``          106.8
capture  SS      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         26.7
capture  TT      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``  ``miss_valid``                                  270.2
capture  TT      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         15.7
capture  FF      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``  ``miss_valid``                                  320.1
capture  FF      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         10.1
bist     SS      setup  ``u_fill_port.line[1][3]$_DFFE_PP_``    ``u_tag_cache.valid[52][1]$_SDFFE_PP0P_``       112.1
bist     SS      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         26.7
bist     TT      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``  ``miss_valid``                                  270.2
bist     TT      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         15.7
bist     FF      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``  ``miss_valid``                                  320.1
bist     FF      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         10.1
=======  ======  =====  ======================================  =========================================  ==========

2.2 Top
-------

::

  SIGNOFF FAIL ctp_top (not signed off): 27 passed; failed: ir, levels, record; open: drc; not applicable: frozen, antenna, faults

The checks that decided the verdict are given in the following table.

==========  =======  ======  =================================================
Check       Class    Status  Figure
==========  =======  ======  =================================================
``ir``      layout   fail    ir_drop_pct = 2.46286, ir_drop_mv = 17.24
``drc``     decks    open    drc_violations = 3709, drc_stock_markers = 379665
``levels``  project  fail    all_levels_cells = 115817
``record``  project  fail    7 of 18 items failed
==========  =======  ======  =================================================

Their failing items are as follows.

- ``ir`` drop/VSS: 2.4629 % (at most 1.8), 17.2 mV at hold5540 (226.611, 135.54)
- ``drc`` rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (546.94, 28.14) in ctp_top, (546.96, 28.14) in ctp_top, (389.69, 28.14) in ctp_top and 39 more; stock blocks have none (open: tool: at the top the deck takes the fake SRAMs inside each partition's GDS as drawn, where the partition's own run takes them as black boxes, and judges M4.S.2, which the partition's earlier run counted among the rules that stock blocks ...)
- ``drc`` rule/M4.W.3: 3667 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (549.59, 28.13) in ctp_top, (546.96, 28.13) in ctp_top, (547.10, 28.13) in ctp_top and 3664 more; stock blocks have none (open: tool: at the top the deck takes the fake SRAMs inside each partition's GDS as drawn, where the partition's own run takes them as black boxes, and judges M4.S.2, which the partition's earlier run counted among the rules that stock blocks ...)
- ``levels`` ctp_slice: /var/cache/ctp-build/signoff-r18/ctp_slice/report.json says FAIL
- ``record`` listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_fabric_busy_percent, bench_window_end_ns, bench_window_start_ns
- ``record`` bench_cycles: 6718, recorded as 5545 (within 111)
- ``record`` bench_installs_per_kcycle: 250, recorded as 221 (within 4.42)
- ``record`` bench_lookups_per_kcycle: 3628, recorded as 3540 (within 70.8)
- ``record`` cell_area_um2: 3547.9, recorded as 4116.4 (within 82.3)
- ``record`` setup_slack_ns: 0.13502, recorded as 0.036381 (within 0.0235)
- ``record`` wire_length_um: 2.8401e+05, recorded as 3.327e+05 (within 6.65e+03)

The worst setup and hold paths of each mode at each corner are given in the following table.

=======  ======  =====  =========================================  ==============================================  ==========
Mode     Corner  Check  Start point                                End point                                       Slack (ps)
=======  ======  =====  =========================================  ==============================================  ==========
func     SS      setup  ``u_regfile.counter_q[32]$_DFF_P_``        ``u_regfile.counter_q[63]$_DFF_P_``                  135.0
func     SS      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         1.1
func     TT      setup  ``u_walker.u_fabric.rsp_ready_q$_DFF_P_``  ``fab_rsp_ready``                                    307.4
func     TT      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.4
func     FF      setup  ``fab_rsp_data[14]``                       ``u_walker.u_fabric.rsp_data_q[14]$_DFF_P_``         365.4
func     FF      hold   ``fab_rsp_id[3]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.1
shift    SS      setup  ``u_slice2``                               ``scan_out[18]``                                     218.4
shift    SS      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         1.1
shift    TT      setup  ``scan_lockup_7_end``                      ``scan_out[39]``                                     287.0
shift    TT      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.4
shift    FF      setup  ``scan_lockup_7_end``                      ``scan_out[39]``                                     325.9
shift    FF      hold   ``fab_rsp_id[3]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.1
capture  SS      setup  ``u_regfile.counter_q[32]$_DFF_P_``        ``u_regfile.counter_q[63]$_DFF_P_``                  135.0
capture  SS      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         1.1
capture  TT      setup  ``u_walker.u_fabric.rsp_ready_q$_DFF_P_``  ``fab_rsp_ready``                                    307.4
capture  TT      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.4
capture  FF      setup  ``fab_rsp_data[14]``                       ``u_walker.u_fabric.rsp_data_q[14]$_DFF_P_``         365.4
capture  FF      hold   ``fab_rsp_id[3]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.1
bist     SS      setup  ``u_regfile.counter_q[32]$_DFF_P_``        ``u_regfile.counter_q[63]$_DFF_P_``                  135.0
bist     SS      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         1.1
bist     TT      setup  ``u_walker.u_fabric.rsp_ready_q$_DFF_P_``  ``fab_rsp_ready``                                    307.8
bist     TT      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.1
bist     FF      setup  ``fab_rsp_data[14]``                       ``u_walker.u_fabric.rsp_data_q[14]$_DFF_P_``         365.3
bist     FF      hold   ``fab_rsp_id[3]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.2
=======  ======  =====  =========================================  ==============================================  ==========

2.3 Own checks
--------------

The project's own checks were run on the netlists and databases of R18 (the
flat and clock checks on the run's own netlists and parasitics). Their
results are given in the following table.

=========================  ======  ==================================================================
Check                      Result  Figures
=========================  ======  ==================================================================
``flat-timing``            fail    setup WNS 0 in all 8 sessions; hold -8.3 ps at SS, -3.7 ps at FF,
                                   ``fab_rsp_id`` into ``u_walker.u_fabric.rsp_select_q``
``clock-levels``           pass    worst link gap 47.9 ps (``u_slice2`` at SS) against 58.8 ps
``vt-share``               pass    SLVT 1.1% of 132,452 cells (top 4.9%, partitions 0.4%)
``check-top-floorplan``    pass    829.44 x 138.24 um, channels 4.32, 11.66, 4.32 um, partition 54.2%
``check-floorplan``        pass    54.2% placed, 8 chains of 581 to 582 flops
``drc-black-boxes``        pass    M4.W.3 and M4.S.2 markers all in SRAM footprints, 0 outside
``scan-slice``             pass    8 chains of 581 to 582, 2,464 cycles
``scan-top``               pass    40 chains of 581 to 619, 2,676 cycles
``bist-netlist``           pass    38 macros, 2,630 cycles; stuck bit 24 read alone; reopened at
                                   2,687 cycles in the run with traffic
``xcheck``                 pass    8 runs on RTL
=========================  ======  ==================================================================

The flat session takes its port reference from the mean clock arrival of
all registers, the partitions' included, which lies earlier than that of
sign-off's top session, so the fabric inputs into the walker's response
select register, clocked 104 ps after that reference, miss hold there by
8.3 ps while sign-off's top session passes them by 0.1 ps.

3 R19
=====

R19 is the full run of both levels on the layout of R18 with ``--record``,
which wrote ``runs/signoff.csv``, and with the power check's activity taken
from the workload's window (``window_start_ns`` to ``window_end_ns``). The
partition gives SIGNOFF PASS. The top gives SIGNOFF OPEN on its IR and DRC
items, both listed in ``signoff/pending``. In the workload's steady state the
top draws 184.6 mW and VSS drops 3.03% (21.2 mV) at the same north-row hold
buffer as in R18, against the top's 1.8%; the partition drops 0.255% at
41.9 mW. The mutation draws gave 28 of 30 and 17 of 20 at the partition and
28 of 30 and 15 of 20 at the top.

3.1 Partition
-------------

::

  SIGNOFF PASS ctp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that applies passed.

The worst setup and hold paths of each mode at each corner are given in the following table.

=======  ======  =====  ======================================  =========================================  ==========
Mode     Corner  Check  Start point                             End point                                  Slack (ps)
=======  ======  =====  ======================================  =========================================  ==========
func     SS      setup  ``u_fill_port.line[1][3]$_DFFE_PP_``    ``u_tag_cache.g_tag[2].u_tag.u_macro``          106.8
func     SS      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         26.7
func     TT      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``  ``miss_valid``                                  270.2
func     TT      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         15.7
func     FF      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``  ``miss_valid``                                  320.1
func     FF      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         10.1
shift    SS      setup  ``scan_lockup_2_end``                   ``scan_out[2]``                                 211.0
shift    SS      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         26.7
shift    TT      setup  ``scan_lockup_2_end``                   ``scan_out[2]``                                 261.6
shift    TT      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         15.7
shift    FF      setup  ``scan_lockup_2_end``                   ``scan_out[2]``                                 289.5
shift    FF      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         10.1
capture  SS      setup  ``u_fill_port.line[1][3]$_DFFE_PP_``    ``u_tag_cache.g_tag[2].u_tag.u_macro``          106.8
capture  SS      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         26.7
capture  TT      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``  ``miss_valid``                                  270.2
capture  TT      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         15.7
capture  FF      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``  ``miss_valid``                                  320.1
capture  FF      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         10.1
bist     SS      setup  ``u_fill_port.line[1][3]$_DFFE_PP_``    ``u_tag_cache.valid[52][1]$_SDFFE_PP0P_``       112.1
bist     SS      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         26.7
bist     TT      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``  ``miss_valid``                                  270.2
bist     TT      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         15.7
bist     FF      setup  ``u_miss_table.miss_valid$_SDFF_PP0_``  ``miss_valid``                                  320.1
bist     FF      hold   ``u_tag_cache.l2_line[2]$_DFF_P_``      ``u_tag_cache.l2_invalidate$_SDFF_PP0_``         10.1
=======  ======  =====  ======================================  =========================================  ==========

3.2 Top
-------

::

  SIGNOFF OPEN ctp_top (not signed off): 28 passed; open: ir, drc; not applicable: frozen, antenna, faults, record

The checks that decided the verdict are given in the following table.

=======  ======  ======  =================================================
Check    Class   Status  Figure
=======  ======  ======  =================================================
``ir``   layout  open    ir_drop_pct = 3.03457, ir_drop_mv = 21.242
``drc``  decks   open    drc_violations = 3709, drc_stock_markers = 379665
=======  ======  ======  =================================================

Their failing items are as follows.

- ``ir`` drop/VSS: 3.0346 % (at most 1.8), 21.2 mV at hold5540 (226.611, 135.54) (open: VSS 2.46% (17.2 mV) against the top's 1.8% share, VDD within it, at 183.1 mW (run R18): the worst points lie in the north rows over u_slice0 and u_slice1, which now hold 758 hold buffers (239 in run R15, where VSS was 1.58%), 659 of the ...)
- ``drc`` rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (546.94, 28.14) in ctp_top, (546.96, 28.14) in ctp_top, (389.69, 28.14) in ctp_top and 39 more; stock blocks have none (open: tool: at the top the deck takes the fake SRAMs inside each partition's GDS as drawn, where the partition's own run takes them as black boxes, and judges M4.S.2, which the partition's earlier run counted among the rules that stock blocks ...)
- ``drc`` rule/M4.W.3: 3667 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (549.59, 28.13) in ctp_top, (546.96, 28.13) in ctp_top, (547.10, 28.13) in ctp_top and 3664 more; stock blocks have none (open: tool: at the top the deck takes the fake SRAMs inside each partition's GDS as drawn, where the partition's own run takes them as black boxes, and judges M4.S.2, which the partition's earlier run counted among the rules that stock blocks ...)

The worst setup and hold paths of each mode at each corner are given in the following table.

=======  ======  =====  =========================================  ==============================================  ==========
Mode     Corner  Check  Start point                                End point                                       Slack (ps)
=======  ======  =====  =========================================  ==============================================  ==========
func     SS      setup  ``u_regfile.counter_q[32]$_DFF_P_``        ``u_regfile.counter_q[63]$_DFF_P_``                  135.0
func     SS      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         1.1
func     TT      setup  ``u_walker.u_fabric.rsp_ready_q$_DFF_P_``  ``fab_rsp_ready``                                    307.4
func     TT      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.4
func     FF      setup  ``fab_rsp_data[14]``                       ``u_walker.u_fabric.rsp_data_q[14]$_DFF_P_``         365.4
func     FF      hold   ``fab_rsp_id[3]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.1
shift    SS      setup  ``u_slice2``                               ``scan_out[18]``                                     218.4
shift    SS      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         1.1
shift    TT      setup  ``scan_lockup_7_end``                      ``scan_out[39]``                                     287.0
shift    TT      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.4
shift    FF      setup  ``scan_lockup_7_end``                      ``scan_out[39]``                                     325.9
shift    FF      hold   ``fab_rsp_id[3]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.1
capture  SS      setup  ``u_regfile.counter_q[32]$_DFF_P_``        ``u_regfile.counter_q[63]$_DFF_P_``                  135.0
capture  SS      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         1.1
capture  TT      setup  ``u_walker.u_fabric.rsp_ready_q$_DFF_P_``  ``fab_rsp_ready``                                    307.4
capture  TT      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.4
capture  FF      setup  ``fab_rsp_data[14]``                       ``u_walker.u_fabric.rsp_data_q[14]$_DFF_P_``         365.4
capture  FF      hold   ``fab_rsp_id[3]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.1
bist     SS      setup  ``u_regfile.counter_q[32]$_DFF_P_``        ``u_regfile.counter_q[63]$_DFF_P_``                  135.0
bist     SS      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         1.1
bist     TT      setup  ``u_walker.u_fabric.rsp_ready_q$_DFF_P_``  ``fab_rsp_ready``                                    307.8
bist     TT      hold   ``fab_rsp_id[2]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.1
bist     FF      setup  ``fab_rsp_data[14]``                       ``u_walker.u_fabric.rsp_data_q[14]$_DFF_P_``         365.3
bist     FF      hold   ``fab_rsp_id[3]``                          ``u_walker.u_fabric.rsp_select_q[13]$_DFF_P_``         0.2
=======  ======  =====  =========================================  ==============================================  ==========

4 R20
=====

R20 is the release run of both levels (``signoff run --release``) on the
same layout and tree as R19, with the record of R19 in ``runs/signoff.csv``.
The partition gives SIGNOFF PASS (29 passed, the record's 20 figures within
2%). The top gives SIGNOFF FAIL (29 passed, the record's 21 figures within
2%), since a release allows no open item and IR and DRC are open. The lines
that closed the two runs are::

  SIGNOFF PASS ctp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL ctp_top (not signed off): 29 passed; failed: ir, drc; not applicable: frozen, antenna, faults
