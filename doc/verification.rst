.. ============================================================================
.. verification.rst  Top-level testbench and reference model
.. ============================================================================

=====================================================
Compression-tag prefetcher: top-level verification
=====================================================

1 Testbench
===========

The testbench ``ctp_tb`` (``tb/ctp_tb.sv``) instantiates the top ``ctp_top``
once as ``dut`` and drives every port from the specification alone. The
reference model ``ctp_ref_model`` (``tb/ctp_ref_model.sv``) watches the same
ports and acts as the scoreboard. The bench reaches into the model but never
into ``dut``, overrides no parameter and uses no DPI, ``force`` or file
output. The macro models in ``tb/macros`` are compiled with it.

The bench is made of the parts given in the following table.

==================  ===========================================================================
Part                Behaviour
==================  ===========================================================================
Clocks              ``clk`` from ``+period_ns`` (1.176 ns if absent), ``apb_pclk`` 10 ns,
                    ``jtag_tck`` 40 ns, each with its own phase. TCK can be stopped.
Resets              All three low at time 0 for their minimum length, released together.
                    Later pulses are exactly 64 ns (``rst_n`` is 40 ``clk`` cycles if that
                    is longer). ``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0.
L2 slice drivers    One queue per slice. A request stays on the port, unchanged, until it
                    is accepted. Idle cycles between requests are random per run. IDs roll
                    over 0 to 255 and skip IDs still waiting for a response.
Fabric model        Takes requests with a random ``fab_req_ready``. Each line is answered
                    with four beats, word 0 first, after a random latency. Beats of
                    different lines interleave, lines return out of order, and a line can
                    be held and released by a directed case. The last beat always comes
                    within 500 cycles of the request. The model keeps answering across a
                    core reset.
APB master          Drives on the falling edge of ``apb_pclk`` and samples 1 ns before the
                    rising edge. It drops the transfer when ``apb_presetn`` falls.
JTAG driver         Drives TMS and TDI on the falling edge of TCK, samples TDO on the
                    rising edge, and walks the TAP states from Run-Test/Idle.
Random streams      Each process that draws has its own stream, seeded from ``+seed``:
                    the request fields and the idle cycles of each slice, the traffic of
                    each slice, the invalidates of the traffic, the fabric's latencies,
                    its beat order and its ``fab_req_ready``, and the test sequence with
                    its reset times. What one draws does not depend on when the others
                    draw.
Watchdog            Every run ends with ``BENCH FAIL`` after a cycle limit set per run.
==================  ===========================================================================

A run is chosen with ``+test=NAME`` and seeded with ``+seed=N``. It ends with
the line ``BENCH PASS``, or with ``BENCH FAIL`` and the first error. It stops
after 20 errors. Each run also prints ``FIGURE cycles N`` and a ``STIMULUS``
line, which holds a digest of every request accepted on each slice and of
every fabric latency drawn, each with its cycle. Two runs took the same
stimulus when their ``STIMULUS`` lines are equal.

1.1 Unit benches
----------------

Six unit benches in ``tb/unit`` drive one unit, or the partition's lookup
path, from its own ports and reach into it for their reference models.
``make units`` runs each at seed 1 in the simulator. A bench passes when the
simulator exits with 0, the log holds no error message and the bench's
closing line is there; a missing closing line fails it. ``make units-bad``
plants a fault in a copy of the counter table, whose aging interval then ends
one cycle late, and must see the counter table bench fail on its aging rate
check. Both are steps of CI and of ``make signoff``. The benches are given in
the following table.

=========================  ==================================================================
Bench                      Scope
=========================  ==================================================================
``ctp_control_tb``         APB bridge, register file, TAP and BIST controller, with each reset
                           at every offset of an APB write and of the BIST start handshake,
                           the per-slice prefetch enables against their rule at every edge,
                           with all 16 disable values and the DR-16 writes, a clear of the
                           BIST start handshake split across its ``clk`` half inside a setup
                           window, and ``jtag_trst_n`` and ``apb_presetn`` reaching their
                           synchronizers up to one ``clk`` cycle after the other half
``ctp_counter_table_tb``   Counter table: clear after reset, saturation, updates against the
                           sweep at intervals 1, 2, 3 and 7 with the bypass in both orders,
                           interval 0 and 64, and the aging rate against the port
``ctp_march_tb``           March C- engine and the macro wrappers, with a stuck output
``ctp_ranker_tb``          Hot region ranker of 32 entries against a model of its order
``ctp_slice_tb``           Partition lookup path: hits, waiters, evictions, invalidates across
                           installs, prefetch and cancel, full-rate lookups during fills, full
                           miss table and invalidate queue, random traffic and BIST, a prefetch
                           during hits of its line, hit latency and refused cycles after
                           installs, and hits with the miss table near full
``ctp_walker_tb``          Walker: discard window, merges, invalidates between fetches,
                           out-of-order beats, prefetch reserve and filter, cancels, fill
                           credits, random traffic, full fill rate and BIST, two wanted
                           messages at ``DEMAND_RESERVE`` 32 (each admits only the prefetch
                           that it names, not the older one queued ahead of them nor one sent
                           after them), and a chain of three entries of one line
                           fetched at once in the BIST drain with its fills in allocation order
=========================  ==================================================================

The aging rate check sends one sample every 4 to 8 cycles, at each phase of
the spacing, and at random spacings of 4 to 8 cycles, for intervals 3 to 8
(specification, section 2.4). It requires one row every interval from
interval 4 up, 0.75 rows an interval at interval 3 with a sample every 4
cycles, and 0.75 to 1 at interval 3 otherwise. ``make units`` on commit
6d16f72, which adds this check, gave the rows per interval in the following
table, the fewest and the most over the phases.

=========================  ===============  ===============  ===============
Sample spacing (cycles)    Interval 3       Interval 4       Intervals 5-8
=========================  ===============  ===============  ===============
4                          0.749 to 0.750   0.998            0.997 to 0.998
5                          0.799 to 0.800   0.998            0.997 to 0.998
6                          0.833 to 0.999   0.998            0.997 to 0.998
7, 8                       0.999            0.998            0.997 to 0.998
4 to 8 at random           0.913            1.000            1.000
=========================  ===============  ===============  ===============

A figure just below 1 is the last row of the window, which is not reached
before the window closes.

2 Reference model
=================

2.1 Tag words
-------------

The fabric's memory is a versioned store. Each line has a version, and the
word that the fabric returns is a bijective mix of line, word index and
version, so a word names exactly the line, word and version it came from.
Before an invalidate is sent, the bench raises the line's version and then
queues the invalidate on all four slices. At each core reset and at the end
of each BIST run, the model raises the version of every line it has seen, so
data kept across either event is visible.

The model records every fetch at the fabric port with the cycle of its
request, the version read on that cycle and the cycle of its last beat. A
response to a lookup on slice ``s`` is legal when its word equals the word of
some fetch of that line whose request was sent after the last invalidate of
the line accepted on slice ``s`` before the lookup, and after the last core
reset or BIST run, and whose last beat came before the response. Where two
fetches with different versions both meet that rule, either is accepted,
which the specification allows (section 4.2, "newest fetch" read as any
fetch sent after the invalidate).

2.2 Prefetch rules
------------------

The model counts every accepted lookup per slice. The sampler takes every
fourth lookup of the slice, whatever its region, and its phase after a reset
is not stated, so the model keeps the sample counts of each counter index for
each of the four phases. The counts start again at each core reset and at the
end of each BIST run, when the counter table is cleared. The bench tells the
model every value written to ``HOT_THRESHOLD``, and the lowest value of the
run is used, because a write cut by a reset may still land.

A fabric request for a line that no slice has looked up is taken as a
prefetch. It is legal only when, on some slice and in some phase, the region
of the line was sampled itself and its counter index has taken at least
``HOT_THRESHOLD`` samples (at least one for a threshold of 0). Regions that
share a counter index through the hash are counted together, as the counter
table does.

2.3 Checks on every run
-----------------------

The model checks the rules given in the following table on every run. The
sections named are those of *Compression-tag prefetcher: ports and
registers*, and those marked "spec." are of *Compression-tag prefetcher:
specification*.

==============================================================  ==================
Rule                                                            Specification
==============================================================  ==================
Each lookup gets exactly one response with its ID on its        section 4.1, 4.2
slice. A response to an invalidate or an unknown ID fails.
The tag word is legal as in 2.1.                                section 4.2
No second fetch of a line while one is in flight, except from   section 4.4
a BIST start until the ports reopen or ``rst_n`` falls.
A fetch of a line that no slice looked up is a prefetch of a     spec. 2.1, 2.4
region that the rules of 2.2 make hot.
No request ID reused before its four beats are accepted.        section 5
``l2_req_ready`` low on every edge while ``rst_n`` is low, and  section 2
no request accepted within 5 edges after it rises.
Every ``l2_req_ready`` high within 16 edges after ``rst_n``     section 2, 4.1
rises.
``fab_req_valid`` and ``fab_rsp_ready`` low from the 8th edge   section 2
of ``rst_n`` low to the 3rd edge after it rises.
No fabric request within 640 cycles after ``rst_n`` rises.      section 2
``fab_rsp_ready`` high from 8 cycles after the reset.           section 5
No APB transfer completes while ``apb_presetn`` is low, or      section 2
more than 30 ns into a core reset.
Every lookup answered before the ports reopen after BIST.       section 8
No lookup left unanswered at the end of the run.                section 4.1
==============================================================  ==================

The model also holds the register map of section 6 (reset values and field
masks) and the mapping of BIST fail bits to macros. A fault given with
``+macro_fault`` maps to the bits of every macro of that name, or, with
``+macro_fault_path``, only to those of the partition named in the path.
Without ``+macro_fault_path``, the macro models also stick bit 0 of the read
at one address of data bank p and of tag array p in partition p (set
49 + 2p, and way p in the data bank), which adds fail bits 10p + 1 and
10p + 5. A March element finds such a fault only when it visits every
address, because the address is neither its first nor its last.

3 Runs
======

The runs are listed in the following table with the design review findings
and the cases of the specification, section 4.4, that they cover.

