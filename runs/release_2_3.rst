.. ============================================================================
.. release_2_3.rst  Runs R73 to R76: release 2.3, the wanted rule
.. ============================================================================

==================================================================
Compression-tag prefetcher: release 2.3, runs R73 to R76
==================================================================

Release 2.3 is release 2.2 with one change of the walker's RTL, a new
layout of the top and a new bench run. The partition's RTL and layout are
those of release 2.2 (``final.def`` of the partition is the same file).
The changes are given in the following table.

====  ==========================================================  ====================
Item  Change                                                      Commit
====  ==========================================================  ====================
1     Each miss receiver keeps its prefetches in
      ``ctp_prefetch_queue``, four slots that close up over the
      entry that leaves. A wanted message marks the oldest        2141e0d
      unmarked queued prefetch of its line. The oldest marked
      prefetch is offered ahead of the older prefetches, with
      the room of one free entry and ahead of the partition's
      demand misses; every other prefetch keeps to
      ``DEMAND_RESERVE``. The walker unit bench's wanted test
      expects only the named prefetch to be taken
2     The line-fill model keeps a wanted mark on each queued      ec68045
      prefetch, as the RTL does
3     New bench run ``wanted_room``, run by all four              058199c, 1a7b8de
      configurations
4     The ports and registers document (4.4, the                  6bbcc55
      ``DEMAND_RESERVE`` register, 10.2) and the
      specification's walker rules state the new rule
====  ==========================================================  ====================

1 The fault and the mend
========================

In release 2.2 the receiver counted every prefetch queued from a partition
when that partition's wanted message arrived, and the arbiter gave each of
them the room of a demand miss and put them ahead of the partition's demand
misses. A lookup that waited on one prefetch thus let up to three others,
on which no lookup waited, take entries that ``DEMAND_RESERVE`` keeps for
demand misses. In the case of ``wanted_room`` (24 entries held by demand
misses of slices 1 to 3, lines 0 to 3 of a region queued as prefetches on
slice 0, a lookup of line 1, and five demand misses 30 cycles later), the
walker fetched lines 0 to 3 within 20 cycles of the lookup, and the fifth
demand miss found no entry until a fill came back.

The queue now holds a wanted mark on each slot. The mark goes to the
oldest unmarked slot whose line equals the message's, so a second
prefetch of the same line, which follows an invalidate, is marked only by
a second message. The queue offers the oldest marked slot, else slot 0,
and the arbiter's view, the room given and the demand misses hidden all
follow that offer as before. The arbiter never pops twice in a row, so the
queue takes the index that it offered from a register and the late pop
only chooses between two clock-gate enables.

The new run fails on release 2.2's RTL at 1.176 ns and 1.052 ns, on the
simulator and under the sign-off command's Verilator build, with::

  wanted_room: WALKER_FREE 0 after the five demand misses, expected 2 (24 demand lines, line 1 of region R and the five)
  wanted_room: demand miss of slice 2 fetched 237 cycles after it was accepted, limit 64
  wanted_room: line 0 of region R fetched while at most 8 entries were free, 13 cycles after line 1 was looked up
  wanted_room: line 2 of region R fetched while at most 8 entries were free, 17 cycles after line 1 was looked up
  wanted_room: line 3 of region R fetched while at most 8 entries were free, 19 cycles after line 1 was looked up

