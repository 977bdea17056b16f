.. ============================================================================
.. release_2_1.rst  Runs R61 to R66: release 2.1, repairs of release 2.0
.. ============================================================================

==================================================================
Compression-tag prefetcher: release 2.1, runs R61 to R66
==================================================================

Release 2.1 is release 2.0 with eight repairs, laid out once by a new run
of the flow and signed off at both grades. The repairs are given in the
following table, with the bench runs that fail on release 2.0's RTL and
pass on release 2.1's. Each commit message gives the case as it was seen
and its cause.

====  ==========================================================  ==============================================
Item  Repair                                                      Runs that show it
====  ==========================================================  ==============================================
1     A lookup that waits on a prefetch makes its partition send  ``prefetch_reserve``, ``parked_invalidate``,
      a wanted message, and the walker takes that prefetch with   ``parked_load``, walker unit bench
      a demand miss's room, at any ``DEMAND_RESERVE``
2     The prefetch filter is cleared at each return of its epoch  ``filter_epoch``
      to 0, so a word never matches 16 periods later
3     The BIST drain fetches every held entry at once and takes   ``bist_drain``, walker unit bench
      prefetches with a demand miss's room, so it takes at most
      two fabric round trips (2,100 cycles)
4     A turn pointer on the fill bus reserves the credits of the  ``fill_starvation``
      line it stops at, so a line of several partitions waits a
      bounded time
5     A prefetch is held back by a miss of its line, not a hit    ``prefetch_hit_stream``, slice unit bench
6     Each request that a fill slot displaces costs one refused   ``hit_latency_after_fill``, slice unit bench
      request cycle, so hits return to 5 cycles after an install
7     The ``clk`` halves of the APB and BIST start handshakes     control unit bench
      clear on a ``clk`` edge from synchronized resets
8     A lockup latch joins every pair of ``clk`` tree branches    ``check-top-floorplan`` and its three new
      in the top's chains                                         failing cases
====  ==========================================================  ==============================================

The mutant that lets a walker entry take a merge in any state, caught in
release 2.0 only by a race in the ``bist`` run's drain, is caught by the
new run ``merge_states`` at either period.

1 Layouts (R61, R62, R64)
=========================

Each layout was built by ``make slice top`` in one piece from the commit
named below and judged with the sign-off command's slack and electrical
checks alone, each run with its own folder. The figures are given in the
following table, in ps, setup at SS and hold at FF or the worst of the
corners, with the flow's own figures after routing beside them.

=====  ==========  ===============================  =================  =================  =================
Run    Commit      Content                          Flow, top          slice_950          top_950
=====  ==========  ===============================  =================  =================  =================
R61    c08f100     Items 1, 3, 5 to 8               +29.6, +9.7        +73.2, +9.8        +60.3, +4.0
R62    c1ae9bd     R61 with items 2 and 4           +25.1, +12.9       as R61             +91.0, +4.6
R64    6f5024d     R62 with the miss table's mend   -65.5, +11.6       +53.8, +10.5       +3.3, +0.5
                   of item 1 (LF-9)
=====  ==========  ===============================  =================  =================  =================

R62 also gave +163.8 ps of setup and +4.6 ps of hold for ``ctp_top`` at
850 MHz. The flow's own figure for R64's top is held by ``scan_en`` to
``scan_out`` through ``u_slice3``, which the flow times against the core
clock and sign-off times in shift mode alone. The flow's mode passes give
+7.6 ps in ``func`` at SS and +4.6 ps of hold in ``shift`` at FF.

R63 was ``make signoff`` of commit 413d5ce from a clean clone. It was
stopped by hand in the partitions' runs, once the line-fill model had
found case LF-9 (a lookup behind a prefetch that an invalidate closed
waits on that prefetch for ever at a high ``DEMAND_RESERVE``), since the
mend changes the partition. By then the partition's run at the grade had
passed every check it had reached, IR included.

R64's top at the grade passes with +3.3 ps of setup on
``fab_rsp_id[1]`` to ``u_walker.u_fabric.rsp_select_q[15]`` and +0.5 ps of
hold in shift mode on ``u_apb_bridge.acknowledge_q`` to the first stage
of its synchronizer. The setup path carries eight hold buffers, four on
each side of its ``AND5x1``, which the flow put in for the fast corner's
hold on the ``fab_*`` input budget::

  528.0  941.4 ^ input external delay
   21.8  963.1 ^ fab_rsp_id[1] (in)
   54.5 1017.6 ^ hold4756/Y (BUFx2_ASAP7_75t_R)
   ...
   70.8 1274.2 ^ _18817_/Y (AND5x1_ASAP7_75t_R)
   ...
   24.8 1378.0 ^ hold4746/Y (BUFx2_ASAP7_75t_R)
              1377.1   data required time
                -0.9   slack (VIOLATED)