====================  ==========================================================  ==========  ==========================================
Run                   Checks                                                      Findings    Section 4.4 cases
====================  ==========================================================  ==========  ==========================================
``workload``          Four disjoint streams, prefetch off, a request offered on   DR-7        Two lookups to one present line
                      every slice in every cycle, fabric latency 16 to 40
                      cycles. Lines take 14 and 15 lookups in turn, one early
                      lookup that misses, 16 lines ahead, and the rest hits.
                      Window of 4,000 cycles from 1,500 cycles after the
                      streams start. Prints ``lookups_per_kcycle``,
                      ``installs_per_kcycle`` (lines filled through the
                      fabric port), ``fabric_busy_percent`` and the window's
                      bounds (``window_start_ns``, ``window_end_ns``). Fails
                      below 3,500 lookups or 248 fills per 1,000 cycles, or
                      if a slice offers no request in a cycle of the window.
                      Each line fetched once, ``EVT_INSTALLS`` equals the
                      fetches, ``EVT_LOOKUPS`` the accepted lookups.
``random``            Shared pool of three regions and six lines of one set,      DR-3, DR-6  Merges, invalidates of present and
                      invalidates, idle cycles, fabric back-pressure and                      pending lines, fill of a present line
                      out-of-order beats, prefetch on with threshold 3.
                      Counters and ``WALKER_FREE`` after drain.
``reset_core``        ``rst_n`` in mid-traffic with long fabric latencies, an     DR-1
                      APB write started inside the reset, a second reset
                      inside the discard window. Register reset values, the
                      write carried out after the reset, stale beats never
                      used. Then the tasks of section 3.1.
``reset_apb``         ``apb_presetn`` cutting reads in six successive cycles      DR-1
                      and one write; a read in the first cycle after each
                      reset; register file kept. Then the tasks of section 3.1.
``reset_jtag``        ``jtag_trst_n`` with TCK stopped in mid-scan, then a scan   DR-1        BIST start during traffic
                      on the first TCK cycle; reset during a BIST_START scan
                      (no run); reset during a run (run goes on, once).
                      Then the tasks of section 3.1.
``reset_all``         Resets together from the start state, staggered both        DR-1
                      ways, together in mid-traffic; each reset swept over
                      every cycle of an APB read and an APB write.
                      Then the task of section 3.1.
``bist``              Start from the TAP during traffic, second start ignored,    DR-2        BIST start during traffic
                      ports closed, status over TAP and APB, done within
                      10,000 cycles, all pass, results kept, lookups after
                      the run fetched anew. Then a second run in the same
                      simulation: running after its start, fail bits 0 until
                      done, the same results, two runs seen at the ports.
``bist`` with         Fault in ``fakeram7_256x32`` and the eight address faults   DR-2
fault                 of section 2.3: exactly bits 1, 5, 11, 15, 21, 25, 31, 35
                      and 36 over APB and the TAP, any-fail set, in both runs.
                      The traffic's regions are placed so that its lines never
                      use sets 48 to 55.
``apb``               Every register: reset value, read and write of each field,  DR-1        Demand miss against prefetches
                      low address bits ignored, read-only registers, six
                      unmapped addresses with ``pslverr``, counters counted and
                      cleared, ``WALKER_FREE`` with one held fetch,
                      ``CONTROL.hold``. Then ``case_demand_reserve``: threshold
                      1, ``DEMAND_RESERVE`` 20, four regions made hot on each
                      slice and every line that they prefetch held at the
                      fabric. At most 12 prefetches in flight and
                      ``WALKER_FREE`` at least 20 while they wait, and a demand
                      miss on each slice answered within 300 cycles meanwhile.
``prefetch_flood``    Threshold 2, four hot regions per slice: four regions       DR-10,      Demand miss against prefetches,
                      shared by two to four slices, each with one slice that      DR-12       prefetch of a region already fetched
                      joins 1,500 cycles late, and one region per slice alone.
                      Cold demand misses at one in eight, on regions that share
                      no counter with a hot one. First one aging period (no
                      aging): lines 2 to 7 of each hot region fetched at least
                      once and at most once per hot slice, and afterwards held
                      by every slice where the region was hot (a lookup hits in
                      5 cycles). Then ``AGE_INTERVAL`` 8 (periods of 2,048
                      cycles) at 40% load without cold misses: in four periods,
                      counted from two periods after the change, each
                      single-slice region is fetched again (some line of it at
                      least twice) and no line more than five times. Last,
                      6,000 cycles on 24 regions per slice at skewed rates,
                      no aging, threshold 6, only line 0 looked up, so that
                      regions pass each other through the ranker and every
                      other fetch is checked by the rule of 2.2.
``dr_cases``          Directed cases given in the following table, on every       DR-4,       see below
                      slice.
                                                                                  DR-5,
                                                                                  DR-6,
                                                                                  DR-11,
                                                                                  DR-13,
                                                                                  R2-1
====================  ==========================================================  ==========  ==========================================

The workload's stream follows from the request slots. The four partitions
take 4,000 requests per 1,000 cycles. With F lines filled per 1,000 cycles, N
lookups per line and c request slots per install, the workload answers N x F
lookups and needs N x F + c x F <= 4,000 slots. The fabric port moves one line
per 4 cycles, so F is at most 250, and 3,500 lookups need N of at least 14. A
demand install takes one slot, its tag write (specification, section 7.2), so
c = 1. Lines of 14 and 15 lookups in turn give N = 14.5, which at F = 250 asks
for 3,625 lookups and 3,875 slots. The slots could carry 4,000 / 15.5 = 258
lines, so the fabric port sets the rate, with 125 slots to spare. With c = 2,
only N = 14 gives both 250 fills and 3,500 lookups, and then with no slot to
spare.

The port moves a beat in every cycle only while some line is due at the
fabric. By Little's law the fetches in flight equal the fill rate times the
time from request to last beat, so at 250 fills and the longest latency of 40
cycles at least 0.25 x 44 = 11 fetches must be in flight, and the walker's 32
entries allow up to 128 cycles for each. Each slice sends its miss 16 lines
ahead of its hits, so up to 64 lines are asked for (at most 16 in a
partition, the size of its miss table), and a queue of due lines forms at the
fabric during the 1,500 cycles before the window.

The workload gave the figures in the following table on the RTL. The
netlists of the current RTL have not yet run it.

=========================  ==================================================
Figure                     Value
=========================  ==================================================
Lookups                    3,634 per 1,000 cycles
Fills                      250 per 1,000 cycles
Fabric port busy           100%, 4,000 beats in the window of 4,000 cycles
Fetches in flight          18.4 on average, 74 cycles from request to last beat
=========================  ==================================================

The directed cases of ``dr_cases`` run with prefetch off unless stated, in the
order given in the following table.

====================================  ===================================================================
Case                                  Check
====================================  ===================================================================
Pseudo-LRU order                      On each slice at once, from an empty cache, the same 19 lookups in
                                      each of the 64 sets, one step at a time in all sets. Four lines fill
                                      ways 0 to 3, and each later step hits or installs into the victim
                                      that the pseudo-LRU bits of the specification, section 2.3, give.
                                      The steps decide a victim with bit 1 and with bit 2, each at both
                                      values, and the lookup after each such install must miss on the
                                      evicted line. A hit must be answered in 5 cycles and a miss later.
                                      The lines are then invalidated, so the set sweep starts empty.
Set sweep                             On each slice at once, from an empty cache: every way of every set
                                      filled. The four lines of set 0 are invalidated and every line of
                                      sets 1 to 63 must then hit in 5 cycles, and after set 0 is filled
                                      again the same holds for set 0 against an invalidate of set 1. All
                                      256 lines are then invalidated and looked up again (a stale hit
                                      fails on its data), and each set takes four more lines in turn,
                                      each looked up 20 times back to back so that lookups meet its
                                      install. The line used last in the set before each install must
                                      still hit in 5 cycles, since no pseudo-LRU choice evicts the most
                                      recently used way of a set. In the first of the four rounds the
                                      four lines of the next set are looked up between that use and the
                                      install, which must not change the choice.
Install slot                          On each slice in turn, with a fabric latency of exactly 4 cycles. A
                                      flood of hits to another set finds the request slot taken by the
                                      tag write of a demand fill (the first hit answered later than 5
                                      cycles). A request accepted in that slot is issued right after the
                                      tag write and meets the compare in the cycle after the data write,
                                      and one accepted in the slot before closes the entry while the tag
                                      write is in flight. Every set is then filled by lookups of four of
                                      its lines and takes four installs, each with an invalidate of the
                                      incoming line accepted in one of the two slots in turn, and a later
                                      lookup of the line, which must be answered from a new fetch. Since
                                      the set is full, the victim is a valid way, and a way left valid
                                      under the tag of a cancelled install fails on its data. The run
                                      prints the invalidates placed and the installs cancelled (508 of
                                      1,024), and fails if an invalidate is accepted away from its slot.
Cancel on every way                   After the install slot case, on each slice in turn at the same fabric
                                      latency. The slot before the tag write is found again, and every set,
                                      made full by lookups of four of its lines, takes four installs, each
                                      with an invalidate of the incoming line in that slot. Each install is
                                      cancelled and leaves its victim, a valid way, invalid. The lookup of
                                      the line that follows must miss, and its install refills that way, so
                                      a tree pseudo-LRU picks each way of the set once. A way left valid
                                      under the cancelled tag fails on its data. The run prints the installs
                                      cancelled (1,024 of 1,024), and fails if an invalidate is accepted
                                      away from the slot or an install is not cancelled.
Hit latency                           On each slice: a hit is answered 5 edges after it is accepted, four
                                      hits to one line in order; ``EVT_LOOKUPS``, ``EVT_HITS``,
                                      ``EVT_INSTALLS`` exact (cleared before each slice).
Two lookups to one absent line        On each slice: one fetch, both answered.
Merge across slices                   Four slices miss 12 lines held by the fabric, so that merges land on
                                      many walker entries: one fetch per line.
Invalidate between two misses         Four times, with the slice roles rotated. First fetch held past
                                      the invalidate and the second misses: no
                                      second fetch while the first is in flight, later lookups answered
                                      from the second. Then the invalidate swept over the first fill's
                                      return in 3-cycle steps, an invalidate of a present line (exactly
                                      two fetches), and invalidate and lookup on two slices in one cycle.
