.. ============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ============================================================================

=========================================
Compression-tag prefetcher: design review
=========================================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below was shown on
a concrete case. A second reading of the plan and the requirements gave six
more cases (R2-1 to R2-6), taken into the design before its RTL was written.
The plan of releases 1.1 (spare cells) and 1.2 (the first metal-only ECO)
was read in the same way and gave DR-15 to DR-17, and the plan of release
2.0, the 950 MHz speed grade, gave DR-18 to DR-20.
The fix is the one now in the specification. The last column names the test,
model property or run that covers the finding. A cover marked *open* has not
been run yet.

2 Findings
==========

The findings, their severity, fix and cover are given in the following table.
Bench runs are runs of the top-level testbench, selected by ``+test=NAME``.
Model properties are those of the two protocol models (see *Compression-tag
prefetcher: protocol models*).

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DR-1
     - high
     - A reset of one side of the APB or BIST start handshake replays, drops or invents a transfer (a core reset mid-transfer makes the APB side see a stale acknowledge).
     - Both halves of every handshake are reset when either domain resets, through a synchronized copy of the other domain's reset. ``apb_pready`` stays low while the core is in reset. Minimum reset lengths cover the synchronizers.
     - Bench runs ``reset_core``, ``reset_apb``, ``reset_jtag`` and ``reset_all`` (reset edge swept over every cycle of an APB transfer). Control unit bench (each reset at every offset of an APB write and of the BIST start handshake).
   * - DR-2
     - high
     - BIST started from the TAP runs on the live cache, so lookups read March patterns and old lines hit with tag 0.
     - A start holds every ``l2_req_ready`` low, stops prefetch and drains the walker, fill buffer and fabric. The functional state is cleared after the run and the results are kept.
     - Bench runs ``bist`` and ``bist +macro_fault`` (start under traffic, lookups checked after it, an injected fault seen as its fail bit over the TAP and APB).
   * - DR-3
     - high
     - Valid and ready with a register at both ends lose transfers when the receiver fills.
     - Credits on every registered link between the top and a partition. A merged fill goes out only when every target holds a credit.
     - Bench runs ``random`` (two seeds, fabric back-pressure). Walker unit bench (fill credit back-pressure, no lost beat). Line-fill model (credits bounded, every line finds a line buffer slot).
   * - DR-4
     - high
     - Fill data writes that yield to lookups starve and stop the shared fill bus.
     - Data banks interleaved by word. All four banks are written in the L3 slot that the fill's own tag write leaves empty.
     - Bench run ``dr_cases`` (full-rate lookups on one line's bank during fills). Partition unit bench (946 lookups and 55 installs per 1,000 cycles on one bank in ``make units`` on commit 6d16f72). Tag pipeline model.
   * - DR-5
     - high
     - A line becomes valid before its data is in the bank, so a hit returns the evicted line's word.
     - The valid bit is set in the cycle of the four data writes. A lookup to the line meanwhile misses and waits on its miss entry.
     - Tag pipeline model (every hit returns the word last installed). Partition unit bench assertion. Bench scoreboard on every run.
   * - DR-6
     - high
     - A request after an invalidate gets data fetched before the invalidate, within one partition or across partitions.
     - An invalidate closes the pending entry. The walker never merges a miss into a fetch sent before an invalidate of that line.
     - Line-fill model (no stale data). Bench run ``dr_cases`` (invalidate between two misses, both fabric return orders). Partition unit bench.
   * - DR-7
     - high
     - The throughput floor ignored merged fills and the install probe.
     - A demand fill needs no probe, the workload uses disjoint slice streams, and the bench prints installs beside lookups. R2-3 later put a probe before every install, which left no margin once the workload held the walker at 250 fills per 1,000 cycles (3,500 lookups at most, with no bubble). The probe is again taken by prefetch fills alone, as M6 of the tag pipeline model allows (R2-3).
     - Bench run ``workload``: lookups and installs per 1,000 cycles (see the README). Tag pipeline model with demand fills unprobed.
   * - DR-8
     - high
     - The top's M8 mesh cannot reach the partitions' M6 supply pins, since both layers run horizontally.
     - Vertical M7 straps over each partition, 0.544 um at a 2.7 um pitch, join its M6 pins to the M8 mesh, with a V6 cut pitch that meets the spacing rule.
     - Top power grid check at placement (every shape on VDD and VSS connected). Sign-off ``ir`` on the routed top of run R15: 1.354% on VDD and 1.577% on VSS against the top's 1.8%, the worst point on ``u_slice2``'s line of M6 pins. *Open*: sign-off ``grid`` on that top, in its full sign-off run. ``drc`` is listed as a fault of the command, with the own check ``make drc-black-boxes`` standing in (every M4.W.3 marker must lie in a fake SRAM inside a partition).
   * - DR-9
     - high
     - The 4.5 ns scan and APB budgets cannot close against the 1.176 ns clock.
     - No test clock mux. ``apb_pclk`` stays a 10 ns clock in every mode. Every ``scan_out`` is gated by ``scan_en``.
     - Placed timing in all four modes at both levels with each mode's own constraints (``make report-modes``: setup met everywhere). *Open*: sign-off timing on routed layouts.
   * - DR-10
     - medium
     - The prefetch filter drops the prefetch of every partition after the first.
     - Each filter entry holds one bit per partition. A prefetch is dropped only if its own bit is set.
     - Bench run ``prefetch_flood``. Walker unit bench (filter partition bits).
   * - DR-11
     - medium
     - ``l2_req_ready`` falls too late when the miss table fills.
     - Ready falls while the free entries or free waiter slots are no more than the requests accepted and not yet decided.
     - Bench run ``dr_cases`` (back-to-back misses that fill the entries). Tag pipeline model (a missing lookup always finds an entry and a slot). Partition unit bench.
   * - DR-12
     - medium
     - A prefetch refused at the head of a shared miss port blocks the demand miss behind it.
     - Separate credits and queues for demand misses, prefetches and invalidates.
     - Bench run ``prefetch_flood``. Walker unit bench (reserve against a prefetch flood).
   * - DR-13
     - medium
     - The aging sweep can overwrite an update, or the other way round.
     - Every read of a counter row takes the value of any write to that row still in flight.
     - Tag pipeline model (no lost count). Counter table unit bench (1,054 and 1,237 bypasses in each order on the row being swept in ``make units`` on commit 6d16f72).
   * - DR-14
     - medium
     - The top's macros cannot face the walker in the strip when rotated.
     - Superseded by R2-4: the macros stay upright. The filter stands in the centre channel against ``u_slice2``. The fill buffer stands in the east end zone, centred under the east end's lower VSS bump, with a lane of at least 17.28 um (44.5 um) before its pin edge, since in the centre channel the router left about 300 markers at its pins (0.144 um pitch, 3 um of free channel).
     - Routed top, runs R11 and R15: no global route overflow at a 21.6 um strip and 0 router markers.
   * - DR-15
     - high
     - Spare flops marked ``dont_touch`` stop the clock tree builder, so neither level of release 1.1 reaches routing.
     - Only the spare gates are ``dont_touch``. The spare flops are left free, and their clock pin, tied low, keeps them off the clock tree and the scan chains.
     - Flow of release 1.1 to GDS at both levels, with the sign-off command's structure and clocks checks (runs R38 and R39).
   * - DR-16
     - medium
     - With per-slice enable bits ANDed with the lagging ``prefetch_en_q``, one ``CONTROL`` write that clears bit 0 and sets a slice's enable (0x0000_00F0 over 0x0000_0011) enables that slice for one cycle, and a prefetch goes out.
     - Each partition's ``cfg_prefetch_en`` also takes ``CONTROL[0]`` directly. From release 1.2 the field holds disables rather than enables, so 0x0000_00F0 over 0x0000_0011 sets slice 1's disable at the same edge and cannot show the hazard. With disables, the pairs that show it clear bit 0 and a slice's disable in one write, such as 0x0000_0000 or 0x0000_00D0 over 0x0000_0021 for slice 1.
     - Bench run ``dr16`` (0x00 over 0xE1 for slices 1 to 3, and 0xD0 over 0x21 for slice 1, each with regions above threshold in the slices being enabled). Release 1.2: runs R40 and R42, seen to fail on an enable that lags ``CONTROL[0]``. Release 2.0: the same run on the RTL in every sign-off run, and on the final netlists in ``make disable-netlist-runs``, whose failing case ``disable-netlist-runs-bad`` plants a lagging enable in the netlist (DR-20).
   * - DR-17
     - medium
     - Enables that reset to 1 are cleared by every write of 0x1 in the style of release 1.0, so all prefetching stops.
     - The field holds per-slice disables that reset to 0, so ``CONTROL`` still resets to 0x0000_0001 and a write of 0x1 keeps every slice enabled.
     - Every bench run of release 1.0 passes unchanged on the RTL of release 1.2, and run ``slice_disable`` sets each disable alone and in pairs. Runs R40 and R42.
   * - DR-18
     - low
     - The plan put an L2 port path's loss at the 950 MHz grade at 50 ps, where it is the period less the outside delay, 74 ps, all of it inside the partition, so a partition L2 path at +60 ps in the 850 MHz sign-off would miss by 14 ps.
     - The loss is stated as 74 ps for ``l2_*`` and 62 ps for ``fab_*``, and the partition's L2 budgets at the grade are derived again from 420 ps and the top's wire as measured on the routed top: 575 ps in and 495 ps out (*Compression-tag prefetcher: timing constraints*, section 2.1).
     - The port budget checks of the grade's partition and top runs (R47, R49, R52), and flat timing across the levels in every mode at both corners and both grades (``make flat-timing`` and ``make flat-timing-950``, R52).
   * - DR-19
     - medium
     - The lock of the 950 MHz grade, with the grade's limits and the bench of release 1.2, fails the lock check of releases 1.0 to 1.2 on their own commits, so their verdicts cannot be reproduced beside the current lock.
     - The 850 MHz limits stay unchanged. An older release is rebuilt and judged from its own commit, and its verdicts stand in the runs of its time.
     - The README's release table names the commit and the runs of each release, and says that an older release's lock check matches only the lock of its time.
   * - DR-20
     - low
     - ECO 1's four runs stand outside the twelve of the design description, so the command runs them on the RTL alone, and none of the twelve exercises the disables, which release 2.0 synthesizes and scans, so a netlist fault in the DR-16 path would pass every release check.
     - The project's own run of the four on the final netlists of release 2.0 is one of the checks of ``make signoff``, with a failing case.
     - ``make disable-netlist-runs`` and ``make disable-netlist-runs-bad`` in ``make signoff`` (R52).
   * - R2-1
     - high
     - A prefetch in flight installs a line invalidated before it returns, because a prefetch had no pending entry.
     - A prefetch opens a miss entry in the partition, which an invalidate closes like a demand entry, so its fill installs nothing. The walker sends a cancel for each prefetch that it does not fetch.
     - Line-fill model (no stale data, with prefetches). Partition unit bench (prefetch, cancel and a lookup that meets the cancel). Bench run ``dr_cases``, case invalidate of a prefetch in flight (8 of 8 invalidates met the prefetch in flight).
   * - R2-2
     - high
     - Two fills of one line cannot be told apart, so an older fill can answer the newer miss.
     - The walker holds back a second fetch of a line until the first has been delivered, and each fill serves the oldest entry of its line whose miss was sent.
     - Line-fill model. Walker unit bench (second fetch held back, fills delivered in order). Bench run ``dr_cases`` (both fabric return orders).
   * - R2-3
     - high
     - A demand fill without a probe can put one line in two ways.
     - A prefetch opens no entry beside an open entry of its line, nor in a cycle in which a miss of its line is in L2, so a demand entry's line is absent until its own install. Prefetch fills probe the set first and install nothing if the line is present. Tag writes are spaced so that each victim sees the earlier installs.
     - Tag pipeline model (no line in two ways, counterexamples TP-4 without the prefetch rule and TP-8 without the spacing). Partition unit bench (invalidates swept across a demand install).
   * - R2-4
     - high
     - Six SRAMs were to be rotated by 90 degrees, which a FinFET process does not allow.
     - Macros only in R0, R180, MX and MY. The counter table stands upright at the partition's south edge. The filter stands upright in the centre channel of the top. The fill buffer stands upright in the east end zone under the east end's lower VSS bump, where a lane of at least 17.28 um before its pins and an M5 blockage over its pin column let the router reach pins at a 0.144 um pitch without markers.
     - Floorplan check script (macro orientation), seen to fail on a bad input.
   * - R2-5
     - high
     - Fabric responses from before a core reset fill new miss entries.
     - After each core reset the walker sends no request and discards every response for 640 cycles.
     - Bench run ``reset_core`` (the fabric model answers old requests across the reset). Walker unit bench (discard window).
   * - R2-6
     - medium
     - With TCK stopped, a core reset or power-up can start memory BIST, and ``jtag_trst_n`` needs TCK edges to act.
     - The TAP and the TCK half of the start handshake use asynchronous-clear flops, cleared and released by ``jtag_trst_n`` or ``rst_n`` without a TCK edge.
     - Control unit bench (TCK stopped around a core reset with the TCK half left at 1). Bench run ``reset_jtag`` (first scan after the reset, TCK stopped during it).
