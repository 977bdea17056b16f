.. ============================================================================
.. release_2_0.rst  Runs R46 to R54: release 2.0, the 950 MHz grade
.. ============================================================================

=====================================================================
Compression-tag prefetcher: release 2.0, runs R46 to R54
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
top (the fall from 4.2% in the partition is traced in *Compression-tag
prefetcher: release 2.0, runs R55 to R60*, section 4), 1.9% of the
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

4 Release run of make signoff (R52)
===================================

R52 is ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of
commit c6b1d94, with an empty HOME, on the grid of R51. It rebuilt both
levels from the sources to GDS, their views and the hand-off, ran the
command in full on the four configurations, the two grades side by side,
and then the project's own checks. ``--record`` wrote the new layout's
figures to ``runs/signoff.csv``, so its record check compared nothing.
It took 8,901 s (148 minutes) and closed on these lines::

  make signoff took 8901 s
  failed steps: signoff-top-950 signoff-top
  33 passed, 2 failed

Both partitions give SIGNOFF PASS (27 checks passed, lock not applicable in
a clone with no lock beside it) and both tops SIGNOFF OPEN on their DRC
item alone (28 passed), which counts as failed, since only SIGNOFF PASS
passes. IR passed at both grades: the grade's top dropped 1.53% on VDD and
1.77% on VSS. The 850 MHz top's configuration named no partition run, and
the command took the grade's partition run beside it for the partitions'
power (46.85 mW each, 204.0 mW in all), so that run's IR drop of 1.52% and
1.77% rests on the grade's power. The configuration now names the 850 MHz
partition run, with which R51 gave 1.37% and 1.59% at 184.7 mW. The
layout of R52 is the one built by hand for R47 to R51, bit for bit (the
``final.def`` of both levels). Every step's closing line is given below::

  bist-netlist-bad           exit 0     5 s  bist-netlist-bad: PASS, rejected fail bits 0001000000 over APB and the TAP against all pass, 5.0 s
  bist-netlist               exit 0    26 s  bist-netlist: PASS all pass: macros 38 fail bits 0000000000 cycles 2630 errors 0, 5.6 s; fault bit 24: macros 
  check-floorplan-bad        exit 0     0 s  floorplan check rejected the bad case, as it must
  check-floorplan            exit 0     4 s  floorplan check: passed
  check-top-floorplan-bad    exit 0     3 s  check-top-floorplan-bad: rejected wrong_side (pin apb_psel is on the east edge, not the west), wide_channel (c
  check-top-floorplan        exit 0     7 s  top floorplan: die 829.44 x 138.24 um (6.000:1), channels 4.32, 11.66, 4.32 um, 841 pins, signal wires up to M
  check-views-bad            exit 0    28 s  check-views-bad: rejected lef_shifted lef_layer lef_direction lef_no_supply lef_size lib_fast_is_slow lib_typi
  check-views                exit 0    33 s  check-views: LEF, Liberty, SPEF and the SDC of 4 modes at 2 grades of ctp_slice ctp_top agree with their datab
  clock-levels-950-bad       exit 0     0 s  clock-levels-bad: func_SS u_slice2 clk: port registers +55.4 ps from the top's link registers, over 52.6 ps, a
  clock-levels-950           exit 0     6 s  clock levels: 8 sessions at a core period of 1052 ps, clk insertion (ps) top 197 to 424, u_slice0 202 to 364, 
  clock-levels-bad           exit 0     0 s  clock-levels-bad: func_SS u_slice2 clk: port registers +90.6 ps from the top's link registers, over 58.8 ps, a
  clock-levels               exit 0     6 s  clock levels: 8 sessions at a core period of 1176 ps, clk insertion (ps) top 197 to 424, u_slice0 202 to 364, 
  disable-netlist-runs-bad   exit 0    15 s  disable-netlist-runs-bad: PASS, the DR-16 run rejected the lagging enable of slice 1 (6 DR-16 errors, first: D
  disable-netlist-runs       exit 0    23 s  disable-netlist-runs: 4 of 4 runs pass on build/flow/ctp_top/final.v and build/flow/ctp_slice/final.v at 1.052
  drc-black-boxes-950        exit 0     7 s  drc black boxes: passed
  drc-black-boxes-bad        exit 0     3 s  drc-black-boxes-bad: the marker in the strip at (300.000, 12.048) was rejected, as it must be
  drc-black-boxes            exit 0     9 s  drc black boxes: passed
  flat-timing-950-bad        exit 0    12 s  flat-timing-bad: setup WNS -414.3 ps, the tightened fabric budget was rejected, as it must be
  flat-timing-950            exit 0   128 s  flat timing: 8 of 8 sessions pass, worst setup 0.0 ps, worst hold 0.0 ps, 0 unconstrained ends, 2686 exempt (c
  flat-timing-bad            exit 0    11 s  flat-timing-bad: setup WNS -390.3 ps, the tightened fabric budget was rejected, as it must be
  flat-timing                exit 0   127 s  flat timing: 8 of 8 sessions pass, worst setup 0.0 ps, worst hold 0.0 ps, 0 unconstrained ends, 2686 exempt (c
  scan-slice-bad             exit 0     4 s  scan-slice-bad: PASS, rejected chain 3 (link cut, walking one lost, 921 mismatches) and chain 6 (scan_out 1 wi
  scan-slice                 exit 0     2 s  scan-slice: PASS chains 8 lengths 581 to 582 inverting 5 cycles 2464 errors 0, 1.6 s
  scan-top-bad               exit 0     4 s  scan-top-bad: PASS, rejected chains 5 13 21 29 (582 flops against a report of 581), 3.8 s
  scan-top                   exit 0     4 s  scan-top: PASS chains 40 lengths 581 to 620 inverting 26 cycles 2680 errors 0, 4.2 s (final.v)
  signoff-slice-950          exit 0  2584 s  SIGNOFF PASS ctp_slice_950: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  signoff-slice              exit 0  2552 s  SIGNOFF PASS ctp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  signoff-top-950            exit 2  5416 s  SIGNOFF OPEN ctp_top_950 (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, faults
  signoff-top                exit 2  5017 s  SIGNOFF OPEN ctp_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, faults, re
  units-bad                  exit 0     0 s  units-bad: 155 aging rate errors on the planted fault, as there must be
  units                      exit 0     3 s  units: 6 of 6 benches passed
  vt-share-bad               exit 0     0 s  vt-share-bad: SLVT is 71.4% of 7 cells, over 32%, as it must be
  vt-share                   exit 0     0 s  vt share: SLVT 1.9% of 133369 cells (limit 32%), passed
  xcheck-bad                 exit 0     1 s  xcheck-bad: 7 passed, 1 failed, the unknown apb_pready was found, as it must be
  xcheck                     exit 0     1 s  rtl: 8 passed, 0 failed (exit 0)

Flat timing gives no miss in any of the 16 sessions. Across the levels the
worst setup is +146.9 ps at the grade and +220.9 ps at 850 MHz, at SS, and
the worst hold +6.9 ps at FF at both. The worst link gap between a
partition's port registers and the top's is 48.2 ps (``u_slice2``), against
52.6 ps at the grade and 58.8 ps at 850 MHz.

5 CI (R53, R54)
===============

R53 and R54 are ``bash .ci/run`` on clean clones of commit c6b1d94 with an
empty HOME. R53 ran beside the last top runs and the own checks of R52, R54
on an idle machine. Both closed on ``15 passed, 0 failed``, in 1,625 s and
1,251 s. The step times of R54 are given in the following table, in
seconds, beside those of R44 (release 1.2).

======================  =========  =========
Step                    R44        R54
======================  =========  =========
bench-top               1,067      1,251
bench-slice             1,002      1,120
early-slice             690        771
early-slice-950         n/a        760
early-top               508        568
grade-configs           n/a        27
ci-flow                 40         34
equiv-slice             30         32
check-floorplan         15         15
======================  =========  =========

R54 is 0.9 minutes over the aim of 20 minutes. The top's bench step holds
it: its mutant and coverage runs now include the four runs of the
per-slice disables, which the configuration holds as an extra bench.

6 Against release 1.1
=====================

The main figures of release 2.0 at both grades and of release 1.1 are
given in the following table. Power and IR drop are estimates (typical-only
SRAM views).

==================================  ==============  ==============  ==============
Figure                              2.0, 950 MHz    2.0, 850 MHz    Release 1.1
==================================  ==============  ==============  ==============
Partition setup at SS               +69.5 ps        +164.7 ps       +55.8 ps
Partition hold at FF                +9.3 ps         +9.3 ps         +9.5 ps
Top setup at SS                     +60.8 ps        +122.8 ps       +43.7 ps
Top hold at FF                      +6.4 ps         +6.4 ps         +10.5 ps
Partition power                     46.8 mW         42.0 mW         42.0 mW
Top power, partitions included      206.0 mW        184.7 mW (R50)  184.4 mW
Partition IR, VDD and VSS           0.28%, 0.28%    0.25%, 0.25%    0.25%, 0.26%
Top IR, VDD and VSS                 1.53%, 1.77%    1.37%, 1.59%    1.37%, 1.59%
                                                    (R51)
SLVT share of the block             1.9%            1.9%            1.0%
Partition cells, synthesized        24,989          24,989          25,077
Partition cells, placed             28,096          28,096          28,038
Top cells, synthesized              15,590          15,590          16,493
Top cells, placed                   20,985          20,985          21,816
Top hold buffers                    960             960             845
==================================  ==============  ==============  ==============

The placed counts include the spares, 264 in the partition and 242 at the
top in both releases.

7 Not run or not checked
========================

* No release run (``--release``) was made of release 2.0. The top's would
  fail on its DRC item.
* With the bench at 1.052 ns two top mutants survive that the bench
  catches at 1.176 ns: 31 (``u_apb_bridge.u_request_sync.stage1_q``
  inverted, caught by ``reset_core`` at 850 MHz) and 104 (``state_q[e] ==
  STATE_IDLE`` stuck at 1 in the walker's ``mergeable``, caught by
  ``bist``). The top's mutant figures at the grade are 29 of 30 and 17 of
  20, within the limits. The bench is locked for this release, so no run
  was added, and neither survivor was argued equivalent.
* The IR drop of both levels at 1.25 times the workload power is scaled
  from the 1x figures, not run.
* The partition's SLVT share falls from 4.2% after detailed placement to
  1.0% in its final netlist. The cause was not traced.
* The top's spare islands stand at their named places, and the slack map of
  the placed top reads below 150 ps around nine of them.
* The first IR trial and the partition's islands on the grid of release
  1.1 were judged with sign-off's checks alone, not in full runs.

Runs R55 to R60 (*Compression-tag prefetcher: release 2.0, runs R55 to
R60*) later took up the first, second and fourth of these items on the same
layout: the release runs of both levels, the two top mutants at the grade,
and the partition's SLVT share.
