.. ============================================================================
.. interface.rst  Ports, registers and ordering rules of the prefetcher
.. ============================================================================

=====================================================
Compression-tag prefetcher: ports and registers
=====================================================

1 Design
========

The compression-tag prefetcher answers tag lookups for the four L2 slices of
one memory partition, counts accesses per 64 KB region, ranks the hot regions
and fetches their tag lines from the fabric ahead of use. It is built as four
copies of the partition ``ctp_slice`` (instances ``u_slice0`` to ``u_slice3``,
one per L2 slice) and the top ``ctp_top``. This document gives every port and
register, as seen from outside the block and at the partition boundary, with
the outcome wherever two requests meet on one address or resource.

Addresses are 47-bit byte addresses. The fields used by the block are given
in the following table.

========================  ===========  ==========================================
Field                     Bits         Use
========================  ===========  ==========================================
Line address              addr[46:13]  34 bits, one 256-bit tag line (8 KB)
Region number             addr[46:16]  31 bits, eight tag lines (64 KB)
Word index                addr[12:11]  tag word (2 KB) within the line
Set index                 addr[18:13]  64 sets of the tag cache
Tag                       addr[46:19]  28 bits, held in the tag arrays
Line within region        addr[15:13]  0 to 7
========================  ===========  ==========================================

2 Clocks and resets
===================

The block has three clocks, each asynchronous to the others. They are listed
in the following table.

==============  ===========  ==========================================================
Clock           Period       Domain
==============  ===========  ==========================================================
``clk``         1.176 ns     all of the partitions, walker, fill path, register file,
                             BIST controller
``apb_pclk``    10 ns        APB side of the APB bridge
``jtag_tck``    40 ns        TAP and the TCK side of the BIST start handshake
==============  ===========  ==========================================================

Each clock has its own reset. The behaviour of each reset alone and its minimum
length are given in the following table. A reset shorter than its minimum
length leaves the block undefined. Resets may be asserted and released in any
order and at any time, also together.

=================  ======  =================  ======================================================
Reset              Active  Minimum length     Effect
=================  ======  =================  ======================================================
``rst_n``          low     64 ns, and at      Clears every ``clk`` register: tag cache valid bits,
                           least 40 ``clk``   miss tables, rankers, counters' pipelines, walker,
                           cycles with        fill bus, register file (configuration to reset
                           ``clk`` running    values, event counters and BIST results to 0).
                                              Clears the TCK half and the APB half of each
                                              handshake. SRAM contents are kept and are
                                              not trusted afterwards.
``apb_presetn``    low     64 ns, and at      Clears the APB side of the bridge and the ``clk``
                           least 4            half of its handshake. The register file is kept.
                           ``apb_pclk``
                           cycles, with
                           ``clk`` running
``jtag_trst_n``    low     64 ns with         Clears the TAP (Test-Logic-Reset, IDCODE selected)
                           ``clk`` running;   and both halves of the BIST start handshake.
                           needs no           A BIST run in progress goes on.
                           ``jtag_tck`` edge
=================  ======  =================  ======================================================

The core reset is synchronized once at the top and then travels as a
synchronous reset through one register stage at the top and one in each
partition, so every ``clk`` register leaves reset on the same edge. That edge
comes 4 ``clk`` cycles after ``rst_n`` rises. The TAP and the TCK half of the
BIST start handshake use flip-flops with an asynchronous clear, so that
``jtag_trst_n`` or ``rst_n`` clears them while ``jtag_tck`` is stopped.

``apb_presetn`` and ``jtag_trst_n`` reach the ``clk`` halves of their
handshakes through a synchronizer and two more register stages, as the core
reset does. Each ``clk`` half therefore clears on one ``clk`` edge, the third
or fourth after the assertion, and leaves reset on the fourth ``clk`` edge
after the release. The other half clears at once. A ``clk`` half takes a
transfer one register stage after its synchronizer and only while its reset
is off, so the toggle that the other half's clear leaves is never taken as a
transfer.

No port accepts a transfer while the logic behind it is in reset:

* ``l2_req_ready`` falls within 2 ns of the assertion of ``rst_n``, without a
  clock edge, and
  stays low until the core has left reset. Responses to lookups accepted
  before the reset may still appear in the first four cycles of the reset.
  The walker's fabric ports close at the third edge.
* ``fab_rsp_ready`` and ``fab_req_valid`` are low while the core is in reset.
* ``apb_pready`` falls at the first ``apb_pclk`` edge after ``apb_presetn``
  or ``rst_n`` is asserted, and stays low while either is asserted or the
  core is in reset. A transfer whose ``apb_pready`` is already high completes
  at that edge, and took effect before the reset. Any other transfer in
  progress during a core reset completes after the core has left reset, so
  that a write leaves its value and a read returns the register as it is
  after the reset. Any other transfer cut by ``apb_presetn`` is abandoned by
  the master, and has taken effect at most once. The APB side leaves reset 2
  ``apb_pclk`` edges after both resets have ended.
* The TAP leaves reset as soon as ``jtag_trst_n`` and ``rst_n`` have both
  ended, without a ``jtag_tck`` edge, so the first TCK cycle after a reset is
  a TAP cycle. TMS must be high, or TCK stopped, while a reset ends.

Fabric responses can still be in flight when ``rst_n`` is asserted. After each
core reset the walker sends no fabric request for 640 cycles (the fabric
latency bound of section 5 plus 128 beats), and accepts and discards every
response in that time. A response never fills a miss entry opened after the
reset.

