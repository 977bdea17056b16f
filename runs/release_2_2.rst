.. ============================================================================
.. release_2_2.rst  Runs R67 to R72: release 2.2, hold trim and three sweeps
.. ============================================================================

==================================================================
Compression-tag prefetcher: release 2.2, runs R67 to R72
==================================================================

Release 2.2 is release 2.1 with a last routed ECO of the top, the hold
trim, and with three bench runs that sweep the index of the entry that
they test. The RTL and every other stage of the layout are those of release 2.1.
The changes are given in the following table.

====  ==========================================================  ====================
Item  Change                                                      Commit
====  ==========================================================  ====================
1     Stage ``11_eco_trim`` of the top (``flow/hold_trim.tcl``):  18afd90
      from the routed top timed in each of the four modes at
      each corner, one session each, hold buffers ahead of an
      endpoint whose setup lies under 25 ps are removed while
      hold keeps 30 ps in every session, and one buffer is put
      ahead of an endpoint whose hold lies under 10 ps where
      setup keeps 100 ps
2     ``merge_states`` repeats its miss sweep with the walker's   46b4173
      entries below index k held, k = 8, 16, 24, 28, 31
3     The partitions' configurations run ``wanted_once``          0ba95ea
4     ``wanted_once`` repeats its trial with 0 to 12 demand       32a3cf3
      misses held open below the wanted entry
5     New run ``parked_entries``, run by all four                 2034224
      configurations: ``parked_invalidate``'s first lookup
      with 1 to 10 demand misses held open below its entry
====  ==========================================================  ====================

1 The hold trim and its trial (R67)
===================================

In release 2.1 (run R65) the top passed at the grade with +3.3 ps of setup
on ``fab_rsp_id[1]`` to ``u_walker.u_fabric.rsp_select_q[15]``, through
eight hold buffers, while that flop kept +80.6 ps of hold at FF in every
mode, and the project's flat timing missed on the same path by 1.1 ps. Its
worst hold was +0.5 ps in shift mode, the APB bridge's acknowledge into
the first stage of its synchronizer. The first routed repair, with both
corners in one session, had padded the input for a port budget counted
from one register for both corners; the later mode passes repair setup
only to zero slack.

The trim acted on the R65 layout as follows (``trim/trim.rpt``)::

  setup u_walker.u_fabric.rsp_select_q[15]$_DFF_P_/D                 worst     7.6 ps, needs  17.4 ps, hold buffers ahead: hold4746 hold4745 hold4369 hold4368
    remove hold4746: setup gain 25.0 ps; hold after (ps): func_slow 135.2, capture_slow 135.2, bist_slow 135.2, shift_slow 135.2, func_fast 50.9, capture_fast 50.9, bist_fast 50.9, shift_fast 50.9
  hold  u_apb_bridge.u_acknowledge_sync.stage1_q$_DFF_P_/D           worst     4.6 ps, setup 812.81 ps: one BUFx2_ASAP7_75t_R ahead
  removed 1 hold buffers, added 1, rerouted 3 nets

The router left no marker, and beside the two buffers only filler cells
changed: no other cell moved. The stage took about a minute at 8 threads.

R67 is the trial of commit 18afd90, built by ``make top`` from the routed
top of R65 and judged with the sign-off command's slack and electrical
checks alone on ``ctp_top_950`` (366 s), with the project's flat timing at
the grade run by hand on its parasitics and on R64's partition run:

=========================================  ================  ================
Figure                                     R65               R67
=========================================  ================  ================
Sign-off setup at SS, top at the grade     +3.3 ps           +28.7 ps
Sign-off hold, worst mode and corner       +0.5 ps           +10.5 ps
Flat timing at the grade                   5 of 8 sessions,  8 of 8 sessions,
                                           -1.1 ps           setup +24.3 ps,
                                                             hold +10.3 ps
Clock levels at the grade, worst link gap  31.2 ps           31.2 ps
=========================================  ================  ================

R67 also ran the partition's bench alone at the grade with ``wanted_once``
added as an extra bench run, from a copy of its configuration: 15 of 15
items passed, and the runs took 47 s.