Two entries of one line               210 times, on the four slices in turn, with fetches of 4 to 8
                                      cycles. A miss is fetched and held at the fabric, an invalidate
                                      of its line closes its entry, and a lookup after it opens a second
                                      entry: no second fetch while the first is held, the first lookup
                                      answered from the first fill and the second from a fetch sent
                                      after the invalidate (exactly two fetches). From 0 to 14 misses
                                      of other lines, held at the fabric, go ahead of each of the two,
                                      and one of them is released between the two where the second
                                      is to land lower. With entries taken lowest first, the pair then
                                      takes every ordered pair of the first 15 places of the miss table.
Lookup during install                 On each slice: a fifth line installed into a full set among
                                      full-rate lookups to all five lines (DR-5, lookup against a fill in
                                      the same set).
Bank at full rate during fills        Each slice streams word 0 of a present line with a miss in every
                                      16 requests; every miss answered within 600 cycles (DR-4).
Miss entries and waiter slots full    For each slice, 40 back-to-back misses on it and 40 lookups to one
                                      held line on the next: all answered, one fetch for the held line
                                      (DR-11).
Cancelled prefetch with waiters       On each slice, prefetch on, threshold 1: a hot region is fetched,
                                      invalidated, and looked up again; every lookup answered from a new
                                      fetch.
Fabric request order                  Twenty misses on the four slices are fetched and held at the
                                      fabric, and ``fab_req_ready`` is then held low while ten more
                                      misses wait in entries 20 to 29. The first twenty are released and
                                      delivered, and 16 more misses take the freed entries. Once the
                                      port opens, each of the 26 requests from the third on must carry
                                      the lowest waiting entry above the entry of the one before it,
                                      else the lowest (specification, section 3). The first two were
                                      picked before the stall.
Prefetch once per pass                After a core reset, with aging stopped and threshold 4, on each
                                      slice in turn: 300 lookups to line 0 of three regions, with the
                                      favoured region changed every 100 lookups so that the three pass
                                      each other in the ranker. Lines 1 to 7 of each region prefetched,
                                      and ``EVT_PREFETCHES`` no more than 24.
Invalidate of a prefetch in flight    Then on each slice in turn: a region made hot by 40 lookups of its
                                      lines 0 and 1 while the fabric holds lines 2 to 7, so that their
                                      prefetches stay in flight. Line 4 is invalidated and looked up at
                                      once on the slice and the next: no second fetch while the prefetch
                                      is held, and both answered from a fetch sent after the invalidate.
                                      Line 6 is invalidated, and looked up after its prefetched fill has
                                      returned: it must miss and be fetched again, since the fill
                                      installs nothing. Line 3 must then hit in 5 cycles. The run prints
                                      the invalidates that met their line's prefetch in flight (8 of 8)
                                      and fails if one did not (R2-1).
Prefetch and demand fill of one set   After a core reset, prefetch on, threshold 2, on each slice in turn.
                                      A region is made hot by lookups of its lines 0 and 1 while the fabric
                                      holds lines 2 to 7, and a demand miss of another line in each of
                                      those six sets is held as well. Each pair is released, the prefetch
                                      first and the demand line 1 to 4 cycles later, so that the two fills
                                      reach the partition back to back and the demand fill's tag write
                                      follows the probed one at once. Each set was empty, so both lines
                                      must then hit in 5 cycles.
Cold region in the ranker             After a core reset, threshold 11, aging stopped, on all slices at
                                      once. Fifteen regions take exactly 12 samples each (blocks of four
                                      lookups in a row), with their counters in rows 100 and 101 of the
                                      counter table, and one region takes exactly 10. ``AGE_INTERVAL`` is
                                      then set to 4 and each of the 15 regions is sampled once every 300
                                      cycles for 4,000 cycles. Once their rows are halved they are placed
                                      below the cold region, which so passes every place of the list. None
                                      of its lines 1 to 7 may be fetched.
Answer slots of a demand fill         On all slices at once, with a fabric latency of 10 cycles. One lookup
                                      of an absent line, and in a second trial two, each followed by 90
                                      back-to-back hits to a present line, so that the fill returns during
                                      the hits. The hits may lose no more request slots than the fill has
                                      waiting lookups (specification, section 2.3), so with n of them the
                                      last hit is answered at most 94 + n cycles after the first is
                                      accepted. The run prints the slots taken (1 and 2), and fails if the
                                      fill returns after the hits.
Aging bound                           After a core reset, prefetch on, threshold 96, on all slices at once.
                                      Eight regions, whose counters fill row 128 + s of the counter table
                                      and whose line 0 is present, are looked up in blocks of four, region
                                      after region. The driver leaves every fifth cycle empty and every
                                      lookup hits, so one sample is taken every 5 cycles. With
                                      ``AGE_INTERVAL`` 6 a pass takes 1,536 cycles and brings at most 308
                                      samples, 39 to each counter, so no count exceeds 78. After 9,000
                                      cycles none of lines 1 to 7 of the 32 regions may have been fetched.
Warm region in the ranker             After a core reset, threshold 11, aging stopped, on all slices at
                                      once. Fifteen regions take exactly 12 samples each, with their
                                      counters in rows 0 and 1, and one region then takes 11.
                                      ``AGE_INTERVAL`` is set to 4 and, about 100 cycles later, to 0 again,
                                      so that the sweep halves rows 0 and 1 and stops far from the end of
                                      its pass. Each of the 15 is then sampled once and placed at count 7,
                                      below the warm region, which so climbs through every place of the
                                      list with its count of 11. Lines 1 to 7 of it must then be prefetched.
====================================  ===================================================================

The sign-off configuration runs the bench with the following plusargs:
``+test=workload``, ``+test=random +seed=1``, ``+test=random +seed=7``,
``+test=reset_core``,
``+test=reset_apb``, ``+test=reset_jtag``, ``+test=reset_all``, ``+test=bist``,
``+test=bist +macro_fault=fakeram7_256x32``, ``+test=apb``,
``+test=prefetch_flood`` and ``+test=dr_cases``. Their lengths and wall-clock
times in Verilator, from the bench check of the top's sign-off run with 4
jobs, are given in the following table. The machine was shared with other
jobs, and every run took about twice as long as in the previous measurement,
which gave 37.0 s in all (``dr_cases`` of the bench before the cases of
section 6.1 took 43.5 s on it, against 21.2 s then). The same check of the
partition's run gave 85 s in all.

======================================  ===============  ===========
Run                                     Cycles           Time
======================================  ===============  ===========
``workload``                            6,718            0.8 s
``random``, seed 1 and seed 7           6,684, 6,675     1.1 s, 0.7 s
``reset_core``                          52,803           6.7 s
``reset_apb``                           13,402           1.7 s
``reset_jtag``                          78,011           10.4 s
``reset_all``                           20,332           2.3 s
``bist``, without and with fault        17,419, 17,546   2.6 s, 2.0 s
``apb``                                 5,910            0.6 s
``prefetch_flood``                      25,000           3.4 s
``dr_cases``                            360,255          49.7 s
All twelve                                               82 s
======================================  ===============  ===========

The same check of the bench before the cases added for the partition's
mutants took 9.4 s, with 162,373 cycles for ``dr_cases``. The tasks of
section 3.1 add 3.8 s, nearly all in ``reset_core`` and ``reset_jtag``.
The three cases added for the survivors of section 6 add 118,000 cycles and
3.2 s to ``dr_cases``, nearly all in the cancel sweep. The pseudo-LRU order
and fabric request order cases add 15,808 cycles (5%) to ``dr_cases``.

The answer slot, aging bound and warm region cases add 13,268 cycles (4%) to
``dr_cases``, nearly all in the aging bound. Run at the same time on the same
machine, the bench without them took 42.1 s for ``dr_cases`` (346,987 cycles)
and the bench with them 44.6 s. Under the conditions of the previous
measurement that is an estimated 1.3 s more, or about 38 s for the twelve.
That estimate did not hold. R30, the top's bench check alone with 4 jobs on
commit 61dffff, while one other run used 8 of the machine's 15 cores, gave
77 s in all, 51 s of them in ``dr_cases``. The time over the 40 s that the
sign-off command asks for is therefore mostly the bench's own, not the
load's. R31, the same check on an idle machine, gave 72 s in all, 47 s of
them in ``dr_cases``; the bench of release 1.0, built with the same options,
ran its ``dr_cases`` at the same rate of about 7,500 cycles a second.

A profile of ``dr_cases`` (``perf record`` on the bench as the sign-off
command builds it, at -O1) gave 83% of the time to the design's own logic
(75% in the partitions), 7% to the simulator's scheduler, 3% to the
bench's and model's containers, 2% to the bench's timed processes and the
rest to the timing library and smaller items. Two costs of the bench were
removed without changing what it drives or checks: the watchdog waited in
a loop that resumed on every clock edge, and draining a slice counted its
256 pending flags on every edge, which the model now keeps as a count.
Every run prints the same lines as before apart from the simulator's time
line, and ``dr_cases`` took 47.4 s instead of 53.4 s on the same loaded
machine. Since the design's logic takes five sixths of the time and the
simulator's options are the command's, the twelve runs stay above 40 s
(*Compression-tag prefetcher: CI time, runs R32 to R36, R43
and R44*).

3.1 Resets
----------

The reset rules of the requirements and of the specification, sections 2
and 2.1, are covered by the runs given in the following table. Every reset
pulse lasts exactly its minimum length of 64 ns, which for ``rst_n`` is 54
``clk`` cycles, more than its 40. The tasks named beside a run continue that
run after the steps given in section 3, because the sign-off configuration
takes twelve runs at most. The last column tells whether the row was also
run on the synthesized and the final netlists of the top by the sign-off
gate simulation, which starts every run from three random states and from
all ones.

==============================  =========================  ============================================  ============================================  ========
Rule                            Run and task               Stimulus                                      Checks                                        Netlists
==============================  =========================  ============================================  ============================================  ========
``rst_n`` in mid-traffic        ``reset_core``             ``rst_n`` at a random point of a stream of    Ports closed and reopened as in section 2.3,  yes
                                                           lookups and invalidates with long fabric      register reset values, the write carried out
                                                           latencies, an APB write started inside the    after the reset, no answer to an earlier
                                                           reset, and a second reset inside the discard  lookup after the fourth cycle of the reset,
                                                           window.                                       stale beats never used.