2.1 Resets against open transfers
---------------------------------

A reset can meet a transfer that is open at a port or in a handshake between
two clocks. The outcome of each case is given in the following table, with
the bench run and check that covers it (*Compression-tag prefetcher:
top-level verification*, section 3.1).

=====================  ================  ================================================  ==================================================
Transfer               Reset             Outcome                                           Bench check
=====================  ================  ================================================  ==================================================
Lookup accepted        ``rst_n``         Answered in the first four cycles of the reset    Every core reset, the model's ``check_response``
                                         or not at all.                                    ("response with ID N that no waiting lookup has")
Lookup offered         ``rst_n``         Not taken while the core is in reset, and taken   The model ("l2 request accepted while rst_n is
                                         once the port is open again. It misses, since     low"); ``reset_core``, ``first_access_after``
                                         the tag caches are empty.                         ("lookup accepted N cycles after the release",
                                                                                           "answered inside the discard window")
Lookup offered         ``apb_presetn``,  Not affected. A lookup offered from the first     ``reset_apb``, ``reset_jtag``,
                       ``jtag_trst_n``   cycle after the reset is taken at once, and one   ``first_access_after`` ("line present before the
                                         of a line present before the reset hits in 5      reset answered after N cycles")
                                         cycles.
Fabric request         ``rst_n``         Withdrawn. No request is sent for 640 cycles      The model ("fab_req_valid not low while the core
                                         after the reset.                                  is in reset", "fabric request N cycles after rst_n
                                                                                           rose, inside the discard window")
Fabric line in flight  ``rst_n``         Its beats are taken, also those offered from the  ``reset_core`` with ``check_response``;
                                         first cycle after the reset, and discarded. They  ``first_access_after`` ("beats offered from the
                                         never fill an entry opened after the reset.       release not all taken within 20 cycles")
Fabric request, beats  ``apb_presetn``,  Not affected. A waiting request is taken on the   ``reset_apb``, ``reset_jtag``,
                       ``jtag_trst_n``   first edge after the reset at which               ``first_access_after`` ("waiting fabric request
                                         ``fab_req_ready`` is high.                        not taken when fab_req_ready rose")
APB transfer           ``rst_n``         If ``apb_pready`` is already high, completes at   ``reset_core`` ("APB write started during the core
                                         the first ``apb_pclk`` edge after the assertion,  reset did not complete cleanly"),
                                         and took effect before the reset. Otherwise       ``apb_handshake_cut`` ("rst_n in step N of the APB
                                         ``apb_pready`` stays low until the core has left  handshake"); ``reset_all``, ``apb_cut``. A
                                         reset, and the transfer then completes, so a      completion at the edge after the assertion is
                                         write leaves its value and a read returns the     not checked.
                                         register as it is after the reset.
APB transfer           ``apb_presetn``   If ``apb_pready`` is already high, completes at   ``reset_apb``, ``apb_handshake_cut`` ("apb_presetn
                                         the first ``apb_pclk`` edge after the assertion,  in step N of the APB handshake"); ``reset_all``,
                                         and took effect before the reset. Otherwise       ``apb_cut`` ("APB reset cut N"); the control unit
                                         abandoned by the master. A write has taken        bench (the reset late at its synchronizer)
                                         effect at most once, and a read changes nothing.
APB transfer           ``jtag_trst_n``   Not affected.                                     ``reset_all``, ``apb_cut`` ("TAP reset cut N")
TAP scan               ``jtag_trst_n``,  The TAP is in Test-Logic-Reset with IDCODE        ``reset_jtag`` ("after a BIST_START scan cut by
                       ``rst_n``         selected, and the first TCK cycle after the       jtag_trst_n"), ``first_access_after`` ("TAP DR
                                         reset is a TAP cycle. A BIST_START scan cut       scan gave N"). A BIST_START scan cut by ``rst_n``
                                         before Update-DR starts nothing.                  before Update-DR is not checked.
BIST start             ``jtag_trst_n``   Taken once or not at all. It is not taken if the  ``reset_jtag``, ``bist_start_cut`` ("started a
                                         reset comes before the TCK edge that leaves       run", "lost the run", "runs seen at the ports,
                                         Update-DR, and it is taken if the reset comes 4   expected 1"); the control unit bench (a clear
                                         ``clk`` cycles or more after that edge. A run     split across the ``clk`` half, the reset late at
                                         taken goes on to done.                            its synchronizer)
BIST start             ``rst_n``         No run is left, and ``BIST_STATUS`` reads 0.      ``reset_core``, ``bist_start_cut`` ("rst_n at N of
                                                                                           the BIST start")
BIST run               ``rst_n``         Aborted. ``BIST_STATUS`` reads 0.                 ``reset_core``, ``bist_start_cut`` ("rst_n during
                                                                                           March C-")
BIST run               ``jtag_trst_n``   Goes on, and ends once.                           ``reset_jtag`` ("BIST runs seen at the ports,
                                                                                           expected 1")
=====================  ================  ================================================  ==================================================

3 Top ports
===========

The top has the ports given in the following table. The L2 ports are packed
vectors with slice 0 in the low bits: slice ``s`` uses ``l2_req_data[64*s+63:64*s]``,
``l2_rsp_id[8*s+7:8*s]`` and bit ``s`` of each valid and ready.

=====================  ======  =====  =====================================================
Port                   Dir     Width  Meaning
=====================  ======  =====  =====================================================
``clk``                in      1      Core clock
``rst_n``              in      1      Core reset, asynchronous assertion
``l2_req_valid``       in      4      Request valid, one bit per slice
``l2_req_ready``       out     4      Request ready, one bit per slice
``l2_req_data``        in      256    Request, 64 bits per slice (section 4)
``l2_rsp_valid``       out     4      Response valid, one bit per slice
``l2_rsp_id``          out     32     Request ID returned, 8 bits per slice
``l2_rsp_data``        out     256    Tag word, 64 bits per slice
``fab_req_valid``      out     1      Line fetch request valid
``fab_req_ready``      in      1      Line fetch request ready
``fab_req_addr``       out     34     Line address
``fab_req_id``         out     5      Miss entry of the walker (0 to 31)
``fab_rsp_valid``      in      1      Response beat valid
``fab_rsp_ready``      out     1      Response beat ready
``fab_rsp_data``       in      64     Beat data
``fab_rsp_id``         in      5      Miss entry that the beat belongs to
``fab_rsp_last``       in      1      Last (fourth) beat of the line
``apb_pclk``           in      1      APB clock
``apb_presetn``        in      1      APB reset
``apb_psel``           in      1      APB select
``apb_penable``        in      1      APB enable
``apb_pwrite``         in      1      APB write
``apb_paddr``          in      12     APB byte address
``apb_pwdata``         in      32     APB write data
``apb_prdata``         out     32     APB read data
``apb_pready``         out     1      APB ready
``apb_pslverr``        out     1      APB error, for an address not in section 6
``jtag_tck``           in      1      Test clock
``jtag_tms``           in      1      Test mode select
``jtag_tdi``           in      1      Test data in
``jtag_tdo``           out     1      Test data out, changes on the falling edge of TCK,
                                      0 outside Shift-IR and Shift-DR. ``jtag_trst_n``
                                      or ``rst_n`` drives it to 0 at once
``jtag_trst_n``        in      1      Test reset
``scan_in``            in      40     Scan chain inputs; bits 8p to 8p+7 feed partition p,
                                      bits 32 to 39 the top's chains
``scan_out``           out     40     Scan chain outputs, 0 while ``scan_en`` is low
``scan_en``            in      1      Scan shift enable
``scan_mode``          in      1      Test mode: bypasses the reset synchronizers
=====================  ======  =====  =====================================================

4 L2 slice port
===============

4.1 Requests
------------

Each slice sends one 64-bit request per cycle over valid and ready. A request
is transferred at a rising edge of ``clk`` where both ``l2_req_valid[s]`` and
``l2_req_ready[s]`` are high. The request word is laid out as given in the
following table.

==========  ====================================================================
Bits        Field
==========  ====================================================================
[46:0]      Byte address
[47]        Reserved, 0
[55:48]     Request ID, returned with the response
[56]        Kind: 0 lookup, 1 invalidate
[63:57]     Reserved, 0
==========  ====================================================================

A lookup asks for the 64-bit tag word that covers the address. Every lookup
gets exactly one response on the same slice. An invalidate gets no response.
It removes the line from the slice's tag cache and closes any pending fill of
it in that slice (section 4.4). An invalidate must be sent to every slice that
may hold the line.

``l2_req_ready[s]`` is registered. It is low in reset, while BIST runs or
drains (section 8), while the register ``CONTROL.hold`` is set, and while the
partition lacks room for the lookups already accepted and not yet decided
(``n``). A lookup counts in ``n`` from the edge that accepts it until its tag
compare finds a hit, or, if it misses, until it has opened or joined a miss
entry. Room means at least ``n + 2`` free miss entries, at least ``n + 1``
free waiter slots, and one free place in the invalidate queue for each
invalidate accepted and not yet decided, plus one. While
``l2_req_ready[s]`` is high, each bound is one higher, for the request that
may be taken in that cycle. A slice therefore has at most 15 miss entries
with waiting lookups and at most 32 waiting lookups outstanding. When all 16
entries are in use, at least one holds a prefetch that no lookup waits on.

While requests arrive back to back, ``l2_req_ready[s]`` is also low for one
cycle for each request cycle that a fill takes in the partition (section
4.3), and for each answer to a waiting lookup that no free pipeline slot
carries. A slice may drop or change a request while ready is low.

Request IDs may repeat, also while a lookup with the same ID is waiting. Each
lookup still gets its own response.

4.2 Responses
-------------

A response is one cycle of ``l2_rsp_valid[s]`` with the request's ID and the
tag word. The slice always accepts it. Responses on one slice may come back in
any order. A lookup that hits, with no fill being installed in the same
partition, is answered exactly 5 cycles after it is accepted: accepted at edge
``n``, ``l2_rsp_valid`` is high at edge ``n+5``. A lookup that misses is
answered after its line arrives from the fabric.

The tag word returned for a lookup is the word of the line as the fabric
returned it for the newest fetch of that line whose request the walker sent
after the last invalidate of the line that reached this slice before the
lookup was accepted. Requests of one slice to one line are therefore answered
with data no older than any invalidate that came before them on that slice.

4.3 Throughput
--------------

A partition accepts one request per cycle while it hits. Each line installed
in a partition takes request cycles from a stream of hits. A prefetch fill
takes two (probe and tag write). A demand fill takes one for its tag write,
which also carries one answer, and one more for each further lookup that
waits on it, so a demand fill with ``n`` waiting lookups takes ``n``. The
port refuses one request cycle for each of them, so the cost ends with the
install, and a hit accepted after it is again answered in 5 cycles. With all
four slices at full lookup rate on disjoint addresses, no more misses and
prefetches offered than the walker fills at its full rate of one line every
4 cycles, and at most two lookups waiting on each demand fill, the block
answers at least 3,500 lookups per 1,000 cycles.

4.4 Meeting rules
-----------------

The following table gives the outcome wherever two requests meet on one line
or walker entry, with the bench run and check that covers it. Register
accesses against BIST are given in section 8, changes of the prefetch enables
against prefetch traffic in section 6.1, and resets against open transfers in
section 2.1.

===================================================  ==========================================================  ==================================================
Case                                                 Outcome                                                     Bench check
===================================================  ==========================================================  ==================================================
Two lookups to one present line                      Both hit, answered in the order accepted.                   ``dr_cases``, ``case_hit_latency`` ("hits to one
                                                                                                                 line answered out of order")
Two lookups to one absent line                       The first opens a miss entry and sends one demand miss.     ``dr_cases``, ``case_two_lookups_absent`` ("two
                                                     The second waits on the same entry and sends nothing. Both  lookups to one absent line caused N fetches")
                                                     are answered from the same fill, in any order.
Lookup to a line whose fill is being installed       Misses and waits on the line's miss entry. It is answered   ``dr_cases``, ``case_lookup_during_install`` and
                                                     from the fill.                                              ``case_probe_slot``, with the model's tag word
                                                                                                                 check in ``check_response``
Lookup against a fill in the same set                Order is free. No lookup ever sees a line before all four   ``dr_cases``, ``case_set_sweep``,
                                                     of its words are written, and a line evicted by the fill    ``case_probe_slot`` and
                                                     is returned whole to a lookup that hit it before the tag    ``case_lookup_during_install``, with
                                                     write.                                                      ``check_response``
Back-to-back hits against an install in the same     The port refuses one request cycle for each request cycle   ``hit_latency_after_fill`` ("hits accepted after
partition                                            that the install takes. Hits accepted after the install     the install not answered in 5 cycles", "the port
                                                     are answered in 5 cycles.                                   refused N request cycles for N install slots")
Lookup to a line with a prefetch pending             Waits on the prefetch's miss entry. The first such lookup   ``dr_cases``, ``case_cancelled_prefetch`` ("line N
                                                     makes the partition send a wanted message, and the walker   of the hot region never fetched") and
                                                     gives the prefetch the room and order of a demand miss      ``case_invalidate_prefetch``; ``prefetch_reserve``
                                                     (section 10.2). A lookup that opens a demand entry while    ("lines 1 to 7 answered within N cycles, a demand
                                                     a sent prefetch of its line is in the partition, with no    miss in N"); ``parked_invalidate`` and
                                                     lookup waiting on it, sends its demand miss and then a      ``parked_load`` ("slice N lookup ID N not answered
                                                     wanted message. If the walker drops the prefetch, the       within N cycles"). A wait on a dropped prefetch is
                                                     partition sends a demand miss for the line.                 not seen at the ports.
Lookup that hits a line whose prefetch waits in the  The prefetch is not held back by the hit. It opens its      ``prefetch_hit_stream`` ("line N of the hot region
partition                                            miss entry, and the lines after it in the region follow.    fetched N times in the 300 cycles after the
                                                     Its fill probes the set and installs nothing.               threshold write"), the slice unit bench
                                                                                                                 ("prefetches sent during hits of their line")
Invalidate of a present line                         The line is no longer valid for any later request.          ``dr_cases``, ``case_invalidate_between_misses``
                                                                                                                 ("lookup after invalidating a present line")
Invalidate of a line with a pending miss entry       The entry is closed. Its fill answers the requests that     ``dr_cases``, ``case_invalidate_between_misses``
                                                     waited on it before the invalidate, and installs nothing.   ("second fetch sent while the first is still in
                                                     A later lookup opens a new entry and a new fetch.           flight"), ``pair_trial`` ("N fetches of the line,
                                                                                                                 expected 2")
Invalidate of a line with a prefetch in flight       The prefetch entry is closed and its fill installs          ``dr_cases``, ``case_invalidate_prefetch`` ("its
                                                     nothing.                                                    invalidated prefetch installed"),
                                                                                                                 ``parked_invalidate`` and ``parked_load`` ("slice
                                                                                                                 N lookup ID N not answered within N cycles")
Invalidate and lookup to one line, same cycle        Cannot happen on one slice. On two slices each slice        ``dr_cases``, ``case_invalidate_between_misses``,
                                                     follows its own order.                                      with ``check_response``
Fill of a line already present (prefetch or demand)  Installs nothing. Waiting requests are answered from the    ``random`` (seeds 1 and 7), with
                                                     fill's data.                                                ``check_response``
Two fetches of one line in flight                    The walker sends the second only after the first has been   Every run, the model ("second fetch of line N sent
                                                     delivered, except while BIST drains, when it sends it at    while an earlier one is in flight"), not checked
                                                     once. Fills of one line reach a partition in allocation     from a BIST start until the ports reopen;
                                                     order, and each goes to the oldest entry of the line in     ``dr_cases``, ``pair_trial``; ``bist_drain``
                                                     each partition that it serves.
Miss from a second slice to a line in flight         Merged into the fetch, so that one fill serves both         ``dr_cases``, ``case_merge`` ("expected one merged
                                                     slices, unless an invalidate of the line has reached the    fetch") and ``case_invalidate_between_misses``
                                                     walker from any slice since the fetch was sent.
Line for several slices against lines of one slice   Sent in its turn on the fill bus (section 10.1). A lookup    ``fill_starvation`` ("answered N cycles after the
on the fill bus                                      that waits on it is answered within the bound given there.  last beat of its line")
Demand miss against prefetches for a walker entry    Prefetches take an entry only while more than               ``apb``, ``case_demand_reserve`` ("prefetches in
                                                     ``DEMAND_RESERVE`` entries are free, and wait in their own  flight with DEMAND_RESERVE", "WALKER_FREE N below
                                                     queue. Each prefetch on which a lookup waits (section       DEMAND_RESERVE", "lookup ID N not answered within
                                                     10.2) needs one free entry, and goes ahead of its           300 cycles"); ``prefetch_reserve``;
                                                     partition's unmarked prefetches and demand misses. A        ``wanted_room`` ("line N of region R fetched while
                                                     demand miss never waits behind a prefetch on which no       at most 8 entries were free", "demand miss of
                                                     lookup waits. While BIST drains, every prefetch needs one   slice N fetched N cycles after it was accepted",
                                                     free entry.                                                 "WALKER_FREE N after the five demand misses");
                                                                                                                 ``wanted_again`` and ``wanted_again_demand``
                                                                                                                 ("line 0 fetched N times", "line N fetched,
                                                                                                                 though no lookup waits on it")
Prefetch of a region already fetched for this slice  Dropped by the filter while the aging period in which the   ``prefetch_flood`` ("fetched N times, hot in N
                                                     slice's line 7 prefetch of the region was decided lasts,    slices within one aging period"), ``filter_epoch``
                                                     unless a line 7 prefetch of another region with the same    ("line N not fetched")
                                                     region[7:0] has reached the walker since. It is fetched
                                                     again in any later period. With ``AGE_INTERVAL`` 0 the
                                                     period does not end. A prefetch of the same region from
                                                     another slice is fetched.
BIST start during traffic                            Ports close, pending misses drain, and BIST runs. The tag   ``bist`` ("l2_req_ready N while BIST runs"), the
                                                     caches are empty afterwards. See section 8.                 model ("lookups still waiting when the ports
                                                                                                                 reopened after BIST")
===================================================  ==========================================================  ==================================================

5 Fabric port
=============

The walker fetches one tag line (256 bits) with one request, transferred over
valid and ready, with the line address and the walker's miss entry as ID. The
fabric answers with exactly four beats of 64 bits for each request, word 0
first, with ``fab_rsp_last`` on the fourth. A request stays valid, with its
address and ID unchanged, until it is taken or a core reset withdraws it.
Beats of different requests may interleave, and requests may be answered in
any order. The walker holds ``fab_rsp_ready`` high at all times outside reset
and the 4-cycle BIST clear, since each miss entry has room for its four
beats. Response beats carry no address: the ID alone names the entry.

The fabric must return the last beat of a line within 512 ``clk`` cycles of
the request's transfer. The BIST drain and the discard window after a core
reset rest on that bound, the drain with ``fab_req_ready`` high while a
request waits. Each cycle in which it is low lengthens the drain by one
cycle. A request ID is not reused before all four beats of its previous use
have been accepted.

6 Registers
===========

The register file sits in the ``clk`` domain and is reached over APB through
the bridge. An access reaches the register file at the fourth ``clk`` edge
after the ``apb_pclk`` edge that ends its setup phase, or at the fifth when
the synchronizer misses the first. A write is stored at that edge (edge W),
and a read takes the register as it stands just before it. ``apb_pready``
rises at the third ``apb_pclk`` edge after the setup phase, and the transfer
completes at the fourth. Addresses are byte addresses, and the low two bits
are ignored. The registers are listed in the following table. An access at
0x034 or above reads 0, writes nothing and returns ``apb_pslverr`` high. A
write to a read-only register is ignored without an error. Bits that a
register does not hold read as 0. Any write value clears an event counter.

========  ====================  ======  ===========  =================================================
Address   Name                  Access  Reset        Fields
========  ====================  ======  ===========  =================================================
0x000     ``ID``                RO      0x4354_5002  Block identifier (0x4354_5001 in
                                                     releases 1.0 and 1.1)
0x004     ``CONTROL``           RW      0x0000_0001  Prefetch enables and hold (section 6.1)
0x008     ``HOT_THRESHOLD``     RW      0x0000_0010  [7:0] count at which a ranked region in the top
                                                     four positions is prefetched
0x00C     ``AGE_INTERVAL``      RW      0x0000_0040  [15:0] cycles between two aged counter rows;
                                                     0 stops aging
0x010     ``DEMAND_RESERVE``    RW      0x0000_0008  [5:0] walker entries kept for demand misses.
                                                     From 32 up, a prefetch takes an entry only
                                                     once a lookup waits on it (section 10.2)
                                                     or while BIST drains
0x014     ``BIST_STATUS``       RO      0            [0] done, [1] running, [2] any fail
0x018     ``BIST_FAIL_LO``      RO      0            [31:0] fail bits of macros 0 to 31
0x01C     ``BIST_FAIL_HI``      RO      0            [5:0] fail bits of macros 32 to 37
0x020     ``EVT_LOOKUPS``       RW      0            lookups accepted, all slices; a write clears
0x024     ``EVT_HITS``          RW      0            lookups that hit on first pass; a write clears
0x028     ``EVT_INSTALLS``      RW      0            lines installed, all slices; a write clears
0x02C     ``EVT_PREFETCHES``    RW      0            line prefetches sent by the partitions; a write
                                                     clears
0x030     ``WALKER_FREE``       RO      32           [5:0] free walker entries
========  ====================  ======  ===========  =================================================

Event counters wrap at 2^32. A count and a clearing write in the same cycle
give 0. An event is counted at the third ``clk`` edge after its pulse at the
partition port (section 10), so a lookup accepted at edge ``n`` is counted at
edge ``n+4``, and a hit at ``n+6``, one edge after its response. A read at
edge W therefore includes the lookups accepted up to edge W-5.

The walker takes an entry for each demand miss or prefetch that it does not
merge, a cancelled prefetch included, at the edge at which it decides the
message. The last beat of its line, or its cancel, goes out on the fill bus
(section 10.3) at some edge F, and the entry is free from edge F+1.
``WALKER_FREE`` shows it free from edge F+2, so a read at edge W counts it if
F is W-3 or earlier. Once misses stop, ``WALKER_FREE`` reads 32 as soon as
every line fetched and every cancel has gone out on the fill bus.

The BIST fail bits are numbered by macro as given in the following table.

=======  ===================================================
Bit      Macro
=======  ===================================================
9p+0     partition p counter table (``fakeram_256x64``)
9p+1..4  partition p data banks 0 to 3 (``fakeram_256x64``)
9p+5..8  partition p tag arrays of ways 0 to 3 (``fakeram7_64x28``)
36       prefetch filter (``fakeram7_256x32``)
37       fill buffer (``fakeregfile_128x64``)
=======  ===================================================

6.1 Prefetch control
--------------------

The fields of ``CONTROL`` (address 0x004) are given in the following table. Bits 7:4 exist
from release 1.2 on and read as 0 in releases 1.0 and 1.1. They reset to 0,
so software written for release 1.0, which writes them as 0, leaves every
slice enabled.

=======  ==================  =====  ===========================================================
Bits     Field               Reset  Function
=======  ==================  =====  ===========================================================
[0]      prefetch enable     1      Prefetch in every slice whose disable bit is 0
[1]      hold                0      Every ``l2_req_ready`` low
[3:2]    reserved            0      Read as 0
[7:4]    prefetch disable    0      Bit 4+n stops prefetch in slice n (``u_slice0`` to
                                    ``u_slice3``). From release 1.2
[31:8]   reserved            0      Read as 0
=======  ==================  =====  ===========================================================

Slice n sends prefetches while ``CONTROL[0]`` is 1, ``CONTROL[4+n]`` is 0 and
no BIST run is in progress. A write of ``CONTROL`` takes effect at the ``clk``
edge at which the register file stores it (edge W below), and a BIST start at
the edge at which the start reaches the ``clk`` domain (edge S). The slice's
issue unit then follows at the edges given in the following table. A region
is the group of eight line prefetches that the slice sends for one ranked
region, line 0 first.

===========================================  ==========================================================
Change                                       Edges
===========================================  ==========================================================
Disable bit set, or ``CONTROL[0]`` cleared   A region can still be taken at W+1. The slice's miss port
                                             takes lines up to W+2 and none from W+3
BIST start                                   The miss port takes lines up to S+3 and none from S+4
Disable bit cleared while ``CONTROL[0]`` is  A region can be taken from W+2, and its first line handed
1                                            over from W+3
``CONTROL[0]`` set with the slice's disable  A region can be taken from W+3, and its first line handed
bit 0                                        over from W+4
===========================================  ==========================================================

A write that clears ``CONTROL[0]`` and a disable bit together never enables
that slice, in any cycle. The outcome wherever a change of the enables meets
prefetch traffic is given in the following table. A change against a BIST
start is given in section 8.

===========================================  ==========================================================  ==================================================
Case                                         Outcome                                                     Bench check
===========================================  ==========================================================  ==================================================
Enable falls while the slice sends a region  The lines that the miss port took go to the walker and      ``disable_during_send`` ("send did not stop at
                                             are fetched, merged or dropped by the filter as any other   line 0", "expected a part of the region from line
                                             prefetch, and installed after their probe. The rest of      1")
                                             the region is dropped. The walker withdraws no prefetch.
Enable rises again after a region was cut    The region is not resumed, since the ranker keeps it        ``disable_during_send`` ("line 7 not sent after an
                                             marked as issued. It is sent again from line 0 after the    aging pass", "dropped line N fetched N times after
                                             next aging pass, or after it has left the top four          the aging pass")
                                             positions of the ranker and come back.
Slice disabled while its regions are hot     No prefetch is sent. The slice goes on sampling and         ``slice_disable`` ("sent N line prefetches with its
                                             ranking, and marks no region as issued, so its hottest      disable set", "sent no prefetch in N cycles with its
                                             region is sent as soon as it is enabled. The other slices   disable clear"), each slice alone and in pairs
                                             and every lookup are not affected.
One write clears ``CONTROL[0]`` and disable  Every slice whose disable falls stays off. No prefetch is   ``dr16`` ("slice N sent N line prefetches after
bits (0x0000_00E1 then 0x0000_0000)          sent.                                                       CONTROL N was written over N")
===========================================  ==========================================================  ==================================================

7 Test access port
==================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It is reset by
``jtag_trst_n`` without a TCK edge, and by five TCK cycles with TMS high. The
Capture-IR value is ``0001``. The instructions are given in the following
table. Every other code selects BYPASS.

===========  ======  ==========  ========================================================
Name         Code    DR length   Function
===========  ======  ==========  ========================================================
IDCODE       0001    32          0x1C7D_5A4B (selected after reset)
BIST_START   0100    1           Update-DR with a 1 starts a BIST run. Capture loads 0
BIST_STATUS  0101    40          Capture loads {fail[37:0], any fail, done}, done in bit 0
BYPASS       1111    1           Capture loads 0
===========  ======  ==========  ========================================================

8 Memory BIST
=============

A BIST run is started from the TAP. The run goes through the steps given in
the following table, and ends within 10,000 ``clk`` cycles of the start
reaching the ``clk`` domain.

====  ======================================================================================
Step  Action
====  ======================================================================================
1     Every ``l2_req_ready`` falls and prefetching stops. ``BIST_STATUS.running`` is set.
2     Drain: lookups in the partitions finish, pending misses are fetched and installed,
      and the walker, fill buffer and fabric port empty. While the block drains, the
      walker fetches every entry at once and takes prefetches with the room of a demand
      miss, so the drain takes at most two fabric round trips. At most 2,100 cycles.
3     March C- on all 38 macros in parallel, about 10 operations a word (2,560 cycles for
      256 words).
4     Fail bits and done are stored. The functional state (valid bits, miss tables, rankers,
      counters' pipelines, walker, filter) is reset by a 4-cycle synchronous clear. The
      registers and event counters keep their values.
5     The ports reopen and prefetching resumes as ``CONTROL`` sets it.
====  ======================================================================================

The SRAMs hold zeros after the run, which the filter and counter table read as
empty. The drain is complete when every partition and the walker have been
idle for 16 consecutive cycles. Done is set at the ``clk`` edge at which the
clear ends (edge D), and ``l2_req_ready`` rises at edge D+5 unless
``CONTROL.hold`` is set. From a start until done is set again the fail bits
read as 0. The results stay until the next start or ``rst_n``. ``rst_n``
aborts a run, and ``jtag_trst_n`` does not.

A start is taken on the rising edge of TCK that leaves Update-DR. While a run
goes on, a start whose TCK edge comes before ``clk`` edge D-3 of that run is
ignored, and one whose TCK edge comes after D-3 starts a new run. For a TCK
edge within the setup and hold window of D-3 the outcome is free. Register
accesses and BIST starts meet as given in the following table, and resets
against a start or a run as given in section 2.1.

======================================  ==========================================================  ==================================================
Case                                    Outcome                                                     Bench check
======================================  ==========================================================  ==================================================
Register access while a run goes on     Carried out as at any other time. ``BIST_STATUS`` reads     ``bist`` ("expected running", "BIST_FAIL_LO during
                                        running and the fail bits read 0. A write to ``CONTROL``    the second run"); ``reset_jtag``,
                                        is stored at once and acts when the run ends, so with       ``bist_start_cut_at`` ("write while BIST runs",
                                        ``hold`` set the ports stay closed after the run.           "after BIST while CONTROL.hold is set")
BIST start while an APB access is open  Order is free, also in the same cycle. The access           ``reset_jtag``, ``bist_start_cut_at`` ("APB write
                                        completes once, and a read of ``BIST_STATUS`` returns its   open across the BIST start", "APB read of
                                        value from before the start or running.                     BIST_STATUS open across the BIST start")
BIST start while a run goes on          Ignored.                                                    ``bist`` ("BIST runs seen at the ports, expected
                                                                                                    1")
``CONTROL`` write and BIST start        Order is free, also in the same cycle. ``CONTROL`` takes    ``control_fields`` ("CONTROL written across the
                                        the value written, and reads it back at once. From S+1      BIST start", "slice 1 sent N line prefetches after
                                        until the ports reopen, hold is forced on and every         the BIST run", "sent N of 7 line prefetches after
                                        slice's prefetch off, whatever ``CONTROL`` holds. The run   the BIST run"). Release 1.2
                                        wins in every case, and the slices follow ``CONTROL`` as
                                        it stands when the ports reopen. A write that lands
                                        before S acts on the slices until the start reaches them
                                        (section 6.1), and the lines that they take meanwhile are
                                        fetched in the drain.
======================================  ==========================================================  ==================================================

9 Scan
======

The block has 40 scan chains: chains 8p to 8p+7 lie in partition p and chains
32 to 39 in the top. Each chain is shifted while ``scan_en`` is high, at up to
100 MHz, with ``clk`` and ``apb_pclk`` driven from one tester clock.
``scan_mode`` bypasses the reset synchronizers, so that every ``clk`` register
leaves reset at the second ``clk`` edge after ``rst_n`` rises, against the
fourth in functional mode. Each chain's output is gated by ``scan_en``. The
TAP is not on any chain, so BIST stays reachable during test. Chain lengths
are given in the test section of the specification.

10 Partition ports
==================

Each partition has the ports given in the following table. Every partition
port is registered inside the partition, and every top end of those wires is
a register. Pulses are one cycle long.

=====================  ======  =====  ==============================================================
Port                   Dir     Width  Meaning
=====================  ======  =====  ==============================================================
``clk``                in      1      Core clock
``rst_n``              in      1      Synchronous reset from the top's reset pipeline, active low
``l2_req_valid``       in      1      As at the top, for this slice
``l2_req_ready``       out     1
``l2_req_data``        in      64
``l2_rsp_valid``       out     1
``l2_rsp_id``          out     8
``l2_rsp_data``        out     64
``miss_valid``         out     1      Miss message valid
``miss_kind``          out     2      0 demand miss, 1 prefetch, 2 invalidate, 3 wanted (a lookup
                                      waits on the prefetch of this line)
``miss_addr``          out     34     Line address
``miss_credit``        in      3      Credit returned, bit k for kind k
``fill_valid``         in      1      Fill message valid
``fill_kind``          in      1      0 data beat, 1 cancel (the walker will not fetch the line)
``fill_addr``          in      34     Line address
``fill_beat``          in      2      Beat (word) number
``fill_data``          in      64     Word of the line
``fill_credit``        out     1      A line buffer slot has been freed
``cfg_prefetch_en``    in      1      ``CONTROL.prefetch enable``, and from release 1.2 not the
                                      partition's ``CONTROL.prefetch disable`` bit. Forced 0
                                      while BIST runs
``cfg_hold``           in      1      ``CONTROL.hold``, forced 1 while BIST runs
``cfg_hot_threshold``  in      8      ``HOT_THRESHOLD``
``cfg_age_interval``   in      16     ``AGE_INTERVAL``
``evt_lookup``         out     1      Pulse: lookup accepted
``evt_hit``            out     1      Pulse: lookup hit on its first pass
``evt_install``        out     1      Pulse: line installed
``evt_prefetch``       out     1      Pulse: line prefetch sent
``evt_idle``           out     1      Level: no request in the pipeline, no miss entry in use,
                                      no line in the line buffer
``bist_start``         in      1      Pulse: run March C- on the nine local macros
``bist_done``          out     1      Level: run finished, until the next start or reset
``bist_fail``          out     9      Fail bit of each local macro, valid with done
``scan_in``            in      8      Scan chain inputs
``scan_out``           out     8      Scan chain outputs
``scan_en``            in      1      Scan shift enable
``scan_mode``          in      1      Test mode
=====================  ======  =====  ==============================================================

10.1 Credits
------------

Both links between the top and a partition are flow-controlled by credits, so
no registered link loses a transfer. The partition starts with 4 credits of
each miss kind, spends one for each miss message of that kind, and gets one
back with each pulse of ``miss_credit[k]``. A wanted message spends no
credit. The top starts with 2 fill credits
for each partition, one for each line buffer slot, spends one for each line or
cancel that it sends to the partition, and gets one back with each pulse of
``fill_credit``. A line is sent on the fill bus only when every partition that
it serves holds a credit. Its four beats then go out on four consecutive
cycles with ``fill_valid`` high at each of them.

Complete lines and cancels also take turns to reserve credits. A turn pointer
steps through the 32 walker entries, one a cycle, and stops at an entry whose
line or cancel is complete until that entry is sent. While it stops there, no
other line that serves one of that entry's partitions is sent, and once each
of those partitions holds a credit the entry is the next one sent. Lines that
share no partition with it are sent meanwhile in round robin. Outside a BIST
run a lookup that waits on a line is therefore answered within 1,940 cycles
of the line's last beat. The bound is derived in *Compression-tag
prefetcher: specification*, section 7.4.

10.2 Miss messages
------------------

The partition sends a demand miss when a lookup misses a line that has no open
miss entry, a prefetch for each line of a region that its ranker selects, and
every invalidate that it accepts. A partition sends no demand miss or
prefetch while an invalidate that it accepted earlier is still unsent, and
the walker takes no demand miss or prefetch of a partition while an
invalidate that the partition sent earlier is still queued. A prefetch opens
a miss entry only while at least ``n + 2`` entries are free, where ``n``
counts the lookups accepted and not yet decided (section 4.1), or ``n + 3``
while ``l2_req_ready`` is high, and never in the cycle in which a miss of its
line is being decided. A lookup of its line that hits does not hold it back.

The partition sends a wanted message for a line by the demand path, after
every invalidate that it accepted earlier, in two cases. It sends one when
the first lookup joins the miss entry of a prefetch whose fill has not
started. It also sends one after the demand miss of a new demand entry, when
the lookup that opens the entry finds a prefetch entry of its line in use,
open or closed by an invalidate, whose fill has not started and on which no
lookup waits. The fills of the line then serve the older prefetch entries
first (section 10.3), so the lookup waits for their fills. The partition
sends no prefetch of a line while an entry of that line in use has a wanted
message that has not been sent, so every prefetch of the line that is
queued at the walker when the message arrives was sent before the lookup.

The fills of a line serve the partition's entries of that line oldest first,
so a lookup waits for every fill of its line up to its own entry's. When a
wanted message arrives, the walker therefore marks every prefetch of that
line which is queued from the partition, and no prefetch of another line. A
partition's marked prefetches leave its queue oldest first, ahead of its
unmarked prefetches and its demand misses, and each needs only one free
entry. Every unmarked prefetch takes an entry only while more than
``DEMAND_RESERVE`` entries are free, at every value of ``DEMAND_RESERVE``, so
a demand miss never waits behind a prefetch on which no lookup waits. While
the walker clears its filter, for 256 cycles after a reset and for 259 cycles
every 16 aging periods, it takes no prefetch, and the partition's demand
misses go first.

10.3 Fill messages
------------------

Each line fetched for a partition reaches it as four data beats. Each
prefetch that the walker does not fetch (a filter hit) reaches the partition
as one cancel. Fill messages for one line reach a partition in the order in
which the walker allocated its entries for that line, and each serves the
oldest miss entry of that line in the partition whose miss has been sent and
that no earlier fill has claimed. The walker never merges a miss into an
entry that already serves the same partition. A cancel frees an entry that
has no waiting requests. A cancel of an entry with waiting requests, of
either kind, keeps the entry and sends a demand miss for the line. A fill for
which the partition holds no entry cannot occur. The partition drops it.