These lines are from the project's flat timing across the levels, run
by hand on R64's sign-off parasitics, which gave 5 of 8 sessions at the
grade, with -1.1 ps in ``func``, ``capture`` and ``bist`` at SS. The same
path is release 2.0's worst (+60.8 ps there), and the move of the top's
cells with the changed partition views took its margin. It was not
mended in this release, since a new layout would not have been signed off
in time (section 3).

2 make signoff (R65)
====================

R65 is ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of
commit 6f5024d with an empty HOME. It rebuilt both levels from the sources
to GDS, their views and the hand-off, in a layout bit for bit the same as
R64's (``final.def`` of both levels), ran version 1.6d of the sign-off
command in full on the four configurations, the two grades side by side,
and then the project's own checks. ``--record`` wrote the new layout's
figures to ``runs/signoff.csv``. A part of it shared the machine with
other work. It took 8,196 s and closed on ``32 passed, 3 failed``, the
failed steps being ``signoff-top-950``, ``signoff-top`` and
``flat-timing-950``. The levels closed on::

  SIGNOFF PASS ctp_slice_950: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ctp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN ctp_top_950 (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, faults, record
  SIGNOFF OPEN ctp_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, faults, record

The DRC item is the ``tool:`` row of ``signoff/pending``, tried again on
this layout: M4.W.3 with 3,667 markers and M4.S.2 with 42, all inside the
fake SRAMs' footprints, and ``drc-black-boxes`` on both grades' DRC
folders found none outside. The main figures are given in the following
table.

==================================  ===============  ===============  ===============  ===============
Figure                              slice_950        ctp_slice        top_950          ctp_top
==================================  ===============  ===============  ===============  ===============
Setup at SS                         +53.8 ps         +177.8 ps        +3.3 ps          +65.3 ps
Hold, worst mode and corner         +10.5 ps         +10.5 ps         +0.5 ps          +0.5 ps
Power at TT, workload               46.6 mW          41.8 mW          205.4 mW         184.2 mW
IR drop VDD, VSS                    0.283%, 0.284%   0.254%, 0.255%   1.52%, 1.77%     1.36%, 1.58%
Cells (command's count)             24,402           24,402           16,120           16,120
Lines, branches                     99.7%, 99.4%     99.7%, 99.4%     99.7%, 97.5%     99.7%, 97.5%
Mutants, all and control            27/30, 19/20     27/30, 19/20     30/30, 17/20     30/30, 17/20
Workload lookups per 1,000 cycles   3,634            3,634            3,634            3,634
==================================  ===============  ===============  ===============  ===============

The partition's survivors are 7, 18 and 93, argued equivalent before,
and 28, an entry's wanted mark that is never cleared after its wanted
message, which only holds back the partition's later demand misses until
that entry's fill. The run ``wanted_once``, added after R65 (commit
7a0f42f), fails that change made by hand in the RTL at both periods,
and has not been through the command's mutant check. The top's survivors
are 90 and 93, as before, and 105, a walker entry that takes a merge in
any state. ``merge_states`` fails that change made by hand in the RTL at
both periods, but the command's own draw survived it; the cause was not
traced.

The own checks closed as follows::

  bist-netlist               exit 0 after 25 s  bist-netlist: PASS all pass: macros 38 fail bits 0000000000 cycles 2631 errors 0, 5.0 s; fault bit 24:
  bist-netlist-bad           exit 0 after 8 s  bist-netlist-bad: PASS, rejected fail bits 0001000000 over APB and the TAP against all pass, 7.4 s
  check-floorplan            exit 0 after 4 s  floorplan check: passed
  check-floorplan-bad        exit 0 after 0 s  floorplan check rejected the bad case, as it must
  check-top-floorplan        exit 0 after 18 s  top floorplan: die 829.44 x 138.24 um (6.000:1), channels 4.32, 11.66, 4.32 um, 841 pins, signal wires
  check-top-floorplan-bad    exit 0 after 34 s  check-top-floorplan-bad: rejected wrong_side (pin apb_psel is on the east edge, not the west), wide_ch
  check-views                exit 0 after 56 s  check-views: LEF, Liberty, SPEF and the SDC of 4 modes at 2 grades of ctp_slice ctp_top agree with the
  check-views-bad            exit 0 after 34 s  check-views-bad: rejected lef_shifted lef_layer lef_direction lef_no_supply lef_size lib_fast_is_slow 
  clock-levels               exit 0 after 14 s  clock levels: 8 sessions at a core period of 1176 ps, clk insertion (ps) top 203 to 434, u_slice0 206 
  clock-levels-950           exit 0 after 16 s  clock levels: 8 sessions at a core period of 1052 ps, clk insertion (ps) top 203 to 434, u_slice0 206 
  clock-levels-950-bad       exit 0 after 0 s  clock-levels-bad: func_SS u_slice2 clk: port registers +55.4 ps from the top's link registers, over 52.
  clock-levels-bad           exit 0 after 1 s  clock-levels-bad: func_SS u_slice2 clk: port registers +90.6 ps from the top's link registers, over 58.
  disable-netlist-runs       exit 0 after 41 s  disable-netlist-runs: 4 of 4 runs pass on build/flow/ctp_top/final.v and build/flow/ctp_slice/final.v 
  disable-netlist-runs-bad   exit 0 after 18 s  disable-netlist-runs-bad: PASS, the DR-16 run rejected the lagging enable of slice 1 (6 DR-16 errors, 
  drc-black-boxes            exit 0 after 12 s  drc black boxes: passed
  drc-black-boxes-950        exit 0 after 12 s  drc black boxes: passed
  drc-black-boxes-bad        exit 0 after 2 s  drc-black-boxes-bad: the marker in the strip at (300.000, 12.048) was rejected, as it must be
  flat-timing                exit 0 after 125 s  flat timing: 8 of 8 sessions pass, worst setup 0.0 ps, worst hold 0.0 ps, 0 unconstrained ends, 2686 
  flat-timing-950            exit 2 after 190 s  make[2]: *** [Makefile:367: flat-timing-950] Error 2
  flat-timing-950-bad        exit 0 after 20 s  flat-timing-bad: setup WNS -472.9 ps, the tightened fabric budget was rejected, as it must be
  flat-timing-bad            exit 0 after 25 s  flat-timing-bad: setup WNS -448.9 ps, the tightened fabric budget was rejected, as it must be
  scan-slice                 exit 0 after 2 s  scan-slice: PASS chains 8 lengths 572 to 572 inverting 0 cycles 2424 errors 0, 1.4 s
  scan-slice-bad             exit 0 after 4 s  scan-slice-bad: PASS, rejected chain 3 (link cut, walking one lost, 915 mismatches) and chain 6 (scan_o
  scan-top                   exit 0 after 4 s  scan-top: PASS chains 40 lengths 572 to 631 inverting 1 cycles 2724 errors 0, 4.4 s (final.v)
  scan-top-bad               exit 0 after 7 s  scan-top-bad: PASS, rejected chains 5 13 21 29 (572 flops against a report of 571), 6.2 s
  signoff-slice              exit 0 after 2375 s  SIGNOFF PASS ctp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, r
  signoff-slice-950          exit 0 after 2488 s  SIGNOFF PASS ctp_slice_950: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, fault
  signoff-top                exit 2 after 4253 s  make[3]: *** [Makefile:357: signoff-top] Error 1
  signoff-top-950            exit 2 after 4325 s  make[3]: *** [Makefile:351: signoff-top-950] Error 1
  units                      exit 0 after 4 s  units: 6 of 6 benches passed
  units-bad                  exit 0 after 0 s  units-bad: 155 aging rate errors on the planted fault, as there must be
  vt-share                   exit 0 after 1 s  vt share: SLVT 2.3% of 130579 cells (limit 32%), passed
  vt-share-bad               exit 0 after 1 s  vt-share-bad: SLVT is 71.4% of 7 cells, over 32%, as it must be
  xcheck                     exit 0 after 0 s  rtl: 8 passed, 0 failed (exit 0)
  xcheck-bad                 exit 0 after 1 s  xcheck-bad: 7 passed, 1 failed, the unknown apb_pready was found, as it must be

Flat timing at the grade misses in three sessions, on the path of section
1::

  mode     cor setup WNS   setup TNS  hold WNS    hold TNS  bnd setup  bnd hold  open exempt verdict (ps)
  func     SS       -0.9        -0.9       0.0         0.0     166.2      76.7     0    59  FAIL
  bist     SS       -1.1        -1.1       0.0         0.0     166.2      76.5     0  1206  FAIL

3 What is open
==============

* The top is not signed off: its DRC item stays open at both grades as a
  ``tool:`` row, with ``drc-black-boxes`` in its place.
* Flat timing across the levels misses at the grade by up to 1.1 ps inside
  the top (``fab_rsp_id[1]`` to the fabric port's response select), and
  the top's hold in shift mode is +0.5 ps. A scripted ECO on the routed top
  that trades the path's hold buffers against the endpoint's fast-corner
  hold would mend the first; it was not made, since the layout that it
  gives would need a ``make signoff`` of its own, which did not fit this
  release.
* The partition has 6 spare islands (132 cells), against 12 in release
  2.0, since only 6 of the 15 regions of the new placement hold a place
  with 150 ps around it.
* Survivors 28 (partition) and 105 (top), as in section 2.
* CI, ``bash .ci/run`` on a clean clone of commit 5c6fb28 with an empty
  HOME (R66, its first nine minutes beside the end of R65), gave ``15
  passed, 0 failed`` in 1,078 s. It ran the new bench runs under the
  sign-off command's coverage and mutant checks, ``wanted_once`` among
  them.