2 make signoff (R68)
====================

R68 is ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of
commit 0ba95ea with an empty HOME. A first start at commit f792ca6 was
stopped by hand after 12 minutes, still in the layout build, to add the
partition's extra bench run. R68 rebuilt both levels from the sources to
GDS, their views and the hand-off, in a layout the same as R67's
(``final.def`` of both levels), ran version 1.6d of the sign-off command in
full on the four configurations, the two grades side by side, and then the
project's own checks. ``--record`` wrote the new layout's figures to
``runs/signoff.csv``. It took 7,193 s and closed on ``33 passed, 2
failed``, the failed steps being ``signoff-top-950`` and ``signoff-top``.
The levels closed on::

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
Setup at SS                         +53.8 ps         +177.8 ps        +28.7 ps         +90.7 ps
Hold, worst mode and corner         +10.5 ps         +10.5 ps         +10.5 ps         +10.5 ps
Power at TT, workload               46.6 mW          41.8 mW          205.4 mW         184.2 mW
IR drop VDD, VSS                    0.28%, 0.28%     0.25%, 0.25%     1.52%, 1.77%     1.36%, 1.58%
Cells (command's count)             24,402           24,402           16,120           16,120
Lines, branches                     99.7%, 99.4%     99.7%, 99.4%     99.7%, 97.5%     99.7%, 97.5%
Mutants, all and control            27/30, 19/20     27/30, 19/20     30/30, 18/20     30/30, 18/20
Workload lookups per 1,000 cycles   3,634            3,634            3,634            3,634
==================================  ===============  ===============  ===============  ===============

The top's survivors are 90 and 93, argued equivalent before: top mutant
105, which survived R65, is caught by the new sweep of ``merge_states``.
The partition's survivors are 7, 18 and 93, argued equivalent before, and
28, which the command gives as "the value after 'if (send_wanted) begin'
stuck at 0, in the logic of u_miss_table.wanted". It was read then as a
wanted mark kept after the wanted message. The command drew it in miss
entry 3 alone (the unrolled loop's entry 3 in ``mutated.v``), and
``wanted_once`` met entry 0 alone, since a demand miss takes the lowest
free entry, and it passed under the mutant in the command's own build.
That gave item 4.

The own checks closed as follows, flat timing at the grade included::

  flat-timing: exit 0 after 122 s, flat timing: 8 of 8 sessions pass, worst setup 0.0 ps, worst hold 0.0 ps, 0 unconstrained ends, 2686 exempt (clock held or input unread)
  clock-levels: exit 0 after 16 s, clock levels: 8 sessions at a core period of 1176 ps, clk insertion (ps) top 203 to 434, u_slice0 206 to 373, u_slice1 211 to 379, u_slice2 243 to 428, u_slice3 228 to 401, worst link gap 31.2 ps, passed
  flat-timing-950: exit 0 after 134 s, flat timing: 8 of 8 sessions pass, worst setup 0.0 ps, worst hold 0.0 ps, 0 unconstrained ends, 2686 exempt (clock held or input unread)
  clock-levels-950: exit 0 after 13 s, clock levels: 8 sessions at a core period of 1052 ps, clk insertion (ps) top 203 to 434, u_slice0 206 to 373, u_slice1 211 to 379, u_slice2 243 to 428, u_slice3 228 to 401, worst link gap 31.2 ps, passed
  bist-netlist: exit 0 after 21 s, bist-netlist: PASS all pass: macros 38 fail bits 0000000000 cycles 2631 errors 0, 5.0 s; fault bit 24: macros 38 fail bits 0001000000 cycles 2631 errors 0, 4.7 s; bench run with traffic: reopened at +2778 cycles, 17549 cycles simulated, 11.2 s
  scan-top: exit 0 after 3 s, scan-top: PASS chains 40 lengths 572 to 631 inverting 1 cycles 2724 errors 0, 3.1 s (final.v)
  vt-share: exit 0 after 1 s, vt share: SLVT 2.3% of 130579 cells (limit 32%), passed
  disable-netlist-runs: exit 0 after 30 s, disable-netlist-runs: 4 of 4 runs pass on build/flow/ctp_top/final.v and build/flow/ctp_slice/final.v at 1.052 ns

The worst figures of flat timing's sessions, read in their reports, are
+24.3 ps of setup (``bist`` at SS) and +10.3 ps of hold (FF) at the grade,
and +86.3 ps and +10.3 ps at 850 MHz; across the levels they are +164.9
ps of setup and +25.3 ps of hold at both grades. Every other own check and
every failing case passed, as in R65.

3 make signoff of commit 32a3cf3, stopped (R69)
===============================================

R69 is ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of
commit 32a3cf3 (item 4) with an empty HOME. It rebuilt the same layout and
ran the partition's configurations in full: SIGNOFF PASS at both grades,
27 passed each, with the figures of R68, the bench's runs taking 43 and 44
s, and mutants 27 of 30 and 19 of 20. Mutant 28 survived ``wanted_once``'s
sweep: the run passes under it in the command's build at every k. Read in
``mutated.v``, the mutant ANDs the next value of miss entry 3's wanted
mark with the inverse of its select bit, so the mark is held at 0 at every
edge and that entry never asks the walker to take its parked prefetch;
the earlier reading was another change. The run was stopped by hand at
about 59 minutes, in the tops' runs, to write item 5, since its tops would
have judged a bench that was about to change.

With that change made by hand (entry 3's mark held at 0),
``parked_entries`` fails at 3 held misses, line 1 not answered within
10,000 cycles, and ``parked_invalidate`` passes. On the RTL,
``parked_entries`` passes at 1.052 ns and 1.176 ns in about 36,000
cycles. With 11 held misses the lookup was not answered while the bench's
fabric held those misses beyond the 512 cycles that a fabric may take,
which the partition's entry count explains, so the run stops at 10.

4 CI (R70, R72) and the grade's bench (R71)
===========================================

The release commit 2034224 adds item 5 to the commit of R69 and changes no
layout. Its bench was judged by the sign-off command alone, from clean
clones with an empty HOME, the two runs side by side on one machine:

* R70 is CI (``bash .ci/run``), which runs the command's lock, design,
  bench, mutants and coverage checks on both levels at 850 MHz beside the
  other CI steps. It closed on ``15 passed, 0 failed`` in 1,363 s, over
  the aim of 20 minutes, with R71 beside it.
* R71 is ``signoff run`` of ``ctp_slice_950`` and ``ctp_top_950`` with
  ``--only design,bench,coverage,mutants`` (SIGNOFF PARTIAL by design).
* R72 is CI again, from a clean clone of commit 0ecbac8, which adds only
  documents and records to 2034224, on an idle machine: ``15 passed, 0
  failed`` in 1,098 s, within the aim.

The mutant figures are given in the following table, with those of R68
for comparison.

==============  ==================  ==================  ==================
Configuration   R68                 R70 (CI)            R71
==============  ==================  ==================  ==================
ctp_slice       27/30, 19/20        28/30, 19/20        n/a
ctp_slice_950   27/30, 19/20        n/a                 28/30, 19/20
ctp_top         30/30, 18/20        30/30, 18/20        n/a
ctp_top_950     30/30, 18/20        n/a                 30/30, 18/20
==============  ==================  ==================  ==================

Partition mutant 28 is caught by ``parked_entries``; the partition's
survivors are 7, 18 and 93, and the top's 90 and 93, all argued
equivalent before. Coverage is unchanged: 99.7% of lines and 99.4% of
branches in the partition, 99.7% and 97.5% in the top. The bench's runs
took 42 s (partition, R70) and 46 s (the grade's top, R71) as the command
counts them.

5 What is open
==============

* The top is not signed off: its DRC item stays open at both grades as a
  ``tool:`` row, with ``drc-black-boxes`` in its place.
* The first routed repair still pads input ports beyond the fast corner's
  need; the trim takes padding back only where setup lies under 25 ps.
* The open items of release 2.1 that this release leaves as they were
  stand in the README, section 2.