``apb_presetn`` in mid-traffic  ``reset_apb``              Lookups on every slice, and the reset         Register file and core untouched, a read in   yes
                                                           cutting APB reads in six successive cycles    the first cycle after each reset, the cut
                                                           and one write.                                write done at most once.
``jtag_trst_n`` in mid-traffic  ``reset_jtag``             Lookups on every slice, and the reset with    IDCODE on the first scan after each reset,    yes
                                                           TCK stopped in mid-scan, in a BIST_START      no run from the cut scan, the run going on
                                                           scan before Update-DR and during a run.       once.
First access, ``rst_n``         ``reset_core``,            A line present on every slice, BYPASS in the  Lookups taken within 16 cycles and answered   yes
                                ``first_access_after``     TAP, ``HOT_THRESHOLD`` written, one fetch     after the discard window, the read gives the
                                                           held at the fabric and one request waiting    reset value, the scan gives IDCODE, the four
                                                           for ``fab_req_ready``. The reset ends 2 ns    beats taken within 20 cycles and discarded,
                                                           after a falling edge of TCK. From then each   no fabric request in the window.
                                                           slice offers a lookup, the APB master reads,
                                                           the TAP shifts 32 bits with TMS low on the
                                                           first TCK edge, and the fabric offers the
                                                           held line's beats and raises
                                                           ``fab_req_ready``.
First access, ``apb_presetn``   ``reset_apb``,             As for ``rst_n``.                             Lookups taken on the second edge after the    yes
                                ``first_access_after``                                                   release, and those of slices 0, 2 and 3 hit
                                                                                                         in 5 cycles (slice 1 takes the held line's
                                                                                                         fill then). The read gives the value written
                                                                                                         before, the scan shows BYPASS, the beats are
                                                                                                         taken, and the waiting request is taken on
                                                                                                         the first edge with ``fab_req_ready`` high.
First access, ``jtag_trst_n``   ``reset_jtag``,            As for ``rst_n``.                             As for ``apb_presetn``, with IDCODE from the  yes
                                ``first_access_after``                                                   scan.
First access, all three         ``reset_all``,             As for ``rst_n``, with the three resets       As for ``rst_n``.                             yes
                                ``first_access_after``     asserted and released together.
Minimum length, alone           ``reset_core``,            Each reset alone at its minimum length,       As in the rows above.                         yes
                                ``reset_apb``,             after a random history of traffic in every
                                ``reset_jtag``             domain.
Minimum length, together        Every run, ``reset_all``   All three at their minimum length from the    Every port open within 16 cycles, IDCODE,     yes
                                                           start state at time 0, and in ``reset_all``   register reset values. Each random start
                                                           also staggered both ways and together in      passed.
                                                           mid-traffic. The four reset runs and ``apb``
                                                           were also run on the RTL from five random
                                                           two-state starts of ``ctp_top``.
APB handshake, ``rst_n``        ``reset_core``,            A read and a write of ``HOT_THRESHOLD``, cut  In the ``clk`` steps the transfer is still    yes
                                ``apb_handshake_cut``;     0.3 cycle after each ``clk`` edge from 2      open, so it must complete after the reset, a
                                ``reset_all``,             before to 9 after the first edge that         write must leave its value and a read must
                                ``apb_cut``                samples the request toggle (24 cuts).         return the reset value. A read of ``ID``
                                                           ``apb_cut`` cuts 2 ns after each              from the release completes. ``apb_cut`` also
                                                           ``apb_pclk`` edge of a read and a write, to   takes the value from before the reset.
                                                           one edge past the transfer.
APB handshake, ``apb_presetn``  ``reset_apb``,             As for ``rst_n``.                             A write leaves the old or the new value, a    yes
                                ``apb_handshake_cut``;                                                   read changes nothing, ``AGE_INTERVAL`` is
                                ``reset_all``,                                                           kept, and a read of ``ID`` from the release
                                ``apb_cut``                                                              completes.
APB handshake, ``jtag_trst_n``  ``reset_all``,             Cuts 2 ns after each ``apb_pclk`` edge of a   The transfer completes unchanged.             yes
                                ``apb_cut``                read and a write.
BIST start, ``jtag_trst_n``     ``reset_jtag``,            A BIST_START scan, cut 0.3 cycle after each   IDCODE on the first scan after the reset. No  yes
                                ``bist_start_cut``         ``clk`` edge from 3 before to 10 after the    run when the reset came before the TCK edge,
                                                           first edge behind the TCK edge that leaves    a run when it came 4 cycles or more after
                                                           Update-DR (14 cuts), then 2 ns before and     it. Each run done within 10,000 cycles with
                                                           after each of the next three rising edges of  all pass, seen once at the ports, and
                                                           TCK (6 cuts). An APB write of                 ``BIST_STATUS`` unchanged 300 cycles later.
                                                           ``HOT_THRESHOLD`` or a read of                The APB access completes.
                                                           ``BIST_STATUS`` is open across the start.
BIST start, ``rst_n``           ``reset_core``,            The same 20 cuts, then ``rst_n`` 1,200        ``BIST_STATUS`` 0 after each reset and 300    yes
                                ``bist_start_cut``         cycles into a run, then one more start.       cycles later. The last start runs once, with
                                                                                                         all pass.
==============================  =========================  ============================================  ============================================  ========

A sweep places each cut 0.3 cycle after a ``clk`` edge, found from the
clock's phase, so that every cut lands in a cycle of its own and none races
an edge. The ``clk`` half of the APB handshake changes state only in the
cycles that ``apb_handshake_cut`` sweeps, and its ``apb_pclk`` half only at
the edges that ``apb_cut`` sweeps. In the same way the ``clk`` half of the
BIST start handshake changes only in the ``clk`` steps of
``bist_start_cut``, and its TCK half only at the TCK edges around which it
cuts. Together the cuts therefore meet every state of both handshakes.

With ``jtag_trst_n`` the start is lost at the cuts up to the second ``clk``
edge behind the TCK edge, since the start is registered once behind its
synchronizer and taken only while ``start_rst_n`` is high, and taken at
every later cut. The positions of the lost cuts have not been recorded on
the current RTL or its netlists. With ``rst_n`` no cut left a run.

The four reset runs and ``apb`` were also run by hand on the RTL with the
simulator's random two-state start of ``ctp_top``, seeds 1 to 5, and all 25
runs passed. CI does not run them.

The checks of these tasks were tried on copies of the RTL with one fault
each. The faults and what the runs gave are given in the following table.

