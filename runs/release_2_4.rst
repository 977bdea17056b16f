.. ============================================================================
.. release_2_4.rst  Runs R77 to R86: release 2.4, wanted marks and link clocks
.. ============================================================================

==================================================================
Compression-tag prefetcher: release 2.4, runs R77 to R86
==================================================================

Release 2.4 is release 2.3 with two changes of the RTL, one of the top's
clock flow, one of the top's layout constraints and three new bench runs,
and a new layout of both levels. The changes are given in the following
table.

====  ==========================================================  ====================
Item  Change                                                      Commit
====  ==========================================================  ====================
1     A wanted message marks every prefetch of its line queued    fbd37bb
      from the partition, not only the oldest unmarked one
2     New bench runs ``wanted_again`` and                         1ab02b8
      ``wanted_again_demand``, run by all four configurations
3     The top's tree balances each partition against the top's    eec17e5
      registers on its links, and a quarter that arrives early
      against the partitions; ``clock_levels_950`` leaves
      ``signoff/pending``                                         061ca5f
4     The layout's constraint file repairs hold at the fabric     eec17e5, 5b76be7
      inputs 15 ps beyond their budget
5     A partition holds a prefetch while a wanted message of its  9625f66
      line is unsent
6     New bench run ``wanted_before_prefetch``, run by all four   e771b29
      configurations
7     The ports and registers document (4.4, 10.2), the           f30c24a, eec17e5,
      specification (prefetch issue, Order, Room, Wanted), the    e771b29
      floorplan, the constraints and the verification document
      state the new rules
8     The line-fill model marks every queued prefetch of a        5f96435, 9b6a513,
      wanted line, holds a prefetch behind an unsent wanted       11f206e, 172f8d0,
      message and checks that each mark has a lookup waiting      f4ce864
      on it
====  ==========================================================  ====================

1 The faults and the mends
==========================

1.1 A lookup that waits on two prefetches of its line
-----------------------------------------------------

The fills of a line serve the partition's entries of that line oldest
first, so a lookup waits for every fill of its line up to its own entry's.
In release 2.3 a wanted message marked only the oldest unmarked queued
prefetch of its line. After an invalidate closes the entry of a first
prefetch of line X and an aging pass lets X be sent again, a lookup of X
that joins the second prefetch's entry, or that opens a demand entry
behind both closed entries, waits on both prefetches. Only the first was
marked, and at ``DEMAND_RESERVE`` 32 to 63 the second was never taken, so
the lookup was never answered. The receiver's prefetch queue now marks
every queued slot of the message's line.

The two new runs give this case at ``DEMAND_RESERVE`` 32 with the fabric
answering in 4 to 30 cycles. On release 2.3's RTL (db83e2c) both fail at
1.176 ns and 1.052 ns::

  ERROR 4144.8 ns cycle 3524: slice 0 lookup ID 47 not answered within 600 cycles
  ERROR 4262.4 ns cycle 3624: wanted_again: line 0 fetched 1 times, expected 2 (both prefetches)
  ERROR 4270.6 ns cycle 3631: wanted_again_demand: line 0 fetched 2 times, expected 3 (both prefetches and the demand miss)

On the new RTL both pass at both periods and seeds 1 to 4: the lookup of
line 0 is answered in 81 cycles (121 with the demand entry), line 0 is
fetched twice (three times), and lines 6 and 7, on which no lookup waits,
are never fetched.

1.2 A prefetch sent ahead of a waiting wanted message
-----------------------------------------------------

Marking every queued prefetch of the line reaches one prefetch too many
when the partition sends a prefetch of the line after the lookup and
before the lookup's wanted message. That happens when the message waits
for a demand credit, which prefetches do not need: a lookup joins prefetch
entry P1 of X, an invalidate closes P1's entry, an aging pass issues X
again, and the new prefetch leaves by its own credits. The message then
marks it, and it takes a demand miss's room and goes ahead of the
partition's demand misses although no lookup waits on it. The line-fill
model reached this order after the first mend, and a new invariant of the
model, that every marked prefetch has a lookup waiting on it, fails there
after 14,176 states (case LF-13 of *Compression-tag prefetcher: protocol
models*). The partition's miss table now holds a prefetch while an entry
of its line in use has an unsent wanted message. With that rule the model
passes in 2,663,886 states.

