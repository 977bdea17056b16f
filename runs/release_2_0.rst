.. ============================================================================
.. release_2_0.rst  Runs R46 to R53: release 2.0, the 950 MHz grade
.. ============================================================================

=====================================================================
Compression-tag prefetcher: release 2.0, runs R46 to R53
=====================================================================

1 Closure at 1.052 ns (R46)
===========================

Release 2.0 is one layout closed at the 950 MHz grade's period of 1.052 ns
and signed off at the grade and at 850 MHz. Its RTL is that of release 1.2,
with ECO 1 in the register file and the top (commit 522b12d). The flow,
its synthesis and the partition's timing views read the grade's
constraints, and the flow's scan-free constraints stand nine core cycles in
for one shift cycle, since eight (8.4 ns) left ``scan_en`` to ``scan_out``
977 ps short at the partition's first placement.

Against release 1.1 at 850 MHz, every register path loses 124 ps at the
grade, an ``l2_*`` path 74 ps and a ``fab_*`` path 62 ps. Release 1.1's
worst setup slack was +55.8 ps in the partition, on ``u_fill_port.line`` to
the chip enable of tag array 3 beside the spare island in the tag channel,
and +43.7 ps at the top, on ``fab_rsp_id`` to ``rsp_select_q``. Projected
without a fix, that is -68 ps and -18 ps.

R46 is the first build of both levels at the grade (commit b583eb2), with
the fix of the first class in it, and the sign-off command's slack and
electrical checks alone on it, each in a run of its own with four cores.
The figures are given in the following table, in ps at SS for setup and at
FF for hold.

=====================================  ===========  ===========
Figure                                 Partition    Top
=====================================  ===========  ===========
Flow, setup at global route            +41.8        +0.7
Flow, setup after routing              +53.9        +49.0
Flow, hold at FF after routing         +10.0        +11.9
Sign-off slack, setup (worst mode)     +69.5        +60.8
Sign-off slack, hold (worst mode)      +9.3         +6.4
Sign-off electrical                    25 of 25     25 of 25
=====================================  ===========  ===========

The top's figure at global route is a flow-only path (``scan_en`` in at
the shift rate), which sign-off times in ``shift`` alone. The worst paths in
sign-off are given in the following table.

=========  ========================================  ===============================================  =========
Level      Start                                     End                                              Slack
=========  ========================================  ===============================================  =========
Partition  ``u_tag_cache.l2_line[17]``               ``u_miss_table.count[3][4]``, setup, SS          +69.5 ps
Partition  ``scan_in[6]``                            ``u_miss_table.older[10][0]``, hold, FF, shift   +9.3 ps
Top        ``fab_rsp_id[1]``                         ``u_walker.u_fabric.rsp_select_q[28]``, setup    +60.8 ps
Top        ``l2_req_data[144]``                      ``u_slice2``, hold, FF                           +6.4 ps
=========  ========================================  ===============================================  =========

1.1 Fix classes
---------------

The four classes of fix were taken in order, each judged at placement or
global route.

**Floorplan and placement.** The partition's spare islands are placed by
the slack of the timing-driven global placement (*Compression-tag
prefetcher: floorplan*, section 4.5), so none stands in the tag channel or
the lookup pipeline. The same commit with release 1.1's grid of islands
was built as a trial: setup at global route +30.1 ps and after routing
+39.3 ps in the flow, and +50.3 ps in sign-off's slack check, whose worst
path was also the miss table's count update. Placing the islands by slack
gained 19.2 ps in sign-off (+50.3 to +69.5 ps), and the fill port's path to
the tag arrays no longer appears among the worst. The top's islands were
moved by the same query in a second trial, which lost 22 ps in the flow's
mode passes (+49.0 to +27.0 ps), so the top keeps them at their named
places.

**Threshold voltage.** Synthesis and repair at 1.052 ns take SLVT cells
where they need them, within the limit of 32%. After detailed placement
the partition's cells are 4.2% SLVT (2.8% in release 1.1) and the top's
1.9%. The final netlists hold 1.0% SLVT in each partition and 6.6% at the
top (the fall from 4.2% in the partition was not traced), 1.9% of the
block's 133,369 cells against 1.0% in release 1.1 (own check
``vt-share``). Leakage at TT is 1.17 mW a partition in both grades' runs.
Hold at FF stayed at +9.3 ps in the partition and +6.4 ps at the top, and
IR drop within the grade's shares (section 2). No SLVT step beyond the
flow's own repair was needed.

**Clock skew.** No useful skew was applied. Both levels closed without it.

**RTL.** No path needed retiming. The lookup, the counter increment and
every cycle at the ports are as in release 1.2.

2 Sign-off of the partition (R47, R48)
=======================================

R47 and R48 are the sign-off command's full runs (version 1.6d) of the
partition at the grade (``ctp_slice_950``) and at 850 MHz (``ctp_slice``),
side by side with six cores each, on the layout of R46, with ``--record``,
since the figures are new. Both give SIGNOFF PASS with 28 checks passed.
The worst slack of each mode and corner is given in the following table,
in ps.