===============================================  ==============================================================
Fault                                            Result
===============================================  ==============================================================
``rst_n`` does not clear the TAP                 ``reset_core``, ``first_access_after`` ("TAP DR scan gave
                                                 00000000, expected IDCODE") and ``bist_start_cut``
                                                 ("BIST_STATUS 00000002, expected no run and no result")
APB side of the bridge not cleared by ``rst_n``  ``reset_core``, ``apb_handshake_cut`` ("read returned
                                                 00000000, HOT_THRESHOLD 00000010, expected the reset value")
                                                 from step 5, and "APB transfer completed while the core is in
                                                 reset". The run's own steps before the task passed.
Prefetches take entries whatever is free         ``apb``, ``case_demand_reserve`` ("13 prefetches in flight
                                                 with DEMAND_RESERVE 20")
``apb_presetn`` does not clear the ``clk`` half  Not caught. The ``clk`` half then makes one read of ``ID``
                                                 after the reset, and the halves agree again before the next
                                                 transfer.
``jtag_trst_n`` does not clear the ``clk`` half  Not caught. The start is then taken at one more cut (step 0),
                                                 and the acknowledge that follows is too short for the TCK half
                                                 to see, so no start is lost or repeated.
===============================================  ==============================================================

4 Readings of the specification
===============================

The bench takes the readings given in the following table where the
specification leaves room.

==========================================  =================================================================
Point                                       Reading in the bench
==========================================  =================================================================
"high at edge n+5"                          Seen high on the 5th rising edge after the accepting edge.
Assertion of the core reset                 Fabric outputs checked low from the 8th edge of ``rst_n`` low,
                                            since the delay through the reset pipeline is not stated.
BIST clear and ``fab_rsp_ready``            ``fab_rsp_ready`` may fall while BIST has the ports closed
                                            (the 4-cycle clear is taken as a reset).
Workload stream                             Only 250 fills and 3,500 lookups per 1,000 cycles are stated.
                                            The bench takes lines of 14 and 15 lookups in turn (section
                                            3), so that the fabric port, not the request slots, sets the
                                            rate.
Write cut by a reset                        Either the old or the new value is accepted. A read cut by the
                                            core reset may return the old or the reset value. Only where the
                                            transfer is surely still open, in the ``clk`` steps of
                                            ``apb_handshake_cut``, must a core reset leave the new value and
                                            a read return the reset value.
Unused register bits                        Read as 0. Writes to read-only registers change nothing and
                                            return no ``pslverr``.
Aging period of the filter                  ``AGE_INTERVAL`` of 0xFFFF keeps a run inside one period. The
                                            filter's epoch and the sweep's pass have the same length, but
                                            their phase is not stated. A line that the ranker sends again
                                            before the epoch advances is dropped and not sent again until the
                                            next pass, so a region that stays hot is only required to be
                                            fetched again as a whole, not line by line.
Sampling                                    Every fourth accepted lookup of a slice, of any region, with the
                                            phase after a reset unknown (section 2.2).
Prefetch progress under load                No time is stated within which a hot region is prefetched, and
                                            prefetches that no wanted message names wait while the walker
                                            has no more than ``DEMAND_RESERVE`` entries free. Prefetch
                                            results are checked only after the traffic has stopped and the
                                            fabric is quiet. ``prefetch_reserve`` takes a lookup that waits
                                            on a prefetch as answered in time when it is answered within one
                                            fabric round trip (512 cycles) of a demand miss sent beside it.
Choice of victim                            The form of the pseudo-LRU is not stated. The checks rely only
                                            on an invalid way being taken first and on the most recently used
                                            way of a set never being the victim, whatever is used in other
                                            sets. The install slot and cancel cases assume a tree pseudo-LRU
                                            to reach every way, since four installs into a full set then
                                            evict each way once. With another form their checks hold, but
                                            some way may not be reached.
Prefetches of a region in one pass          The ranker clears its issued marks only when the sweep completes
                                            a pass (specification, section 2.4). A region that stays in the
                                            top four is therefore prefetched at most once in a pass, eight
                                            lines. Fewer are allowed, since no lower bound is stated.
Lines known to be present                   A line stays in its partition until it is invalidated or is the
                                            victim of an install into its set. A line of a set that has taken
                                            no install since the line was installed or last used is present,
                                            and a lookup of it is a hit, answered in exactly 5 cycles while
                                            no fill is installed in the partition.
Time from fill to tag write                 Not stated. The install slot case measures it once per slice and
                                            takes it to be the same for every fill of a quiet slice and
                                            walker at a fixed fabric latency.
Order of fabric requests                    The specification states round robin for miss messages across
                                            partitions and for the fill bus, neither of which shows as an
                                            order at the ports, and no order among walker entries waiting for
                                            the fabric. No order or fairness of fabric requests is checked.
==========================================  =================================================================

5 Not checked
=============

The following is not checked by any run: counter wrap at 2^32 and a count
meeting a clearing write in the same cycle; that an APB access during a core
reset is carried out exactly once (a repeated write of the same value cannot
be seen at the ports); whether a lookup ever waited on a prefetch that the
walker cancelled, which the ports do not show; fill and miss credits inside the block (DR-3), which are
covered only through lost responses; the aging sweep against counter updates
(DR-13) other than through the bound of the aging case; scan, and the budgets and floorplan findings (DR-8, DR-9, DR-14),
which belong to the sign-off checks; the ``+macro_fault`` mapping for macros
other than the filter, and for instance paths below a partition; the exact
counts of the counter table and the exact order of the ranker, which depend
on the sampling phase and the sweep position; a lookup of the line that a fill
evicts placed in the slot between the probe and the tag write, because the bench
does not know which line the pseudo-LRU evicts; that ``l2_req_ready`` rises
while exactly one miss entry of a partition is free and no request is
undecided. The specification, section 4.1, now states that the port stays
closed then (it needs two free entries more than the undecided lookups), but
no case checks the bound, and the bench fills at most 15 entries of a
partition with demand misses.

Two weaknesses were found while the aging bound and answer slot cases were
written. A cycle model of the counter port gave the sweep 0.75 rows per
interval at ``AGE_INTERVAL`` 3 with a sample every 4 cycles, since a sweep
request that waits past the next interval is lost, where the specification
named only intervals 1 and 2 as limited by the port. The counter table unit
bench now measures the rate on the RTL (section 1.1), and the specification,
section 2.4, states it; the top bench does not run interval 3. The other is
not checked: with three or more answers left, the request port holds a
lookup back in every cycle in which an answer waits. The answer slot case
measures that only with back-to-back hits (n slots for 1 to 4 waiting
lookups), not with gaps in the stream.

Of the reset rules, a BIST_START scan cut by ``rst_n`` before Update-DR is
not checked, and the runs from random two-state starts (section 3.1) are not
part of CI or of the sign-off configuration. The gates that keep the ``clk``
halves of the handshakes from taking a transfer while their reset is on
(``reg_valid`` and ``start_event``) are checked only by the control unit
bench, whose reset cases place a clear inside a setup window or hold a
synchronizer's output late. No top bench run reaches them, so a mutant on
either survives there.

``wanted_room`` holds the other lines of region R to the reserve only until
the first of the 24 demand lines comes back, although more than
``DEMAND_RESERVE`` entries are free only after about seven have come back,
so a walker that took them in between would pass. It needs ``EVT_PREFETCHES``
to rise by at least 4, not by exactly 4, and the case lasts only while no
demand line has come back, which its register accesses leave 111 to 155
cycles of margin for; the run fails if that margin is lost.

``prefetch_beside_closed`` does not place the closed entry at index 13, the
last that a demand miss can take, since with 14 entries in use the
prefetches find too little room.

``wanted_before_prefetch`` reaches its case only while the aging pass
issues the region again within the 1,100 cycles that the fabric holds the
walker's entries; it checks that the second prefetch of line 1 is not
fetched, and reads ``EVT_PREFETCHES`` after the pass without a bound.

``wanted_again`` and ``wanted_again_demand`` place the second prefetch of
line 0 only behind one older prefetch of its line, in a queue of four, and
only on slice 0. They do not reach a wanted message that arrives while a
marked prefetch of its line is already queued, nor one whose line has no
queued prefetch left, and they run only with the fabric answering in 4 to
30 cycles.

The model's check that no line is fetched twice at once
is off from a BIST start that the bench notes until the ports reopen or
``rst_n`` falls, also when the start is not taken.

The fill bus bound of 1,940 cycles rests on a credit return time of 48
cycles that was seen in simulation and is not proven (specification, section
7.4), and it lies far above the waits seen (section 10). ``fill_starvation``
measures each wait from the latest fetch of the line that ended before the
answer. That is at most the wait from the fetch that served the lookup, so a
long wait passes when a later fetch of the same line ends before the answer.

The clear of the prefetch filter at each return of its epoch to 0 holds
every prefetch for 259 cycles in each 16 aging periods (specification,
section 3). No run measures what that costs the prefetches, and
``filter_epoch`` does not place a region's prefetch inside the held cycles.

Each random user of the bench draws from its own stream (section 1), so one
seed gives the same stimulus on RTL and on netlists: in the sign-off command's
gate simulations of the top and of the partition, every run printed on the
synthesized and the final netlist, from each of the four starts, the same
``STIMULUS`` line as on the RTL.

6 Mutation results
==================

The sign-off mutation check draws 30 mutants over all modules and 20 in
control logic, with its default seed. It was run at the top and at the
partition, where the mutants are placed in ``ctp_slice`` and the partition is
tested through this bench in all four places. Each run took the lock, design,
bench and mutant checks only, with 4 jobs (about 15 minutes at the top and 5
at the partition). The figures before and after the cases added for the
partition's survivors are given in the following table. "Before" is the bench
with the probe slot case, which caught mutants 92 and 104 of the top draw.

==============  ===========  ==========  ================  ===============  =========
Draw            Top before   Top after   Partition before  Partition after  Required
==============  ===========  ==========  ================  ===============  =========
All modules     27 of 30     27 of 30    24 of 30          27 of 30         26
Control logic   15 of 20     15 of 20    12 of 20          17 of 20         14
==============  ===========  ==========  ================  ===============  =========

The partition's request port then changed (one bubble for each answer of a
long wait list), which moves the draws. The full sign-off runs of the final
RTL gave 27 of 30 and 16 of 20 at the partition (run R16, one new survivor,
103, in the new bubble logic) and 27 of 30 and 14 of 20 at the top (run R15),
each above or at its bar. The top's control draw had no margin left.

Demand installs then lost their probe, which moves the draws again, and the
bench gained its own random streams, the install slot case, the invalidate
of a prefetch in flight and the reset and meeting-rule cases. On the bench
of commit eaeda5e the full sign-off runs R19 gave 28 of 30 and 17 of 20 at
the partition (survivors 7, 18, 90, 93 and 104) and 28 of 30 and 15 of 20 at
the top (survivors 1, 5, 90, 91, 93, 95 and 102). An earlier mutation run of
the top alone, with 4 jobs, on the same RTL and on the bench as it stood
while its last cases were being added, caught 93, 95 and 102 as well (18 of
20). Whether the difference comes from the bench or varies between runs has
not been found. The draws of this RTL are gone through in section 6.1.

The partition's mutants that the added cases catch, all in ``dr_cases``, are
given in the following table.

=================  ===========================================  ======================================================
Mutant             Change                                       Caught by
=================  ===========================================  ======================================================
12                 An invalidate hit also clears the same way   Set sweep: lines of set 49 answered after 36 cycles
                   of set 49                                    once set 0 is invalidated.
13                 The tag writes of set 11 clear set 15, and   Probe slot: set 15 is full before its installs, so the
                   those of set 15 clear nothing                dropped install leaves its victim valid under the new
                                                                tag, and the next lookup returns the old line's word.
94, 107            Entry 8, or entry 12, marked older than      Two entries of one line: neither entry is taken as
                   entry 11 whenever it is in use               the oldest, the fill serves none and both lookups wait
                                                                forever.
100, 108           Age order not written when entry 7 is        Two entries of one line: the first fill serves both
                   allocated, or entry 14 never marked older    entries, so the lookup after the invalidate gets data
                   than entry 7                                 fetched before it, or is never answered.
96                 The pseudo-LRU state of set 49 taken from    Set sweep, first round: the kept line of set 49 is
                   every use of any set                         evicted after the lookups of set 50.
22                 The issued mark of ranker position 2 copied  Prefetch once per pass: 83 or 84 line prefetches in
                   from position 3 on every other move          place of at most 24.
=================  ===========================================  ======================================================

The top's figures and survivors are the same as before, mutant for mutant.

6.1 Draws of the current RTL
----------------------------

On the RTL in which demand fills install without a probe, the check was run
at both levels before and after the three cases added for the survivors
(section 3, cancel on every way, prefetch and demand fill of one set, cold
region in the ranker), each with the lock, design, bench and mutant checks
only and 4 jobs (about 14 minutes at the top and 6 at the partition). The
"after" runs give the figures and survivors of runs R19. The figures are
given in the following table.

==============  ===========  ==========  ================  ===============  =========
Draw            Top before   Top after   Partition before  Partition after  Required
==============  ===========  ==========  ================  ===============  =========
All modules     27 of 30     28 of 30    27 of 30          28 of 30         26
Control logic   15 of 20     15 of 20    16 of 20          17 of 20         14
==============  ===========  ==========  ================  ===============  =========

The changes are given mutant by mutant in the following table. Between the
two top runs the bench also gained the reset tasks of section 3.1 and a new
workload stream, which account for mutants 31 and 95.

=========  =========  ========  ========  ===========================================
Level      Mutant     Before    After     Caught by
=========  =========  ========  ========  ===========================================
Top        31         survived  caught    ``reset_core``
Top        95         caught    survived  (was ``workload``)
Top        105        survived  caught    ``dr_cases``, cancel on every way
Partition  4          survived  caught    ``dr_cases``, cold region in the ranker
Partition  94         survived  caught    ``dr_cases``, prefetch and demand fill of
                                          one set
=========  =========  ========  ========  ===========================================

The mutants that the added cases catch are given in the following table.

=================  ===========================================  ======================================================
Mutant             Change                                       Caught by
=================  ===========================================  ======================================================
Top 105            The tag write into way 0 of set 23 in        Cancel on every way: the line of the cancelled install
                   partition 0 leaves the way valid             in set 23 hits and returns the evicted line's word.
Partition 94       A demand fill writes its tag while another   Prefetch and demand fill of one set: the demand fill
                   tag write is in L1 or L2                     takes the way that the prefetch has just taken, and
                                                                the prefetched line of set 2 is answered after 57
                                                                cycles.
Partition 4        Ranker entry 11 never takes the count of     Cold region in the ranker: the cold region moves into
                   entry 12 when the list moves up              place 11 with the count of the hot region that held
                                                                it, rises to the top four and is prefetched at
                                                                threshold 11 with 10 samples.
=================  ===========================================  ======================================================

Seven of the survivors of runs R19 change the behaviour at the ports, but
broke no rule that the specification stated. The specification has since
stated the pseudo-LRU tree of the tag cache (section 2.3) and the round-robin
order of fabric requests (section 3), and the bench gained the address faults
of section 2.3 and two directed cases (pseudo-LRU order and fabric request
order, section 3). With these, the check was run again at both levels with
the bench and mutant checks only and 4 jobs, the two levels at the same time,
and then in the full runs of the final bench (partition run R22, top run
R23). The figures are given in the following table.

==============  ==============  ===========  ================  =========
Draw            Top, bench and  Top, R23     Partition, bench  Required
                mutants only                 and mutants, R22
==============  ==============  ===========  ================  =========
All modules     28 of 30        29 of 30     28 of 30          26
Control logic   16 of 20        16 of 20     19 of 20          14
==============  ==============  ===========  ================  =========

The first top run used an earlier form of the fabric request order case,
which reached walker entries 0 to 19 only; R23 ran the final form.

The mutants that the new checks catch and runs R19 did not are given in the
following table.

=============  ===========================================  ======================================================
Mutant         Change                                       Caught by
=============  ===========================================  ======================================================
Top 91         March address order of partition 2           ``bist`` with fault. Each element of partition 2 visits
               reversed                                     only its first and last address and misses the address
                                                            fault at set 53 of data bank 2 and tag array 2, so fail
                                                            bits 21 and 25 stay clear.
Top 5          The pointer bit of entry 28 in the fabric    ``dr_cases``, fabric request order (R23). Entry 29 is
               port's round robin inverted (entry 28        sent before entry 28 after entry 27.
               counts as above the last pick only when it
               is not)
Partition 90   The pseudo-LRU bit that picks between ways   ``dr_cases``, pseudo-LRU order. In set 22 the install of
               2 and 3 of set 22 never updated              step 6 evicts way 2 instead of way 3, so line 3 still
                                                            hits at step 7.
Partition 104  The pseudo-LRU bit that picks between ways   ``dr_cases``, pseudo-LRU order. In set 33 a later
               0 and 1 of set 33 never updated              install evicts the wrong way of the lower pair, so lines
                                                            6 and 3 miss at steps 16 and 17.
=============  ===========================================  ======================================================

Three survivors of the top draw (1, 95 and 102) changed the behaviour at
the ports. The specification has since stated the request slots that a
demand fill takes from a stream of hits (section 2.3) and that a ranker entry
keeps its count while other entries move past it (section 2.4), and
``dr_cases`` gained the answer slot, aging bound and warm region cases
(section 3). With these, the check was run again at both levels with the
lock, design, bench, mutant and coverage checks and 4 jobs, one level after
the other. The figures are given in the following table.

==============  ===========  ===========  =========
Draw            Top          Partition    Required
==============  ===========  ===========  =========
All modules     30 of 30     28 of 30     26
Control logic   18 of 20     19 of 20     14
==============  ===========  ===========  =========

The partition's figures and survivors are those of run R22. The full
sign-off runs R26 of both levels on this bench gave the same figures and
survivors. The mutants that the new cases catch are given in the following
table.

=========  ==============================================  =========================================================
Mutant     Change                                          Caught by
=========  ==============================================  =========================================================
1          Counter bypass lost in partition 3              Aging bound. An update that reads row 131 in the cycle
                                                           after the sweep writes the row back without its halving,
                                                           the counters of partition 3 climb past the threshold of
                                                           96, and line 1 of the region of counter 1,048 is
                                                           prefetched.
95         Answers waiting in partition 0 always treated   Answer slots of a demand fill. In partition 0 a fill
           as a long wait list                             waited on by one lookup takes 2 request slots from the
                                                           hits, and one waited on by two lookups takes 3.
102        Ranker entry 13 takes half its own count when   Warm region in the ranker. The warm region takes half the
           the list moves up (partition 0)                 count of the entry that held place 13 when it moves
                                                           there, and none of its lines 1 to 7 is prefetched.
=========  ==============================================  =========================================================

The survivors of the top draw are given in the following table with the
reason why no run catches them.

=========  ==============================================  =========================================================
Mutant     Change                                          Reason
=========  ==============================================  =========================================================
90         Pseudo-LRU bits of partition 2 not reset        Equivalent. A set is full only after each of its ways
                                                           has been installed since the reset, and those installs
                                                           write all three bits before the bits choose a victim.
93         Core-side copy of ``jtag_trst_n`` not cleared   Equivalent. The clear of the core half of the BIST start
           at once                                         handshake comes one ``clk`` edge late, while the request
                                                           synchronizer needs two edges to see the TCK half
                                                           cleared. No start is made or lost.
=========  ==============================================  =========================================================

The survivors of the partition draw are given in the following table.

=================  ===========================================  ======================================================
Mutant             Change                                       Reason
=================  ===========================================  ======================================================
7                  Chip enable of data bank 1 held high         Equivalent. It adds reads that nothing uses, so the
                                                                ports cannot change.
18                 Bit 0 of the two's complement in the pick    Equivalent. Bit 0 of the negation of a number equals
                   of the first pending demand miss stuck at 1  bit 0 of the number, so the pick is unchanged. The
                                                                check's proof did not settle it in its time.
93                 Probe result taken outside the wait state    Equivalent. Only one probe is in flight, and the fill
                                                                port waits for its result, so ``l2_probe`` is never
                                                                high in another state.
=================  ===========================================  ======================================================

The first ``prefetch_flood`` run with aging showed one effect of the open
phase between the filter's epoch and the sweep's pass. Line 2 of the region
hot in partition 3 alone was not fetched in any of the four counted periods,
while lines 3 to 7 were fetched four times each. The first lines that the
ranker sends after each pass reach the filter before its epoch advances, are
dropped, and are not sent again in that pass.

7 Netlist simulations
=====================

The scan chains and the memory BIST are also simulated on the netlists that
layout writes. The partition's netlist is that of its routed database after
fill, the last layout stage. The top's netlist is that of its detailed
placement (chains stitched, no clock tree yet), and the runs take the top's
routed netlist instead as soon as it exists, since it has the same ports and
chains. The top holds four instances of the partition's routed netlist. Each
run is in four states from an unknown start, with zero delay, the kit's cell
models and the macro models of ``tb/macros``. The kit models its RVT cells
only, so renamed copies of those models stand in for the LVT and SLVT cells,
and filler cells have empty models. ``make netlists`` writes both netlists,
``make netsim`` runs the three checks and ``make netsim-bad`` their bad cases
(section 7.4).

7.1 Scan shift
--------------

The bench ``ctp_scan_tb`` (``tb/netlist/ctp_scan_tb.sv``) drives the partition
or the top with ``scan_mode`` and ``scan_en`` high, ``rst_n`` low, the TAP in
reset and ``clk`` and ``apb_pclk`` from one 10 ns clock. Each chain gets its
own input stream, shifted one bit against its neighbour's, and ``scan_out`` is
sampled 1 ns before each rising edge, while the lockup latch at the end of
the chain is transparent. From the chain's length on, every sample must equal
the input of that many edges before, inverted where the chain inverts, and
never be unknown.

The chain lengths are taken from the chain report of the scan stitching stage
by ``scripts/scan_chain_include.py``, which writes the bench's chain table
into the run folder. At the top, the partition's report is placed once for
each partition, at ports 8p to 8p+7. Every scan flop of the kit drives the
next scan input from QN, and the lockup latches and the output gate do not
invert, so a chain inverts exactly when its length is odd.

The bench runs the steps given in the following table.

===================  ==========================================================================
Step                 Check
===================  ==========================================================================
Start                ``scan_out`` 0 with ``scan_en`` low, before any state is known
Flush                0011 repeating, 16 cycles longer than the longest chain
Walking one          A single 1 among zeros. The edge on which it leaves the chain must equal
                     the reported length, with 8 equal samples on each side of it, and the
                     level around it gives the chain's polarity
Walking zero         A single 0 among ones, checked sample by sample
Fill and gating      Every chain is filled so that ``scan_out`` shows 1, then ``scan_en``
                     falls. Every ``scan_out`` must be 0 within 0.5 ns and stay 0 for 16
                     cycles with ``scan_mode`` high and 16 with it low
===================  ==========================================================================

7.2 Memory BIST
---------------

The bench ``ctp_bist_tb`` (``tb/netlist/ctp_bist_tb.sv``) applies all three
resets together, sends no lookups and no fabric responses, reads IDCODE and
starts a run with BIST_START from the TAP. 300 cycles later it checks that
``BIST_STATUS`` shows running and that the fail bits read 0, and then it
polls ``BIST_STATUS`` over APB until done. The length of
the run is counted in ``clk`` cycles from the TCK edge into Update-DR to the
edge on which every ``l2_req_ready`` is high again, and must be at most
10,000. The fail bits are then read over APB (``BIST_STATUS``,
``BIST_FAIL_LO``, ``BIST_FAIL_HI``) and over the TAP (BIST_STATUS, 40 bits),
and each must equal the expected set exactly. A run with ``+macro_fault``
and ``+macro_fault_path`` sticks bit 0 of every read in one macro, and
``+expect_fail_bit`` gives the bit that must fail. The top-level testbench's
``bist`` run (section 3) is also run on the same netlists, with traffic
around both of its runs and the reference model's checks.

7.3 Runs and results
--------------------

The runs and their figures on the netlists named above are given in the
following table. Times are wall-clock with three simulator threads.

=======================  ====================================================  ==============================================
Target                   Checks                                                Result
=======================  ====================================================  ==============================================
``scan-slice``           The 8 chains of the partition                         Lengths 579 (chains 0 to 6) and 580 (chain 7),
                                                                               7 inverting, as reported, 2,456 cycles, 1.0 s
``scan-top``             The 8 chains of the top and the 32 partition chains   Partition chains as above at every partition,
                         at the top's ports                                    top chains 618 (32, 36) and 619 (33 to 35,
                                                                               37 to 39), 6 inverting, as reported, 2,676
                                                                               cycles, 2.5 s
