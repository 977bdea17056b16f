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
Watchdog            Every run ends with ``BENCH FAIL`` after a cycle limit set per run.
==================  ===========================================================================

A run is chosen with ``+test=NAME`` and seeded with ``+seed=N``. It ends with
the line ``BENCH PASS``, or with ``BENCH FAIL`` and the first error. It stops
after 20 errors. Each run also prints ``FIGURE cycles N``.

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

2.2 Checks on every run
-----------------------

The model checks the rules given in the following table on every run.

==============================================================  ==================
Rule                                                            Specification
==============================================================  ==================
Each lookup gets exactly one response with its ID on its        section 4.1, 4.2
slice. A response to an invalidate or an unknown ID fails.
The tag word is legal as in 2.1.                                section 4.2
No second fetch of a line while one is in flight.               section 4.4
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

3 Runs
======

The runs are listed in the following table with the design review findings
and the cases of the specification, section 4.4, that they cover.

====================  ==========================================================  ==========  ==========================================
Run                   Checks                                                      Findings    Section 4.4 cases
====================  ==========================================================  ==========  ==========================================
``workload``          Four disjoint streams at full rate, prefetch off. Each      DR-7        Two lookups to one present line
                      line gets one early lookup that misses and 15 that hit.
                      Window of 4,000 cycles after the discard window. Prints
                      ``lookups_per_kcycle`` and ``installs_per_kcycle``; fails
                      below 3,500. Each line fetched once, ``EVT_INSTALLS``
                      equals the fetches, ``EVT_LOOKUPS`` the accepted lookups.
``random``            Shared pool of three regions and six lines of one set,      DR-3, DR-6  Merges, invalidates of present and
                      invalidates, idle cycles, fabric back-pressure and                      pending lines, fill of a present line
                      out-of-order beats, prefetch on with threshold 3.
                      Counters and ``WALKER_FREE`` after drain.
``reset_core``        ``rst_n`` in mid-traffic with long fabric latencies, an     DR-1        APB access during a core reset
                      APB write started inside the reset, a second reset
                      inside the discard window. Register reset values, the
                      write carried out after the reset, stale beats never
                      used.
``reset_apb``         ``apb_presetn`` cutting reads in six successive cycles      DR-1
                      and one write; a read in the first cycle after each
                      reset; register file kept.
``reset_jtag``        ``jtag_trst_n`` with TCK stopped in mid-scan, then a scan   DR-1        BIST start during traffic
                      on the first TCK cycle; reset during a BIST_START scan
                      (no run); reset during a run (run goes on, once).
``reset_all``         Resets together from the start state, staggered both        DR-1
                      ways, together in mid-traffic; each reset swept over
                      every cycle of an APB read and an APB write.
``bist``              Start from the TAP during traffic, second start ignored,    DR-2        BIST start during traffic
                      ports closed, status over TAP and APB, done within
                      10,000 cycles, all pass, results kept, lookups after
                      the run fetched anew.
``bist`` with         Fault in ``fakeram7_256x32``: exactly bit 36 over APB and   DR-2
fault                 the TAP, any-fail set.
``apb``               Every register: reset value, read and write of each         DR-1
                      field, low address bits ignored, read-only registers,
                      six unmapped addresses with ``pslverr``, counters
                      counted and cleared, ``WALKER_FREE`` with one held
                      fetch, ``CONTROL.hold``.
``prefetch_flood``    Four hot regions in two to four slices each, threshold 2,   DR-10,      Demand miss against prefetches,
                      no aging in the run, cold demand misses at one in eight.    DR-12       prefetch of a region already fetched
                      Lines 2 to 7 of each hot region fetched at least once
                      and at most once per hot slice; every demand answered.
``dr_cases``          Directed cases given in the following table.                DR-4,       see below
                                                                                  DR-5,
                                                                                  DR-6,
                                                                                  DR-11
====================  ==========================================================  ==========  ==========================================

The directed cases of ``dr_cases`` run with prefetch off unless stated, in the
order given in the following table.

====================================  ===================================================================
Case                                  Check
====================================  ===================================================================
Hit latency                           A hit is answered 5 edges after it is accepted, four hits to one
                                      line in order; ``EVT_LOOKUPS``, ``EVT_HITS``, ``EVT_INSTALLS`` exact.
Two lookups to one absent line        One fetch, both answered.
Merge across slices                   Four slices miss one line held by the fabric: one fetch.
Invalidate between two misses         First fetch held past the invalidate and the second misses: no
                                      second fetch while the first is in flight, later lookups answered
                                      from the second. Then the invalidate swept over the first fill's
                                      return in 3-cycle steps, an invalidate of a present line (exactly
                                      two fetches), and invalidate and lookup on two slices in one cycle.
Lookup during install                 A fifth line installed into a full set among full-rate lookups to
                                      all five lines (DR-5, lookup against a fill in the same set).
Bank at full rate during fills        Each slice streams word 0 of a present line with a miss in every
                                      16 requests; every miss answered within 600 cycles (DR-4).
Miss entries and waiter slots full    40 back-to-back misses on one slice, 40 lookups to one held line
                                      on another: all answered, one fetch for the held line (DR-11).
Cancelled prefetch with waiters       Prefetch on, threshold 1: a hot region is fetched, invalidated,
                                      and looked up again; every lookup answered from a new fetch.
====================================  ===================================================================

The sign-off configuration runs the bench with the following plusargs:
``+test=workload``, ``+test=random +seed=1``, ``+test=random +seed=7``,
``+test=reset_core``,
``+test=reset_apb``, ``+test=reset_jtag``, ``+test=reset_all``, ``+test=bist``,
``+test=bist +macro_fault=fakeram7_256x32``, ``+test=apb``,
``+test=prefetch_flood`` and ``+test=dr_cases``. All twelve take about 4 s
in Verilator.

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
Workload stream                             One new line every 16 lookups per slice. The stated figure of
                                            3,500 assumes 250 installs per 1,000 cycles, which a stream
                                            of 14 lookups per line would ask for with no margin.
Write cut by a reset                        Either the old or the new value is accepted. A read cut by the
                                            core reset may return the old or the reset value.
Unused register bits                        Read as 0. Writes to read-only registers change nothing and
                                            return no ``pslverr``.
Aging period of the filter                  ``AGE_INTERVAL`` of 0xFFFF keeps the run inside one period.
==========================================  =================================================================

5 Not checked
=============

The following is not checked by any run: counter wrap at 2^32 and a count
meeting a clearing write in the same cycle; that an APB access during a core
reset is carried out exactly once (a repeated write of the same value cannot
be seen at the ports); whether a lookup ever waited on a prefetch that the
walker cancelled, and an invalidate meeting a prefetch in flight, which the
ports do not show; fill and miss credits inside the block (DR-3), which are
covered only through lost responses; the aging sweep against counter updates
(DR-13); scan, and the budgets and floorplan findings (DR-8, DR-9, DR-14),
which belong to the sign-off checks; the ``+macro_fault`` mapping for macros
other than the filter, and for instance paths below a partition.