==========  ========  ==========  ==========  ==========  ==========  ==========  ==========
Run         Mode      Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
==========  ========  ==========  ==========  ==========  ==========  ==========  ==========
R47, 950    func      +69.5       +30.6       +210.2      +18.5       +264.4      +11.3
R47, 950    shift     +179.1      +30.6       +240.1      +18.5       +275.2      +9.3
R47, 950    capture   +69.5       +30.6       +210.2      +18.5       +264.4      +11.3
R47, 950    bist      +69.5       +30.6       +210.2      +18.5       +264.4      +11.3
R48, 850    func      +164.7      +30.6       +259.7      +18.5       +314.0      +11.3
R48, 850    shift     +179.1      +30.6       +240.1      +18.5       +275.2      +9.3
R48, 850    capture   +164.7      +30.6       +259.7      +18.5       +314.0      +11.3
R48, 850    bist      +164.7      +30.6       +259.7      +18.5       +314.0      +11.3
==========  ========  ==========  ==========  ==========  ==========  ==========  ==========

At 850 MHz the worst path is the partition's ``miss_valid`` output
(+164.7 ps), against +55.8 ps in release 1.1. The other figures of both
runs are given in the following table.

==================================  ==============  ==============  ==============
Figure                              R47, 950 MHz    R48, 850 MHz    Release 1.1
==================================  ==============  ==============  ==============
Synthesized cells                   24,989          24,989          25,077
Placed cells, spares included       28,096          28,096          28,038
Power at TT, workload (estimate)    46.8 mW         42.0 mW         42.0 mW
IR drop VDD, VSS (estimate)         0.283%, 0.284%  0.255%, 0.255%  0.254%, 0.255%
IR limit                            0.4%            0.6%            0.6%
Clock skew                          12.2 ps         12.2 ps
Lookups per 1,000 cycles            3,628           3,628           3,628
DRC, LVS                            pass, pass      pass, pass      pass, pass
==================================  ==============  ==============  ==============

3 Sign-off of the top and its IR miss (R49, R50)
================================================

R49 and R50 are the full runs of the top at the grade (``ctp_top_950``) and
at 850 MHz (``ctp_top``), side by side with seven cores each, on the layout
of R46, after the partition runs and with ``--record``. Both passed 28
checks and failed IR. The grade's run also failed DRC, which had no pending
row of its own yet, and the 850 MHz run was open on DRC. The worst slack of
each mode and corner is given in the following table, in ps.

==========  ========  ==========  ==========  ==========  ==========  ==========  ==========
Run         Mode      Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
==========  ========  ==========  ==========  ==========  ==========  ==========  ==========
R49, 950    func      +60.8       +30.9       +191.6      +19.1       +258.6      +6.4
R49, 950    shift     +182.8      +13.6       +268.2      +13.5       +319.7      +6.4
R49, 950    capture   +60.8       +30.9       +191.6      +19.1       +258.6      +6.4
R49, 950    bist      +60.8       +30.9       +191.6      +19.1       +258.6      +6.4
R50, 850    func      +122.8      +30.9       +253.6      +19.1       +320.6      +6.4
R50, 850    shift     +182.8      +13.6       +268.2      +13.5       +319.7      +6.4
R50, 850    capture   +122.8      +30.9       +253.6      +19.1       +320.6      +6.4
R50, 850    bist      +122.8      +30.9       +253.6      +19.1       +320.6      +6.4
==========  ========  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path at both grades is ``fab_rsp_id[1]`` into
``u_walker.u_fabric.rsp_select_q[28]`` (+43.7 ps at 850 MHz in release
1.1), and the worst hold path ``l2_req_data[144]`` into ``u_slice2``.

The IR check failed on VSS alone, as the following lines of the two runs
give::

  R50  fail drop/VSS: 2.6087 % (at most 1.8), 18.3 mV at hold5301 (232.119, 135.54)
  R49  fail drop/VSS: 2.9156 % (at most 2), 20.4 mV at hold5301 (232.119, 135.54)

VDD dropped 1.37% and 1.53%. Release 1.1's top dropped 1.59% on VSS at a
partition's line of pins, and 1.42% at most in the north rows. The worst
points now lie in the north rows above ``u_slice0`` and ``u_slice1`` (x 180
to 340 um), where 421 hold buffers on L2 ports stand, up to 218 cells in
40 um of the rows against 51 in release 1.1. The top holds 960 hold buffers
(845 in release 1.1). The north rows' M8 strap is VDD, and the grid's
special wiring in the routed top shows the rows' VSS M6 strap joined to M7
only at x up to 101 um, at 414 um and from 727 um: pdngen leaves the core's
short VSS M7 straps out of the rows, since they reach no VSS M8 there, and
the partitions' M7 straps stop at y = 132.0 um, below the rows' VSS M6
strap at 134.52 to 134.81 um. The rows' VSS current therefore ran up to
150 um along M6 and the rails.

R51 is two trials judged with the command's power and IR checks alone.
The first held the partition's L2 outputs 60 ps in its flow, on the guess
that the top's hold buffers padded them: the top kept its 960 hold
buffers, so it was dropped. The second carries 190 of the partitions' VSS
M7 straps up by 2.8 um to the rows' VSS M6 strap, with a via each, where no
VDD M7 stands within 0.2 um (commit 5aae4df). Routing and timing did not
move (flow setup +49.0 ps, hold +11.9 ps). The figures are given in the
following table.

=====================  ==============  ==============  ==============
Drop at 1x power       Limit           R49, R50        R51, grid
=====================  ==============  ==============  ==============
VSS, 950 MHz grade     2.0%            2.92%           1.77%
VDD, 950 MHz grade     2.0%            1.53%           1.53%
VSS, 850 MHz           1.8%            2.61%           1.59%
VDD, 850 MHz           1.8%            1.37%           1.37%
=====================  ==============  ==============  ==============

@REST@