``bist-netlist``         March C- on all 38 macros from the TAP, all pass      Ports closed at +40, reopened at +2,631, done
                                                                               seen over APB at +2,678 cycles, 1.9 s
                         The same with a stuck bit in the tag array of way 1   Exactly bit 24 (0x0001000000) over APB and the
                         in partition 2                                        TAP, any fail set, 2,630 cycles, 2.5 s
                         The bench's ``bist`` run                              Passes, ports reopened at +2,778 cycles from
                                                                               the bench's start count, 17,313 cycles
                                                                               simulated, 4.2 s
``bist-netlist-macros``  One run for each macro with a stuck bit in it alone   All 38 read exactly their own bit over APB and
                                                                               the TAP, about 90 s in all
=======================  ====================================================  ==============================================

7.4 Bad cases
-------------

Each check is shown failing on a bad input by a target that passes only when
the bench rejects that input for the expected reason. The cases are given in
the following table.

====================  =========================================================  ===========================================
Target                Bad input                                                  Rejection
====================  =========================================================  ===========================================
``scan-slice-bad``    A copy of the partition's netlist, made by                 Exactly chains 3 and 6. Chain 3 loses the
                      ``scripts/cut_scan_link.py``, which traces chain 3 from    walking one (928 mismatching samples), and
                      its port and ties the scan input of its middle flop        chain 6 shows 1 with ``scan_en`` low
                      (290th of 579) to 0, and ties the ``scan_en`` input of
                      chain 6's output gate to 1