``wanted_before_prefetch`` gives the order in the bench. Slices 1 to 3 hold
all 32 walker entries with demand misses that the fabric holds, and four
demand misses of slice 0 take its demand credits. On 5b76be7, which marks
every queued prefetch but has no hold, it fails at both periods::

  wanted_before_prefetch: EVT_PREFETCHES up by 10 after the aging pass
  wanted_before_prefetch: line 1 fetched 2 times, expected once, for the prefetch that its lookup joined

On release 2.3's RTL, which marks only the oldest prefetch, and on the new
RTL it passes; on the new RTL at both periods and seeds 1 to 4, with the
second prefetch held (``EVT_PREFETCHES`` up by 8) and the lookup answered
1,738 cycles after acceptance, once the fabric has let go.

All 31 top bench runs pass at 1.176 ns and 1.052 ns on the new RTL, the
slice and walker unit benches pass, and the workload gives 3,634 lookups
per 1,000 cycles as before.

1.3 Clock skew across the levels at the grade
---------------------------------------------

Release 2.3's top tree balanced each partition against the mean arrival of
all the top's registers in its quarter. Quarter 2 holds the walker, whose
registers arrive late, so two delay buffers went ahead of ``u_slice2``,
whose port registers then arrived 56.8 ps after its link registers at SS
(R75), over the grade's 52.6 ps. The flow now finds each partition's top
link registers once, by the same path search as the flat check (186 for
each partition), and delays the partition's tap while its insertion lies
12 ps or more before their mean. A quarter whose registers arrive 12 ps or
more before the partitions' mean insertion is delayed at its own tap.

2 Layout trials (R77, R78, R80, R82)
====================================

Each trial is ``make top`` (R82: ``make slice top``) in the working build,
judged with the sign-off command's timing checks on the tops (R82: on all
four configurations) and with ``make clock-levels`` and ``make
flat-timing`` at both grades. R77 to R80 use the partition of R75.
R79 and R81 are the two ``make signoff`` runs stopped by hand (section 3).
The results are given in the following table, in ps.

=====================================  ========  ========  ========  ========
Figure                                 R77       R78       R80       R82
=====================================  ========  ========  ========  ========
Fabric input hold beyond the budget    none      30        15        15
Top setup at SS, grade                 +55.8     +1.8      +50.3     +27.8
Top setup at SS, 850 MHz               +156.1    +63.8     +112.3    +89.8
Top hold, worst                        +12.6     +10.6     +12.6     +12.8
Worst link gap, SS                     15.5      16.2      14.1      11.8
Flat timing at the grade               fail      pass      pass      pass
=====================================  ========  ========  ========  ========

R77 is the first layout with the new tree. Clock skew across the levels
passed at both grades, but flat timing failed hold at the grade at two
fabric inputs, ``fab_rsp_data[43]`` and ``[60]``, by 6.9 ps at SS and
1.8 ps at FF. With the partitions earlier, the mean clock arrival over all
registers of the assembled block, from which the flat check counts the
port budgets, lies 37.5 ps (SS) and 21.1 ps (FF) before the top's own mean,
and the walker's fabric registers are clocked late in quarter 2. The
layout's constraint file therefore sets the fabric inputs' ``-min`` below
0, so that the flow repairs their hold beyond the budget. At -30 ps (R78)
every fabric input got at least 55 ps of hold at FF, and the padding on
``fab_rsp_id`` delayed the response ID's decode into ``rsp_select_q``,
whose setup at SS at the grade fell from +94.1 ps to +1.8 ps. At -15 ps
(R80) setup came back to +50.3 ps and flat hold at the fabric inputs was
+24.2 ps at SS.

R82 is the layout of both levels with the partition's hold of item 5. The
partition's setup at SS is +74.6 ps at the grade and +181.2 ps at
850 MHz, hold +11.7 ps. The top's worst setup path at the grade is again
the response ID's decode (+27.8 ps). The tree's balance took seven delay
buffers, given in *Compression-tag prefetcher: floorplan*, section 3.8.
Flat timing and clock skew across the levels passed at both grades.