On the new RTL it passes at both periods and seeds 1 to 4: the five demand
misses reach the fabric 13 to 20 cycles after they are accepted, line 1 is
fetched 13 cycles after its lookup, and the other lines of the region 43 to
72 cycles after the first demand line has come back. The walker unit
bench's changed test fails on release 2.2's RTL ("3 prefetches fetched
after the wanted message, expected only the wanted one") and passes. All
28 top bench runs pass at both periods, and the measured figures stand:
3,634 lookups per 1,000 cycles, BIST drains of 784, 904 and 1,107 cycles at
1.052 ns (1,133 before in the worst case), and every lookup of
``prefetch_reserve``, ``parked_invalidate``, ``parked_load`` and
``parked_entries`` answered in time. The line-fill model passes with the
new rule in 2,646,987 states (264 s).

2 Layout and slack (R73)
========================

R73 is ``make slice top`` of commit 2141e0d in the working build, judged
with the sign-off command's slack and electrical checks on ``ctp_top`` and
``ctp_top_950``. The partition's stages were up to date. The top's flow
took about eight minutes. Its hold trim removed no buffer, since no
endpoint lay under 25 ps of setup, and put one ahead of the APB bridge's
acknowledge synchronizer (+6.7 ps of hold in shift mode at FF before it).
The router left no marker.

=========================================  ================  ================
Figure                                     R68 (2.2)         R73
=========================================  ================  ================
Sign-off setup at SS, top at the grade     +28.7 ps          +58.5 ps
Sign-off setup at SS, top at 850 MHz       +90.7 ps          +120.5 ps
Sign-off hold, worst mode and corner       +10.5 ps          +10.4 ps
Synthesized cells (flow)                   16,126            17,714
Routed standard cells                      21,345            24,150
Hold buffers                               586               1,446
=========================================  ================  ================

The global-route hold repair found 104 endpoints under its margin, the
worst ``l2_rsp_data[31]`` at -8.9 ps, and added 1,038 hold buffers, 675 of
which stand ahead of the 292 response outputs. Sign-off gives those
outputs 77 to 136 ps of hold at FF and at least 212 ps of setup at SS in
the functional mode at the grade, so the repair padded them beyond need. At
the clock tree stage the flow's reference register for the port budgets
(``u_walker.u_entries.g_entry[31].entry_line_q[29]``) had a late arrival of
300 ps at FF, against 296 ps for the early arrival of ``l2_rsp_data[31]`` at
the port. The cause of the gap to sign-off was not traced. Synthesis also
gave one new note, FLOW-064, that two of the prefetch queue's slot clock
gates show x in gate-level runs from power-up where the RTL gives a value,
before the reset reaches them; their slots hold data without a reset.

3 Bench, coverage and mutants (R74)
===================================

R74 is ``signoff run`` of ``ctp_top`` and ``ctp_top_950`` with ``--only
design,bench,coverage,mutants`` on the new RTL, before ``wanted_room`` was
added. Both passed. Coverage was 99.7% of lines and 97.6% of branches at
850 MHz, and 99.5% and 97.4% at the grade, by the design's own runs. The
mutants caught were 30 of 30 and 18 of 20 at both grades. The two
survivors are 90 and 93, argued equivalent before. One mutant of the new
queue was drawn, ``pop && !push`` inverted in its count, and caught. The
bench's runs took 53 s at 850 MHz, beside the grade's run, and 44 s.

4 make signoff (R75)
====================

R75 is ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of the
release commit 6bbcc55 with an empty HOME. It rebuilt both levels from the
sources to GDS, their views and the hand-off, in the layout of R73 (the
same ``final.def`` at both levels), ran version 1.6d of the sign-off
command in full on the four configurations, the two grades side by side,
and then the project's own checks. ``--record`` wrote the new top's
figures to ``runs/signoff.csv``. It took 8,193 s and closed on ``32
passed, 3 failed``, the failed steps being ``signoff-top-950``,
``signoff-top`` and ``clock-levels-950``. The levels closed on::

  SIGNOFF PASS ctp_slice_950: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ctp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN ctp_top_950 (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, faults, record
  SIGNOFF OPEN ctp_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, faults, record

The DRC item is the ``tool:`` row of ``signoff/pending``, tried again on
the new top: M4.W.3 with 3,556 markers and M4.S.2 with 42, all inside the
fake SRAMs' footprints, and ``drc-black-boxes`` on both grades' DRC folders
found none outside. The main figures are given in the following table.

==================================  ===============  ===============  ===============  ===============
Figure                              slice_950        ctp_slice        top_950          ctp_top
==================================  ===============  ===============  ===============  ===============
Setup at SS                         +53.8 ps         +177.8 ps        +58.5 ps         +120.5 ps
Hold, worst mode and corner         +10.5 ps         +10.5 ps         +10.4 ps         +10.4 ps
Power at TT, workload               46.6 mW          41.8 mW          205.6 mW         184.4 mW
IR drop VDD, VSS                    0.28%, 0.28%     0.25%, 0.25%     1.52%, 1.77%     1.37%, 1.59%
Cells (command's count)             24,402           24,402           17,708           17,708
Cell area                           3,943 um2        3,943 um2        3,933 um2        3,933 um2
Lines, branches (own runs)          99.5%, 99.2%     99.7%, 99.4%     99.5%, 97.4%     99.7%, 97.6%
Mutants, all and control            28/30, 19/20     28/30, 19/20     30/30, 18/20     30/30, 18/20
Bench runs as the command counts    47 s             43 s             49 s             43 s
Workload lookups per 1,000 cycles   3,634            3,634            3,634            3,634
==================================  ===============  ===============  ===============  ===============

The partition's survivors are 7, 18 and 93, and the top's 90 and 93, all
argued equivalent before. The partition's coverage at the grade fell from
99.7% and 99.4% to 99.5% and 99.2%. The partition's RTL and the twelve
own runs are unchanged, so the difference comes from the walker's new order
of prefetches; which lines and branches are no longer reached was not read.

The own checks closed as follows::

  flat-timing: exit 0 after 144 s, flat timing: 8 of 8 sessions pass, worst setup 0.0 ps, worst hold 0.0 ps, 0 unconstrained ends, 2686 exempt (clock held or input unread)
  clock-levels: exit 0 after 16 s, clock levels: 8 sessions at a core period of 1176 ps, clk insertion (ps) top 205 to 444, u_slice0 206 to 373, u_slice1 221 to 401, u_slice2 253 to 450, u_slice3 237 to 422, worst link gap 56.8 ps, passed
  flat-timing-950: exit 0 after 137 s, flat timing: 8 of 8 sessions pass, worst setup 0.0 ps, worst hold 0.0 ps, 0 unconstrained ends, 2686 exempt (clock held or input unread)
  clock-levels-950: exit 2 after 14 s
  vt-share: exit 0 after 0 s, vt share: SLVT 2.7% of 133384 cells (limit 32%), passed
  bist-netlist: exit 0 after 22 s, bist-netlist: PASS all pass: macros 38 fail bits 0000000000 cycles 2631 errors 0, 5.1 s; fault bit 24: macros 38 fail bits 0001000000 cycles 2631 errors 0, 5.4 s; bench run with traffic: reopened at +2803 cycles, 17414 cycles simulated, 12.1 s
  scan-top: exit 0 after 5 s, scan-top: PASS chains 40 lengths 572 to 631 inverting 5 cycles 2724 errors 0, 4.3 s (final.v)
  disable-netlist-runs: exit 0 after 33 s, disable-netlist-runs: 4 of 4 runs pass on build/flow/ctp_top/final.v and build/flow/ctp_slice/final.v at 1.052 ns

``clock-levels-950`` failed on::

  FAIL: func_SS u_slice2 clk: port registers +56.8 ps from the top's link registers, over 52.6 ps
  FAIL: capture_SS u_slice2 clk: port registers +56.8 ps from the top's link registers, over 52.6 ps
  FAIL: bist_SS u_slice2 clk: port registers +56.8 ps from the top's link registers, over 52.6 ps

In R68 the worst gap was 31.2 ps. The top's clock flow delays each
partition's clock pin until the partition's registers arrive with the mean
of all the top's registers in its quarter, at the slow corner on placement
parasitics. Quarter 2 holds the walker, 1,110 clock pins, whose registers
arrived at 495.9 ps in that estimate against 452.4 ps for ``u_slice2``, so
two delay buffers went ahead of ``u_slice2`` (``8_clock.log``); the top's
186 registers on its links arrive far earlier than the walker's. The gap
meets the 850 MHz limit of 58.8 ps. It was found only here: the trial R73
ran the command's slack and electrical checks and no own check. The own
check is left failing and stands in ``signoff/pending`` as
``clock_levels_950``; no ECO or new balance was run.

The worst figures of flat timing's sessions, read in their reports, are
+50.6 ps of setup (``func`` and ``capture`` at SS) and +4.9 ps of hold
(FF, ``fab_rsp_data[41]`` into the fabric port) at the grade, and +142.8 ps
and +4.9 ps at 850 MHz; across the levels (the boundary reports) they are
+147.0 ps of setup at the grade, +148.4 ps at 850 MHz, and +16.6 ps of hold
(``shift`` at FF). Every other own check and every failing case passed.

5 CI (R76)
==========

R76 is CI (``bash .ci/run``) from a clean clone of commit 6eac964, which
adds documents and the cell-class report script to the release commit,
with an empty HOME, after R75 had ended. It runs the sign-off command's
lock, design, bench, mutants and coverage checks on both levels at 850 MHz
beside the other CI steps, ``wanted_room`` among the extra bench runs, and
closed on ``15 passed, 0 failed`` in 1,051 s, within the aim of 20
minutes.

6 What is open
==============

* The top is not signed off: its DRC item stays open at both grades as a
  ``tool:`` row, with ``drc-black-boxes`` in its place.
* Clock skew across the levels misses at the grade by 4.2 ps at
  ``u_slice2`` (``clock_levels_950``).
* The first routed repair padded the 292 response outputs with 675 hold
  buffers beyond sign-off's need, for a reason not traced.
* The open items of release 2.2 that this release leaves as they were
  stand in the README, section 2.