``scan-top-bad``      The partition's chain report with chain 5 one flop short,  Exactly chains 5, 13, 21 and 29: the walking
                      made from each stitch's report by                          one leaves one edge later than the report
                      ``tests/cases/scan_chains_bad/make_bad.py``                says, and the polarity differs
``bist-netlist-bad``  The stuck bit of ``bist-netlist``, with all pass expected  Fail bits 0x0001000000 over APB and the TAP
====================  =========================================================  ===========================================

7.5 Limits
----------

The runs are in zero delay, so they show the chains' connections, order,
polarity and gating but no setup or hold time on the shift paths, which the
sign-off timing of the ``shift`` mode covers. The top's placed netlist has no
clock tree, and the lockup latches between its clock branches are exercised
only with every branch in phase. No capture cycle is checked
against expected values, because no test patterns are generated. The macro
models stick bit 0 of every read, so a fault in the write path or the
address decoder of a macro is not modelled. The BIST bench's own runs have no
traffic, so their drain is empty. The drain under traffic is covered by the
bench's ``bist`` run.

8 Per-slice prefetch disables
=============================

ECO 1 (release 1.2) made ``CONTROL[7:4]`` the partitions' prefetch disables
and changed ``ID`` to 0x4354_5002. Release 1.2 carried the change as a patch
to a copy of the RTL, reference model and bench. From release 2.0 it stands
in the RTL, and the bench and reference model are those of release 1.2. The
model takes ``CONTROL[7:4]`` as the partitions' prefetch disables and reads
``ID`` as 0x4354_5002. Every run of release 1.0 passes unchanged on this
RTL, which covers review case DR-17, since each of them writes ``CONTROL``
as 0x1. The runs added for the disables are given in the following table.

=======================  ==============================================================
Run                      What it checks
=======================  ==============================================================
``slice_disable``        Each partition disabled alone and in pairs under the workload:
                         a disabled partition sends no prefetch, the others go on, and
                         every lookup is answered
``control_fields``       Reset value, write and read back of ``CONTROL[7:4]``, the new
                         ``ID``, and ``CONTROL`` writes across a BIST start
``disable_during_send``  A disable set and cleared while a partition sends a region
``dr16``                 A write that clears ``CONTROL[0]`` and disables together
                         (0x0000_0000 over 0x0000_00E1, and 0x0000_00D0 over
                         0x0000_0021) with regions above threshold in the partitions
                         whose disables fall: none of them sends a prefetch
=======================  ==============================================================

The design description holds at most twelve runs, so the four stand in the
top's sign-off configurations as an extra bench. The sign-off command runs
them for coverage and mutants, not in its bench or gate-level checks and
not at a release. ``make disable-netlist-runs`` therefore runs the four on
the final netlists of both levels at 1.052 ns, as one of the checks of
``make signoff`` (review case DR-20), and ``make disable-netlist-runs-bad``
plants in a copy of the final top netlist an enable of partition 1 that
takes only ``prefetch_en_q`` and the disable, without the direct
``CONTROL[0]`` term, on which ``dr16`` must fail with a prefetch from
partition 1 alone. The write pair of review case DR-16 as first stated
(0x0000_00F0 over 0x0000_0011) sets the disable of partition 1 at the same
edge once bits 7:4 are disables, so it cannot show the hazard, and ``dr16``
uses the two pairs above. The control unit bench checks each partition's
enable against its rule at every edge, with all 16 disable values and the
same write pairs.

In release 1.2 the four disable flops were not on a scan chain, so these
runs stood in for scan test of their logic (*Compression-tag prefetcher:
releases 1.1 and 1.2, runs R37 to R45*, section 2.3). In release 2.0 they
are synthesized with the rest of the top and stitched into its chains.

9 Mutants at the 950 MHz grade
==============================

The grade's top configuration runs the bench at 1.052 ns. In its full run
R49 two top mutants survived that the 850 MHz run R50 catches: 31
(``u_apb_bridge.u_request_sync.stage1_q`` inverted) and 104 (the
``state_q[e] == STATE_IDLE`` term of the walker's ``mergeable`` stuck at 1,
so that an entry takes a merge in any state). The bench places its reset
cuts across the APB handshake, and the traffic of its ``bist`` run, in core
cycles counted from ``apb_pclk`` edges, so each core period puts them at
other phases of the 10 ns APB clock. Run by hand on the mutated design of
R49 with the period alone changed, ``reset_core`` fails on mutant 31 at
1.176 ns (a write lost after the cut of step 8) and passes at 1.052 ns.
Under mutant 104 a miss that meets an entry being sent on the fill bus
merges after the bus has taken the entry's targets, and the lookups of its
partition are never answered. ``merge_states`` (section 10) fails that
change made by hand in the RTL at both periods. In run R65, on the RTL of
release 2.1, the command drew the same change as top mutant 105 and it
survived at both grades, beside 90 and 93, so the top gave 30 of 30 and
17 of 20. The drawn mutant changes one walker entry alone, entry 28, in
the unrolled loop, and the walker takes its lowest free entry, so the
sweeps of ``merge_states`` had met entry 0 only. A fourth sweep now holds
the entries below a chosen index with lines whose fabric responses are
held back (section 10); with the change made by hand in entry 28 alone the
run fails, and in the full runs R68 of release 2.2 the top gives 30 of 30
and 18 of 20 at both grades, with survivors 90 and 93.

In R65 the partition gave 27 of 30 and 19 of 20, with survivors 7, 18, 28
and 93. The command describes survivor 28 as "the value after 'if
(send_wanted) begin' stuck at 0, in the logic of u_miss_table.wanted".
It was first read as a wanted mark never cleared after its message, which
``wanted_once`` fails when made by hand in every entry, and the
partition's configurations were given that run (R68) and then its sweep of
the entry index (R69); the mutant survived both. Read in the command's
mutated netlist, it holds the next value of miss entry 3's wanted mark at 0
at every edge, so that entry never asks the walker to take its parked
prefetch, and a lookup behind that prefetch waits for prefetch room.
``parked_invalidate`` shows that change in entry 0 alone. The run
``parked_entries`` (section 10) repeats its first lookup with 1 to 10
demand misses held open below the lookup's entry, and fails at 3 held
with the change made by hand in entry 3. Its verdict in the command's
mutant check is that of run R71 (*Compression-tag prefetcher: release
2.2, runs R67 to R72*). In run R83, on the RTL of release 2.4, the top
gives 30 of 30 and 18 of 20 at both grades, with survivors 90 and 93, and
the partition 27 of 30 and 19 of 20, with survivors 7, 18, 22 and 93.
Mutant 22 holds entry 10's wanted bit at 1 in the partition's prefetch
hold, so a prefetch waits while entry 10 holds any entry of its line. The
run ``prefetch_beside_closed`` (section 10), added for it, places a closed
entry of the prefetched line at each index from 0 to 12. In run R85, with
that run, the partition gives 28 of 30 and 19 of 20 at 850 MHz (survivors
7, 18 and 93) and 28 of 30 and 20 of 20 at the grade (survivors 7 and
18).

A part of the grade also runs at release 1.x's 1.176 ns, so the grade's
top configuration runs ``reset_core`` and ``bist`` there as well, as two
more runs of its extra bench; the bench itself is unchanged. The simulator
takes the first ``+period_ns`` on the command line, so the period that the
sign-off command adds last does not override 1.176. With them the grade's
top gives 30 of 30 and 18 of 20 (run R55), as at 850 MHz; the survivors are
90 and 93, the same as at 850 MHz (section 6.1). Like the disable runs, the
two count for coverage and mutants only and not at a release, where the
design description's twelve runs give 29 of 30 and 17 of 20, within the
limits of 26 and 14.

10 Runs of lookups, prefetches, merges, the fill bus and the BIST drain
=======================================================================

The runs given in the following table check the lookup latency after
installs, prefetches beside hits and waiting lookups, the prefetch filter
over many aging periods, the bound of the BIST drain, the wait of a line on
the fill bus, lookups behind a prefetch closed by an invalidate, merges
into a walker entry in each of its states, and the room that a wanted
message gives, also to each queued prefetch of its line and to no prefetch
sent after its lookup. Like the runs of section 8, they
stand in the extra bench of both top configurations, at 1.052 ns in the
grade's, so the sign-off command runs them for coverage and mutants and not
at a release.

