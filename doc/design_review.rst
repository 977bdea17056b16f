.. ============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ============================================================================

======================================
Compression-tag prefetcher: design review
======================================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below was shown on
a concrete case. A second reading of the plan and the requirements gave six
more cases (R2-1 to R2-6), taken into the design before its RTL was written.
The fix is the one now in the specification. The last column names the test,
model property or run that covers the finding. A cover marked *open* has not
been run yet.

2 Findings
==========

The findings, their severity, fix and cover are given in the following table.
Bench runs are runs of the top-level testbench, selected by ``+test=NAME``.
Model properties are those of the two protocol models (see *Protocol models*).

=====  ========  ==============================================  ==============================================  =====================================
ID     Severity  Failing case                                    Fix                                             Cover
=====  ========  ==============================================  ==============================================  =====================================
DR-1   high      A reset of one side of the APB or BIST start    Both halves of every handshake are reset when   Bench runs ``reset_core``,
                 handshake replays, drops or invents a           either domain resets, through a synchronized    ``reset_apb``, ``reset_jtag``,
                 transfer (a core reset mid-transfer makes the   copy of the other domain's reset.               ``reset_all`` (reset edge swept over
                 APB side see a stale acknowledge).              ``apb_pready`` stays low while the core is in   every cycle of an APB transfer).
                                                                 reset. Minimum reset lengths cover the
                                                                 synchronizers.
DR-2   high      BIST started from the TAP runs on the live      A start holds every ``l2_req_ready`` low, stops Bench run ``bist`` (start under
                 cache, so lookups read March patterns and old   prefetch and drains the walker, fill buffer     traffic, lookups checked after it).
                 lines hit with tag 0.                           and fabric. The functional state is cleared
                                                                 after the run, results are kept.
DR-3   high      Valid and ready with a register at both ends    Credits on every registered link between the    Bench run ``random`` with fabric and
                 lose transfers when the receiver fills.         top and a partition. A merged fill goes out     fill back-pressure. Model property
                                                                 only when every target holds a credit.          *credits bounded* (line-fill model).
DR-4   high      Fill data writes that yield to lookups starve   Data banks interleaved by word. All four banks  Bench run ``dr_cases`` (full-rate
                 and stop the shared fill bus.                   are written in the L3 slot that the fill's own  lookups on one bank during fills).
                                                                 tag write leaves empty.                         Pipeline model.
DR-5   high      A line becomes valid before its data is in the  The valid bit is set in the cycle of the four   Pipeline model property *hit returns
                 bank, so a hit returns the evicted line's       data writes. A lookup to the line meanwhile     last installed word*. Bench scoreboard
                 word.                                           misses and waits on its miss entry.             on every run.
DR-6   high      A request after an invalidate gets data         An invalidate closes the pending entry. The     Line-fill model property *no stale
                 fetched before the invalidate, within one       walker never merges a miss into a fetch sent    data*. Bench run ``dr_cases`` (both
                 partition or across partitions.                 before an invalidate of that line.              orders).
DR-7   high      The throughput floor ignored merged fills and   A demand fill needs no probe, the workload      Bench run ``workload``
                 the install probe.                              uses disjoint slice streams, and the bench      (``FIGURE lookups_per_kcycle``,
                                                                 prints installs beside lookups. R2-3 later put  ``FIGURE installs_per_kcycle``).
                                                                 a probe before every install, which the floor
                                                                 of two cycles per install already allows.
DR-8   high      The top's M8 mesh cannot reach the partitions'  Vertical M7 straps over each partition join    Top power grid, ``grid`` and ``ir``
                 M6 supply pins, since both layers run           its M6 pins to M8, with a V6 cut pitch that     checks. *Open*: the top is not routed
                 horizontally.                                   meets the spacing rule.                         yet.
DR-9   high      The 4.5 ns scan and APB budgets cannot close    No test clock mux. ``apb_pclk`` stays a 10 ns   Sign-off timing in all four modes at
                 against the 1.176 ns clock.                     clock in every mode. Every ``scan_out`` is      both levels. *Open*: placed timing
                                                                 gated by ``scan_en``.                           only so far.
DR-10  medium    The prefetch filter drops the prefetch of every Each filter entry holds one bit per partition.  Bench run ``prefetch_flood``.
                 partition after the first.                      A prefetch is dropped only if its own bit is
                                                                 set.
DR-11  medium    ``l2_req_ready`` falls too late when the miss   Ready falls while the free entries or free      Bench run ``dr_cases``
                 table fills.                                    waiter slots are no more than the requests      (back-to-back misses). Pipeline model.
                                                                 accepted and not yet decided.
DR-12  medium    A prefetch refused at the head of a shared      Separate credits and queues for demand misses,  Bench run ``prefetch_flood``.
                 miss port blocks the demand miss behind it.     prefetches and invalidates.
DR-13  medium    The aging sweep can overwrite an update, or     Every read of a counter row takes the value of  Pipeline model property *no lost
                 the other way round.                            any write to that row still in flight.          count*. Counter table unit bench.
DR-14  medium    The top's macros cannot face the walker in the  Superseded by R2-4: macros stay upright and     Top global-route overflow and
                 strip when rotated.                             stand in the centre channel.                    placement picture. *Open*.
R2-1   high      A prefetch in flight installs a line            A prefetch opens a miss entry in the partition, Line-fill model property *no stale
                 invalidated before it returns, because a        which an invalidate closes like a demand        data*. Bench run ``dr_cases``.
                 prefetch had no pending entry.                  entry, so its fill installs nothing. The
                                                                 walker sends a cancel for each prefetch that
                                                                 it does not fetch.
R2-2   high      Two fills of one line cannot be told apart, so  The walker holds back a second fetch of a line  Line-fill model. Bench run
                 an older fill can answer the newer miss.        until the first has been delivered, and each    ``dr_cases`` (both return orders).
                                                                 fill serves the oldest entry of its line.
R2-3   high      A demand fill without a probe can put one line  Every install probes the set first. A present  Pipeline model property *one way per
                 in two ways.                                    line is not installed again.                    line*.
R2-4   high      Six SRAMs were to be rotated by 90 degrees,     Macros only in R0, R180, MX and MY. The counter Floorplan check script (macro
                 which a FinFET process does not allow.          table stands upright at the partition's south   orientation).
                                                                 edge. The filter and fill buffer stand
                                                                 upright in the centre channel of the top.
R2-5   high      Fabric responses from before a core reset fill  After each core reset the walker sends no       Bench run ``reset_core`` (fabric
                 new miss entries.                               request and discards every response for 640     answers old requests across the
                                                                 cycles.                                         reset).
R2-6   medium    With TCK stopped, a core reset or power-up can  The TAP and the TCK half of the start           Control unit bench (TCK stopped
                 start memory BIST, and ``jtag_trst_n`` needs    handshake use asynchronous-clear flops,         around a core reset). Bench run
                 TCK edges to act.                               cleared by ``jtag_trst_n`` or ``rst_n``.        ``reset_all``.
=====  ========  ==============================================  ==============================================  =====================================