3 Stopped runs (R79, R81)
=========================

R79 is ``make signoff --record`` of commit 061ca5f, the layout of R78,
stopped by hand after 11 minutes, once R78's setup of +1.8 ps at the grade
had been read. R81 is the same of commit 5b76be7, the layout of R80,
stopped by hand after 17 minutes, once the line-fill model had shown the
case of section 1.2. Neither reached a result.

4 make signoff (R83)
====================

R83 is ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of the
release commit e771b29 with an empty HOME. It rebuilt both levels from the
sources to GDS, their views and the hand-off, in the layout of R82 (the
same ``final.def`` at both levels), ran version 1.6d of the sign-off
command in full on the four configurations, the two grades side by side,
and then the project's own checks. ``--record`` wrote the new figures to
``runs/signoff.csv``. It took 7,122 s and closed on ``33 passed, 2
failed``, the failed steps being ``signoff-top-950`` and ``signoff-top``.
The levels closed on::

  SIGNOFF PASS ctp_slice_950: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ctp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN ctp_top_950 (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, faults, record
  SIGNOFF OPEN ctp_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, faults, record

The DRC item is the ``tool:`` row of ``signoff/pending``, tried again on
the new top: M4.W.3 with 3,455 markers and M4.S.2 with 40, all inside the
fake SRAMs' footprints, and ``drc-black-boxes`` on both grades' DRC folders
found none outside. The main figures are given in the following table.

==================================  ===============  ===============  ===============  ===============
Figure                              slice_950        ctp_slice        top_950          ctp_top
==================================  ===============  ===============  ===============  ===============
Setup at SS                         +74.6 ps         +181.2 ps        +27.8 ps         +89.8 ps
Hold, worst mode and corner         +11.7 ps         +11.7 ps         +12.8 ps         +12.8 ps
Power at TT, workload               46.6 mW          41.8 mW          205.4 mW         184.1 mW
IR drop VDD, VSS                    0.28%, 0.28%     0.25%, 0.25%     1.52%, 1.76%     1.36%, 1.58%
Cells (command's count)             24,583           24,583           17,591           17,591
Cell area                           3,949 um2        3,949 um2        3,864 um2        3,864 um2
Lines, branches (own runs)          99.5%, 99.2%     99.7%, 99.4%     99.5%, 97.4%     99.7%, 97.6%
Mutants, all and control            27/30, 19/20     27/30, 19/20     30/30, 18/20     30/30, 18/20
Bench runs as the command counts    39 s             37 s             45 s             39 s
Workload lookups per 1,000 cycles   3,634            3,634            3,634            3,634
==================================  ===============  ===============  ===============  ===============

The top's survivors are 90 and 93, argued equivalent before. The
partition's are 7, 18 and 93, argued equivalent before, and 22, new: entry
10's wanted bit stuck at 1 in the partition's prefetch hold of item 5, so
that a prefetch waits while entry 10 holds any in-use entry of its line.
No run placed a closed entry of a line at index 10 while a prefetch of
that line was due (section 5).

The own checks closed as follows::

  flat-timing: exit 0 after 94 s, flat timing: 8 of 8 sessions pass, worst setup 0.0 ps, worst hold 0.0 ps, 0 unconstrained ends, 2690 exempt (clock held or input unread)
  clock-levels: exit 0 after 9 s, clock levels: 8 sessions at a core period of 1176 ps, clk insertion (ps) top 207 to 426, u_slice0 218 to 396, u_slice1 220 to 398, u_slice2 235 to 408, u_slice3 231 to 403, worst link gap 11.8 ps, passed
  flat-timing-950: exit 0 after 99 s, flat timing: 8 of 8 sessions pass, worst setup 0.0 ps, worst hold 0.0 ps, 0 unconstrained ends, 2690 exempt (clock held or input unread)
  clock-levels-950: exit 0 after 11 s, clock levels: 8 sessions at a core period of 1052 ps, clk insertion (ps) top 207 to 426, u_slice0 218 to 396, u_slice1 220 to 398, u_slice2 235 to 408, u_slice3 231 to 403, worst link gap 11.8 ps, passed
  vt-share: exit 0 after 1 s, vt share: SLVT 1.9% of 133381 cells (limit 32%), passed
  bist-netlist: exit 0 after 17 s, bist-netlist: PASS all pass: macros 38 fail bits 0000000000 cycles 2631 errors 0, 4.2 s; fault bit 24: macros 38 fail bits 0001000000 cycles 2631 errors 0, 4.2 s; bench run with traffic: reopened at +2803 cycles, 17414 cycles simulated
  scan-top: exit 0 after 3 s, scan-top: PASS chains 40 lengths 572 to 631 inverting 5 cycles 2724 errors 0, 3.1 s (final.v)
  disable-netlist-runs: exit 0 after 27 s, disable-netlist-runs: 4 of 4 runs pass on build/flow/ctp_top/final.v and build/flow/ctp_slice/final.v at 1.052 ns

The worst figures of flat timing's sessions, read in their reports, are
+38.8 ps of setup (``func`` and ``capture`` at SS, ``fab_rsp_id[1]`` into
the fabric port's response select) and +11.3 ps of hold (FF,
``l2_req_data[171]`` into ``u_slice2``) at the grade, and +100.8 ps and
+11.3 ps at 850 MHz; across the levels (the boundary reports) they are
+95.0 ps of setup at the grade, +210.8 ps at 850 MHz, and +11.3 ps of hold
at FF. The link gaps at SS are -11.8, -11.3, -1.3 and -6.2 ps for
``u_slice0`` to ``u_slice3``. Every other own check and every failing case
passed.

5 Partition mutants with prefetch_beside_closed (R85)
=====================================================

The run ``prefetch_beside_closed`` (commit 1513ddb) holds k demand misses
open in slice 0 and a demand entry of line 1 of a region above them, at
miss entry k, while the fabric holds the lines. An invalidate closes that
entry and the region turns hot, and all eight lines of the region must then
be sent as prefetches while the closed entry waits. k runs from 0 to 12. It
passes on e771b29 and on release 2.3's RTL at 1.176 ns and 1.052 ns, and
fails on a copy of e771b29 with entry 10's wanted bit forced in the hold::

  prefetch_beside_closed, entry 10: EVT_PREFETCHES up by 1, expected 8

R85 is ``signoff run`` of ``ctp_slice`` with ``--only mutants`` and of
``ctp_slice_950`` with ``--only mutants,coverage`` on commit 1513ddb. At
850 MHz the partition gives 28 of 30 and 19 of 20, survivors 7, 18 and 93;
at the grade 28 of 30 and 20 of 20, survivors 7 and 18, with coverage
unchanged at 99.5% of lines and 99.2% of branches. Mutant 22 is caught at
both grades. The top's configurations were not run again with the new run.

6 CI (R86)
==========

R86 is CI (``bash .ci/run``) from a clean clone of commit 713525d, which
adds the line-fill model, ``prefetch_beside_closed``, documents and records
to the release commit, with an empty HOME, after R83 and R85 had ended. It
runs the sign-off command's lock, design, bench, mutants and coverage
checks on both levels at 850 MHz beside the other CI steps, the four new
bench runs among the extra runs, and closed on ``15 passed, 0 failed`` in
1,015 s, within the aim of 20 minutes.

7 What is open
==============

* The top is not signed off: its DRC item stays open at both grades as a
  ``tool:`` row, with ``drc-black-boxes`` in its place.
* The top's setup at SS at the grade is +27.8 ps, against +58.5 ps in
  release 2.3; its worst path is the response ID's decode, which the
  fabric inputs' hold padding delays.
* The first routed repair still pads ports for hold beyond sign-off's
  need; why was not traced.
* Within its run limit the line-fill model does not reach a demand entry
  behind two closed prefetch entries of its line; the bench run
  ``wanted_again_demand`` does.
* The open items of release 2.3 that this release leaves as they were
  stand in the README, section 2.