==========================  ==========================================================================
Run                         What it checks
==========================  ==========================================================================
``prefetch_hit_stream``     Aging stopped, threshold 255. Line 0 of a region is installed on slice 0
                            and looked up 40 times, then looked up on every edge for 1,500 cycles
                            while ``HOT_THRESHOLD`` is written 2. Each of lines 1 to 7 must be
                            fetched exactly once, within 300 cycles of the write, while the hits
                            go on
``hit_latency_after_fill``  Prefetch off, fabric latency 8 to 57 cycles. Slice 0 holds two lines
                            in each of 48 sets and looks them up with one request accepted every
                            cycle. A demand miss in one of the other 16 sets is slipped into the
                            stream, and later a region of 8 lines whose line 0 is present is
                            prefetched during it. Every hit accepted after the demand miss is
                            answered, or from 40 cycles after the region's last beat, must be
                            answered in exactly 5 cycles (at least 400 of them), no request
                            cycle may be refused while the slice only hits, and the port must
                            refuse exactly one request cycle for each install slot (1 for the
                            demand fill, 15 for the 8 probes and 7 tag writes of the region)
``prefetch_reserve``        Fabric latency 440 to 500 cycles. Three slices, and then all four,
                            keep two lookups of new lines queued, so that ``WALKER_FREE`` reads 0
                            or 1, while slice 0 makes a region hot and then looks up its lines 1
                            to 7 beside a demand miss of a new line. Then ``DEMAND_RESERVE`` 32
                            and 63, at which no prefetch has room, with a region made hot on
                            slice 1 and its lines 1 to 7 looked up. Each lookup must be answered
                            within 2,000 or 1,200 cycles and within 512 cycles of the demand miss
                            beside it. Last, a BIST run started with prefetches still refused
                            room must reopen the ports within 10,000 cycles
``bist_drain``              Fabric latency 440 to 500 cycles. BIST runs on an idle block, after a
                            chain of 32 walker entries of one line (a lookup and an invalidate
                            on each slice in turn, 8 rounds), with the start held in Update-DR
                            while 16 misses are offered on each slice, and in a worst case: a
                            hot region's prefetches refused room at ``DEMAND_RESERVE`` 40, two
                            chains of 32 entries of two lines and 8 invalidates queued on each
                            slice. Each run must reopen the ports within 10,000 cycles of its
                            TCK edge, and its drain, the run less that on the idle block, must
                            be at most 2,100 cycles
``filter_epoch``            ``AGE_INTERVAL`` 4, 5 and 6, each after a reset, threshold 1, prefetch
                            on. Periods count from the write that starts aging, and four lookups
                            give a region one sample. On slice 0 region A is made hot in the
                            middle of periods 0 and 8, and region B in the middle of periods 1
                            and 17. Lines 1 to 7 must be fetched each time. Early in period 3
                            region C is made hot on slice 1 and then on slice 0, and lines 1 to 7
                            must be fetched for both
``fill_starvation``         Prefetch off, fabric latency 2 to 40 cycles. Slice 0 installs 12 shared
                            lines and keeps three hits of them queued. For 3,500 cycles slices 1
                            to 3 each keep two lookups queued, half to shared lines and half to
                            new lines of their own, so that shared lines are merged for up to
                            three partitions. Every answer must come within 1,940 cycles of the
                            last beat of its line. The run prints ``starvation_max_latency`` and
                            ``starvation_max_fill_wait``
``parked_invalidate``       Fabric latency 440 to 500 cycles, ``DEMAND_RESERVE`` 32, threshold 1,
                            prefetch on. Slice 1 makes a region hot, so that its prefetches wait at
                            the walker, and line 1 of the region is then invalidated on every
                            slice. A lookup of line 1 on slice 1 must be answered within 10,000
                            cycles, and then a lookup of line 2 within 3,000
``parked_load``             Fabric latency 440 to 500 cycles, ``DEMAND_RESERVE`` at its reset value.
                            As in the first part of ``prefetch_reserve``, slices 1 to 3 keep two
                            lookups of new lines queued while slice 0 makes a region hot, and then
                            all four do. Line 1 of the region is invalidated on every slice, and a
                            lookup of it on slice 0 must be answered within 6,000 cycles
``merge_states``            Prefetch off, fabric latency fixed at 12 cycles. Slice 0 misses a line,
                            and slice 1, 2 or 3 misses it 0 to 40 cycles later, so that the second
                            miss meets the walker entry in each of its states. A second sweep does
                            the same with an invalidate of the line on slice 0 after its miss.
                            Last, with prefetch on and threshold 1, slice 0 misses lines 1 to 7 of
                            a region, slice 1 makes the region hot 12 to 32 cycles later (step 2),
                            so that its prefetches meet those entries, and then looks the lines up.
                            Since the walker takes its lowest free entry, these sweeps meet entry 0;
                            a fourth repeats the first with entries 0 to k - 1 held by lines whose
                            fabric responses are held back, for k of 8, 16, 24, 28 and 31, so that
                            the second miss meets entry k in each of its states.
                            Every lookup of a trial must be answered within 400 cycles, so a merge
                            into an entry that is complete, being sent or invalidated is caught.
                            The run takes about 47,900 cycles
``parked_entries``          The first lookup of ``parked_invalidate`` again, with 1 to 10 demand
                            misses of slice 1 held open below the lookup's own miss entry, a core
                            reset between trials, so that the wanted mark that must release the
                            parked prefetch is set in each entry from 1 to 10 in turn. The lookup
                            must be answered within 10,000 cycles. With 11 held the lookup was not
                            answered while the bench's fabric held those misses beyond its
                            512-cycle latency, which the entry count explains (not traced
                            further). The run takes about 36,000 cycles
``wanted_once``             Slice 0 makes a region hot while the fabric holds line 4, and line 4 is
                            then invalidated and looked up, so that its new demand entry sends a
                            demand miss and then one wanted message. A lookup of a cold line on the
                            same slice must be fetched and answered within 300 cycles while line 4
                            is still held, so a wanted message that is sent again and again, and
                            holds back the partition's later demand misses, is caught. A demand
                            miss takes the lowest free miss entry, so the trial is made with 0 to
                            12 demand misses of slice 0 held open below line 4's entry, a core
                            reset between trials; 12 is the most, since the partition accepts a
                            lookup only while two of its 16 entries are free. The run takes about
                            36,600 cycles
``wanted_room``             Fabric latency 495 to 505 cycles, ``DEMAND_RESERVE`` at its reset value,
                            threshold 255. Slice 0 counts region R to 4, and slices 1 to 3 hold 24
                            walker entries with demand misses, so that 8 are free. With the
                            threshold at 2, slice 0 queues lines 0 to 3 of R as prefetches, looks
                            up line 1, and 30 cycles later slices 1 to 3 offer five demand misses
                            of new lines. Until the first of the 24 lines comes back, only line 1
                            of R may be fetched, ``WALKER_FREE`` must read 2 once the five misses
                            are in, and each of them must reach the fabric within 64 cycles of
                            its acceptance (13 to 20 seen). The run takes about 2,760 cycles
``wanted_again``            Fabric latency 4 to 30 cycles, ``DEMAND_RESERVE`` 32. Slice 0 has lines 0
                            to 3 of a region queued as prefetches, looks up lines 1 to 4 and leaves
                            lines 0, 5, 6 and 7 queued. An invalidate closes line 0's prefetch
                            entry, and after an aging pass a lookup of line 5 lets line 0 be sent
                            again (``EVT_PREFETCHES`` up by exactly 4, 8 and 9 at the three
                            steps). The lookup of line 0 joins the second prefetch's entry and must
                            be answered within 600 cycles (81 seen), line 0 must be fetched twice,
                            and lines 6 and 7 never. The run takes about 3,300 cycles
``wanted_again_demand``     As ``wanted_again``, with a second invalidate of line 0 before its
                            lookup, which then opens a demand entry behind both closed prefetch
                            entries. The lookup must be answered within 600 cycles (121 seen),
                            line 0 must be fetched three times, and lines 6 and 7 never. The run
                            takes about 3,350 cycles
``wanted_before_prefetch``  Fabric latency 4 to 30 cycles, ``DEMAND_RESERVE`` 32. Slice 0 has
                            lines 0 and 1 of a region queued as prefetches, slices 1 to 3 hold all
                            32 walker entries with demand misses that the fabric holds, and four
                            demand misses of slice 0 take its demand credits. A lookup of line 1
                            joins line 1's prefetch entry, so its wanted message waits. An
                            invalidate closes that entry and an aging pass issues the region
                            again, so a second prefetch of line 1 is due. Once the fabric lets go,
                            the lookup must be answered within 3,000 cycles (1,738 seen), line 1
                            must be fetched once and line 0 never. The run takes about 4,300
                            cycles
``prefetch_beside_closed``  Slice 0 holds k demand misses open and a demand entry of line 1 of a
                            region above them, at miss entry k, while the fabric holds the lines.
                            An invalidate closes that entry and the region then turns hot. No
                            wanted message is due, so all eight lines of the region must be sent
                            as prefetches while the closed entry waits. The trial is made for
                            k = 0 to 12, with a core reset between trials. The run takes about
                            20,900 cycles
==========================  ==========================================================================

The drains measured on the RTL at 1.052 ns are given in the following
table. The run on the idle block reopened the ports 2,598 cycles after the
TCK edge.

========================================  ======================
Case                                      Drain (cycles)
========================================  ======================
Chain of 32 entries of one line           784
16 misses on each slice                   904
Worst case                                1,107
========================================  ======================

The worst bench drain stays well below the bound of 2,100, which sums the
serial worst case of each part of the drain (specification, section 5.2),
since no run lines those parts up.

In ``fill_starvation`` the longest wait from the last beat of a line to an
answer was 126 cycles (148 under Verilator), against the bound of 1,940.

The prefetch sweep of ``merge_states`` depends on when the slice samples
and ranks the region, so a change to that timing can move its prefetches
off the states of the entries that they are meant to meet. The miss sweep
does not depend on it, and alone catches mutant 104 (section 9).
