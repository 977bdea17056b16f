.. ============================================================================
.. specification.rst  Micro-architecture, clocking, test and budgets
.. ============================================================================

==============================================
Compression-tag prefetcher: specification
==============================================

1 Design
========

The compression-tag prefetcher (CTP) sits beside the four L2 slices of one GPU
memory partition. It answers tag lookups from its own tag cache, counts
accesses per 64 KB region, ranks the hot regions and fetches their tag lines
from the fabric before they are needed. It is built in ASAP7 at 850 MHz, and
from release 2.0 also in a 950 MHz grade (section 9), as four placed copies
of one hardened partition, ``ctp_slice`` (instances ``u_slice0`` to
``u_slice3``, west to east), and a top, ``ctp_top``, which holds
the shared walker, the fabric port, APB registers, memory BIST and the TAP.

The ports, registers and ordering rules are given in *Compression-tag
prefetcher: ports and registers*. This document gives the units behind them,
the clocking and the budgets. The floorplan is derived in *Compression-tag
prefetcher: floorplan*, and the constraints in *Compression-tag prefetcher:
constraints*.

The planned size is given in the following table. Cell counts are replaced by
the figures of the latest synthesis in the README.

==============  ======  ==============  ================================================
Level           Copies  Planned cells   Macros
==============  ======  ==============  ================================================
``ctp_slice``   4       24,000          5 ``fakeram_256x64``, 4 ``fakeram7_64x28``
``ctp_top``     1       16,000          1 ``fakeram7_256x32``, 1 ``fakeregfile_128x64``
Block           1       112,000         38
==============  ======  ==============  ================================================

2 Partition
===========

2.1 Units
---------

Each partition contains the units given in the following table.

===================  ==========================================================================
Unit                 Function
===================  ==========================================================================
Request port         Registers the L2 request, splits lookups from invalidates, holds a
                     two-entry input buffer for requests that fill and answer slots displace,
                     and drives the registered ``l2_req_ready``
Demand sampler       Takes the fourth, eighth and so on accepted lookup after a reset or a
                     BIST clear, and hashes its region number to an 11-bit counter index
Counter table        2,048 8-bit saturating counters in one 256x64 SRAM, updated by read,
                     increment and write, and halved by a background aging sweep
Hot ranker           Sorted list of ``RANKER_ENTRIES`` (region, count) pairs in flops. Regions
                     in the top four positions whose count reaches ``HOT_THRESHOLD`` are
                     prefetched, eight lines each
Tag cache            4 ways, 64 sets, 256 lines of 256 bits. Tags in four 64x28 arrays (one per
                     way), data in four 256x64 banks interleaved by word, valid and pseudo-LRU
                     bits in flops
Miss table           16 entries (line, kind, open or closed) and a pool of 32 waiter slots
                     (entry, ID, word)
Fill port            Collects the four beats of a line in a 2-slot line buffer, probes and
                     installs the line, and answers the waiting requests
BIST engine          March C- on the nine local macros, one fail bit each
===================  ==========================================================================

2.2 Lookup pipeline
-------------------

A lookup holds two dependent SRAM reads with a compare between them. It takes
the stages given in the following table, so a hit is answered 5 cycles after
it is accepted.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
L0     Request registered at the port
L1     Set index to the four tag arrays
L2     Tag compare against the four ways and the valid flops; hit way registered
L3     Read of data bank ``word`` at address (set, hit way)
L4     Word registered into the response register
=====  ==========================================================================

A lookup that misses looks up the miss table in L2. It waits on an open entry
of its line, or opens a new entry and sends a demand miss. ``l2_req_ready`` is
high only while there are at least n + 2 free entries and n + 1 free waiter
slots, each one more while it is high, where n counts the lookups in the port
register, the input buffer and L1, and a lookup in L2 that misses (port
specification, section 4.1). A lookup in L2 that hits takes neither. A
request that misses therefore always finds room.

A slot that a fill or an answer takes from L1 moves the request in L0 into
the input buffer, and ``l2_req_ready`` is then low for one cycle. Ready
rises only while the buffer, after the current cycle, and the request that
ready admits hold at most one request together, so the buffer drains within
two cycles and hits keep their 5 cycles.

2.3 Line install
----------------

Every fill serves the oldest miss entry of its line. When the four beats of a
line are in the line buffer, the fill port claims that entry. An entry closed
by an invalidate installs nothing. The fill of an entry that a prefetch
opened takes one request slot for a probe of the set, since a prefetch may
name a line that is present, and a present line is not installed again. The
fill of an entry that a demand miss opened needs no probe: that miss found
the line absent, and every later miss of the line has joined its entry (a
prefetch never opens an entry beside an open one of its line, nor in a cycle
in which a miss of its line is in L2). A victim way is chosen (an invalid way
first, then pseudo-LRU) and one slot writes the tag. A tag write waits while
another is in L1 or L2, so that the victim is chosen with the valid bits of
every earlier install. The tag write leaves the L3 slot two cycles later
empty. All four data banks are written in
that slot and the valid bit is set in the same cycle. A lookup of the line
meanwhile misses and waits on the entry. No line is ever present in two ways
of a set, and no hit returns a word that was not installed with its tag.

The pseudo-LRU state of a set is held in three bits, which reset clears. A
lookup that hits touches its way in L2, and an install touches its way in the
tag write's L2 slot. Probes, invalidates and installs cancelled by an
invalidate touch nothing. The victim of a set with an invalid way is the
lowest invalid way. The victim of a full set is way 2 + bit 2 when bit 0 is
set, else way bit 1. A touch sets the bits given in the following table and
leaves the others unchanged.

=====  ======================================  =========  =========  =========  =========
Bit    Selects                                 Way 0      Way 1      Way 2      Way 3
=====  ======================================  =========  =========  =========  =========
0      Pair of the victim (1: ways 2 and 3)    1          1          0          0
1      Victim within ways 0 and 1              1          0          unchanged  unchanged
2      Victim within ways 2 and 3              unchanged  unchanged  1          0
=====  ======================================  =========  =========  =========  =========

Waiting requests are answered from the line buffer through the response
register, in cycles in which L3 carries no hit. Each missing lookup leaves one
such cycle behind it, each prefetch install two (its probe and its tag write)
and each demand install one, so the answers keep pace with the misses. Answers start when the fill port claims the entry, and the
request port holds the next lookup back for one cycle for each waiting answer
that no free slot in L1 or L2 will carry (a tag write counts as free, since
it leaves its L3 slot empty). A demand fill with n waiting lookups therefore
takes n request slots from a stream of back-to-back hits. The line buffer
slot is freed, and a fill credit returned, when the install is done and every
waiter has been answered.

2.4 Counter update and aging
----------------------------

A sampled lookup updates its counter by a read of the counter row, a
saturating increment of one byte and a write of the row. The increment stage,
with its bypass, is exactly one cycle. The aging sweep reads one row every
``AGE_INTERVAL`` cycles, halves its eight counters and writes it back. Every
read of a row, by an update or by the sweep, takes the value of any write to
that row still in flight, so neither overwrites the other's result. The ranker
halves its own counts, and clears its issued marks, when the sweep completes
a pass, so its order follows the table.

The details that verification needs are given in the following table.

=========================  ======================================================================
Item                       Rule
=========================  ======================================================================
Counter index              ``region[10:0] ^ region[21:11] ^ {2'b00, region[30:22]}``
Row and byte               Row ``index[10:3]``, byte ``index[2:0]``
Update schedule            Read, one increment and bypass cycle, write two cycles after the read.
                           Updates take priority over the sweep
Clear after reset          The 256 rows are written with zeros in the 256 cycles after every
                           reset, also after the BIST clear. Samples in that time are dropped
Aging rate                 One row every ``AGE_INTERVAL`` cycles from an interval of 4 up, at any
                           spacing of the samples. Below 4 the single port limits it: an update and
                           a row of the sweep each take two port cycles, and a row still waiting
                           when the next interval ends takes that interval's place. At 3 the sweep
                           ages 0.75 rows an interval with a sample every 4 cycles and between 0.75
                           and 1 with samples further apart. ``AGE_INTERVAL`` of 0 stops aging
Ranker order               An update is placed after the entries with an equal count. A new
                           region whose count is below the last entry is dropped
Ranker count               An entry keeps its count while other entries move past it. Only its
                           own update and the halving at the end of a pass change it
Prefetch issue             ``cfg_prefetch_en`` is registered once in the partition. The issue unit
                           takes a region from the ranker only while the registered enable is
                           high, and drops the rest of the region being sent at the first edge at
                           which it is low. The miss port holds one prefetch line, which it sends
                           whatever the enable unless an open miss entry has that line. While an
                           entry of that line in use has an unsent wanted message, the line
                           stays held. The ranker
                           marks a region as issued when the issue unit takes it, and keeps the
                           mark until the pass ends or the region leaves the top four positions
=========================  ======================================================================

3 Top
=====

The top contains the units given in the following table.

=================  ============================================================================
Unit               Function
=================  ============================================================================
Walker             32 miss entries shared by demand misses and prefetches; per partition a
                   4-deep queue for each miss kind; round-robin arbitration; merge, demand
                   reserve and hold-back rules of the port specification, section 4.4
Prefetch filter    256x32 SRAM, direct-mapped on region[7:0]; each word holds a valid bit,
                   region[30:8], a 4-bit epoch and one bit per partition. The epoch advances
                   every 256 x ``AGE_INTERVAL`` cycles and stops while ``AGE_INTERVAL`` is 0. A
                   word matches only in the current epoch
Fabric port        Line requests tagged with the entry; four response beats per line
Fill buffer        128x64 two-port register file at (entry, beat)
Fill bus           One 64-bit bus along the row with a valid per partition and credit return
APB bridge         APB slave in ``apb_pclk``; request and acknowledge toggle handshake to
                   the register file
Register file      Control, configuration, event counters, BIST status, identification.
                   From release 1.2, one prefetch enable for each partition
BIST controller    Quiesces the block, starts the five engines, collects the 38 fail bits,
                   clears the functional state
TAP                IEEE 1149.1 controller with BYPASS, IDCODE, BIST_START and BIST_STATUS
Reset control      Reset synchronizers with scan bypass, synchronous reset pipeline
=================  ============================================================================

Every wire between the top and a partition is registered at both ends, since
the walker is up to 300 um from an end partition. From release 1.2 the four
``cfg_prefetch_en`` wires are driven at the top by one gate from three
registers of the register file (section 8).

The walker's rules that verification needs are given in the following table.

=========================  ======================================================================
Item                       Rule
=========================  ======================================================================
Message rate               One miss message every 2 cycles, in three stages (select, compare and
                           filter read, decide and write), so each message sees the one before
Order in a partition       Invalidate, then demand miss, then prefetch. Round robin across
                           partitions. Prefetches leave in the order queued, except that wanted
                           prefetches leave first, oldest first, and go ahead of the
                           partition's demand misses, except while the filter is cleared
Room                       A demand miss needs one free entry, a prefetch more free entries than
                           ``DEMAND_RESERVE``. Each wanted prefetch, and every prefetch while
                           BIST drains, needs one free entry. A cancel counts as a prefetch, and a
                           message that would merge still needs room
Wanted                     Miss kind 3 marks every prefetch of its line queued from the partition
                           as wanted, since the lookup that sent it waits for each fill of the
                           line up to its own entry's, and marks nothing else. The partition
                           holds a prefetch while a wanted message of its line is unsent, so
                           each prefetch marked was sent before the lookup. The message takes
                           no queue slot and no credit
Merge                      Only into the newest undelivered entry of the line that is not marked
                           no-merge, has not received all four beats and does not already serve
                           the partition. Otherwise a new entry is chained behind it
Invalidate                 Marks every entry of the line no-merge, also one not yet fetched
Filter                     Written back on every prefetch of line 7 of a region, whether merged,
                           fetched or cancelled. A prefetch that can merge is never cancelled.
                           The filter is cleared in the 256 cycles after every reset and after
                           each return of the epoch to 0, every 16 aging periods, so that no word
                           matches again 16 periods later. No prefetch is taken during a clear,
                           nor in the 3 cycles before the epoch returns to 0, for which the end
                           of a period is decided 4 cycles ahead
Hold-back                  Each entry points to the older entry of its line, and is fetched or
                           delivered only once that entry is freed. While BIST drains, the entry
                           is fetched at once and still delivered only after that entry is freed
Cancel                     One beat with ``fill_kind`` 1, beat 0 and data 0. It spends a fill
                           credit
Fabric requests            At most one every 2 cycles. Entries that wait to be fetched are taken
                           in round robin by entry number: a request carries the lowest entry
                           above that of the request before it, else the lowest entry, among those
                           waiting when it is picked. The pick is made up to 2 cycles ahead of
                           the request. While ``fab_req_ready`` is low, one more entry is picked
                           behind the waiting request
Fill bus                   Round robin among complete entries whose targets all hold a credit,
                           lines sent back to back. A one-hot turn pointer steps through the
                           entries and reserves the credits of the complete line at which it
                           stops (port specification, section 10.1)
Discard window             ``fab_rsp_ready`` rises 1 cycle after reset, and the 640 cycles count
                           from then. The BIST clear restarts it
=========================  ======================================================================

4 Clocking and modes
====================

The clocks and resets are given in the port specification, section 2. The
clocks per mode are given in the following table. Every mode also times
``jtag_tck`` at 40 ns.

============  ==========  =====================  =======================================================
Mode          ``clk``     ``apb_pclk``           Case analysis
============  ==========  =====================  =======================================================
``func``      1.176 ns    10 ns                  ``scan_en`` 0, ``scan_mode`` 0, BIST select 0
``shift``     10 ns       10 ns, with ``clk``    ``scan_en`` 1, ``scan_mode`` 1
``capture``   1.176 ns    10 ns                  ``scan_en`` 0, ``scan_mode`` 1
``bist``      1.176 ns    10 ns                  ``scan_en`` 0, ``scan_mode`` 0, BIST select 1
============  ==========  =====================  =======================================================

There is no test clock mux. In ``shift`` one tester clock drives ``clk`` and
``apb_pclk``, so they are timed together, and a lockup latch joins a chain
where it passes from one to the other. The APB, TAP and BIST start crossings
are the only clock-domain crossings. Each is a two-flop synchronizer or a
toggle handshake behind a wrapper. The ``clk`` half of each handshake is
cleared by a reset that is synchronous to ``clk``: the core reset pipeline,
and the other side's reset after its synchronizer and two more register
stages. It takes a transfer one register after its synchronizer and only
while that reset is off, so a toggle left by the other half's asynchronous
clear is never taken as a transfer.

``clk`` enters at the centre of the south edge. A root buffer beside the pin
drives one branch buffer for each half of the block, placed midway between the
clock pins of its two partitions in the south strip. Each branch buffer drives
a tap under the clock pin of each of its partitions and a tap for each of
their two quarters of the strip, whose borders lie halfway between
neighbouring partition clock pins, so that the strip has four quarter taps.
Each free scan flop and lockup latch hangs on the quarter that the scan
stitch gave it after global placement.
The register trees are built behind the clock gates first and behind the
quarter taps second, so that gated and free registers are balanced. Delay
buffers ahead of a partition's tap then bring its insertion, the arrival at
its clock pin plus the clock tree delay in its slow timing view, to within
12 ps of the mean arrival at the top's registers on its links. A quarter
whose registers arrive 12 ps or more before the mean insertion of the
partitions is delayed ahead of its own tap.

In ``shift`` the APB registers feed core registers and the chains of the
west quarter on the same tester clock. The tree of ``apb_pclk`` is therefore
delayed at its root by buffers until the mean arrival at its registers is
within 12 ps of the west quarter's.

After routing, setup and hold are repaired on extracted wires with the
flow's constraints (``func`` with the scan controls free) at both corners,
and then in ``func``, ``shift`` and ``bist`` in turn, each at the fast corner
and then at the slow corner, in a session of its own with that mode's
constraints and one corner, as sign-off times them. ``capture`` has no pass
of its own, and on the routed top its worst slacks equal those of ``func``.
The tree as built and the slack of the routed top are given in
*Compression-tag prefetcher: floorplan*, sections 3.8 and 3.9.

5 Test
======

5.1 Scan
--------

The block has 40 scan chains, 8 in each partition and 8 at the top, balanced
to within 2% at each level and stitched in placement order. A negative-level
lockup latch (``DLLx1``) ends every chain. Inside a chain a latch sits
wherever the chain passes from one clock branch to another, and it is
clocked from the branch of the flop before it. The branches are the tree
behind each clock gate, the free registers of each quarter of the strip
(section 4) and the tree of ``apb_pclk``. The partition's tree has one clock
and no clock gate, so its chains stay on one branch. Scan flops have no
asynchronous reset in the kit, so every scanned register has a synchronous
reset. Only the reset synchronizers and the TCK domain use asynchronous-clear
flops. ``scan_mode`` bypasses the synchronizers, and the TCK domain is not
scanned.

5.2 Memory BIST
---------------

Memory BIST runs March C- (10N operations) on all 38 macros in parallel. The
largest macros have 256 words, so the March takes about 2,600 cycles. The
drain takes at most two fabric round trips, since the walker fetches every
entry at once while it drains and at most 64 misses wait in the partitions.
It ends within 2,100 cycles. The bound rests on the fabric latency of the
port specification, section 5, with ``fab_req_ready`` high while a request
waits, and is summed in the following table in ``clk`` cycles from the start
reaching ``clk``.

===================================================  ==========
Part of the drain                                    Cycles
===================================================  ==========
One generation of up to 32 fetches: one request      864
every 2 cycles (64), the fabric latency (512) and
32 fills of one chain at 9 cycles each (288)
Second generation, for the rest of the 64 partition  864
miss entries
48 queued invalidates through the arbiter            96
A filter-hit cancel and the demand miss it turns     160
into
Last install and 32 answers                          40
Idle check of 16 cycles and its registers            20
Sum                                                  2,044
Bound                                                2,100
===================================================  ==========

A run on an idle block took 2,598 cycles from the TCK edge in the bench's
``bist_drain`` run, so a run with the longest drain ends within about 4,700
cycles, against the 10,000 required.

6 Memories
==========

The macros are the kit's abstract SRAMs. Their Liberty views are typical-only,
so every timing and power figure that rests on them is an estimate. Each macro
sits behind a wrapper that holds its BIST input mux. All macro pins are on the
left edge in M4, and macros are placed only in R0, R180, MX or MY, since the
kit's transistors have one gate direction. The macros and the power given for
the IR-drop analysis are listed in the following table.

========================  ============  =========  =====  ======  ==========
Macro                     Size (um)     Partition  Top    Total   Power (mW)
========================  ============  =========  =====  ======  ==========
``fakeram_256x64``        16.72 x 42.0  5          0      20      2.0
``fakeram7_64x28``        14.63 x 6.0   4          0      16      0.5
``fakeram7_256x32``       8.36 x 42.0   0          1      1       1.2
``fakeregfile_128x64``    8.36 x 33.6   0          1      1       1.5
========================  ============  =========  =====  ======  ==========

7 Budgets
=========

7.1 Timing
----------

The core period is 1.176 ns with 35 ps setup and 8 ps hold uncertainty and 5%
OCV at SS (0.63 V, 100 C). Hold is also checked at FF. At most 32% of cells
may be SLVT. Port delays are 470 ps on ``l2_*``, 590 ps on ``fab_*``, 4.5 ns on
APB and scan ports and 20 ns on JTAG.

7.2 Throughput
--------------

The stated throughput is one lookup per cycle per slice. The workload runs all
four slices at full lookup rate on disjoint address streams while the walker
fills at its full rate of one line per 4 cycles (250 lines per 1,000 cycles),
so each line is installed in one partition. A prefetch install costs two
lookup cycles, and a demand install one for each lookup waiting on it
(section 2.3). With at most two lookups waiting on each demand fill, each
install costs at most two lookup cycles, so the workload must answer at least
4,000 - 2 x 250 = 3,500 lookups per 1,000 cycles across the four slices. This
holds while the misses and prefetches offered are no more than the walker
fills. Beyond that the miss tables fill, and fewer lookups may be answered. A
demand install with one waiting lookup costs one cycle (its tag write, which
carries the answer), so the demand workload has 250 cycles per 1,000 to spare
at that rate.

7.3 Power
---------

Static IR drop must stay within 3% per rail at 1.25 times the workload power,
fed from bumps on a 50 um pitch in two rows. Drop scales linearly with
current, so the limit is 2.4% at the workload power. It is shared as 0.6%
inside a partition and 1.8% at the top, since the drops of the two levels add.
The macro power for the analysis is that of section 6.

7.4 Fill bus wait
-----------------

A line that serves several partitions is sent only when each of them holds a
fill credit, and the turn pointer of the port specification, section 10.1,
bounds its wait. A partition returns a fill credit once the line is installed
and every lookup waiting on it has been answered from the line buffer. The
time C from the take of a line to the return of its credit is taken as 48
cycles: 16 for the install and one for each of up to 32 waiting lookups.
That is the longest seen in simulation, and it is not proven for every
stream of hits beside the answers.

The pointer stays at one entry for at most C + 11 cycles. A line picked in
the cycle in which the pointer arrives, or waiting then for the sequencer, is
taken within 4 cycles. Otherwise the entry's credits are back C cycles later,
the entry is the only candidate from the next cycle, and it is picked within
4 more cycles, once an earlier pick has left the pick register. The pointer
moves on 2 cycles after the pick. A complete line waits for at most 31 other
entries and is picked at most C + 9 cycles after the pointer reaches it, so
within 31 (C + 11) + C + 9 = 32 C + 350 = 1,886 cycles. A line is complete 2
cycles after its last beat and is taken within 4 cycles of its pick, and its
waiting lookups are answered within C cycles of the take. This gives
2 + 1,886 + 4 + 48 = 1,940 cycles from the last beat to the answer.

8 Release 1.2
=============

Release 1.2 is the first metal-only ECO. It is built on release 1.1 from its
spare cells and changes the register file of the top alone. The partitions,
ports, pins, outline and base layers are those of release 1.1. The changes
are given in the following table.

=========================  ========================  =====================================================
Item                       Releases 1.0 and 1.1      Release 1.2
=========================  ========================  =====================================================
``ID``                     0x4354_5001               0x4354_5002
``CONTROL[7:4]``           Read as 0                 Prefetch disable of partitions 0 to 3, reset 0
Partition n's              ``prefetch_en_q``         ``prefetch_en_q & CONTROL[0] & ~CONTROL[4+n]``
``cfg_prefetch_en``
Registers                  None                      Four disable flops (``prefetch_disable_q``)
=========================  ========================  =====================================================

``prefetch_en_q`` is ``CONTROL[0]`` registered with the BIST quiesce, so it
carries the stop of a BIST run and lags ``CONTROL[0]`` by one cycle. The
direct ``CONTROL[0]`` term keeps a partition off in the cycle after a write
that clears bit 0 and that partition's disable bit together, while
``prefetch_en_q`` still holds the old bit 0. The partitions are unchanged, so
an enable that falls during a prefetch send acts as in every release
(section 2.4). What this gives at the ports and registers, against prefetch
traffic and against a BIST start, is given in the port specification,
sections 6.1 and 8.

Release 1.2 was built as a patch that the build applied to a copy of the
released RTL and testbench. From release 2.0 the change stands in the RTL.

9 Release 2.0: the 950 MHz grade
================================

Release 2.0 is a faster bin of the same block, for a product whose L2 runs at
950 MHz. It is a new base-layer release with the function of release 1.2,
and its units, sizes, macros, outline, pins, modes and test structures are
those of the earlier releases. One layout is closed at the grade's period
and signed off twice, against the grade's targets and against those of
section 7, so that it meets every target of release 1.0 as well. The
targets that differ are given in the following table. Every other target,
BIST and the throughput included, is unchanged in cycles.

======================================  ==========================  ==========================
Target                                  850 MHz (section 7)         950 MHz grade
======================================  ==========================  ==========================
``clk`` in ``func``, ``capture``,       1.176 ns                    1.052 ns (950.6 MHz)
``bist``
``l2_*`` input and output delay         470 ps                      420 ps
``fab_*`` input and output delay        590 ps                      528 ps
Macro power for IR (256x64, 64x28,      2.0, 0.5, 1.2, 1.5 mW       2.24, 0.56, 1.35, 1.68 mW
256x32, 128x64)
Static IR at the workload power,        0.6% + 1.8% = 2.4%          0.4% + 2.0% = 2.4%
partition + top
======================================  ==========================  ==========================

The top's drop carries the partitions' current, so the grade gives the top
more of the 2.4%. Each level's drop grows with the frequency by about 12%.

A register path loses 124 ps at the grade, an ``l2_*`` port path 74 ps and
a ``fab_*`` port path 62 ps, each the period less the outside delay. The
top's wire to a partition does not shrink, so an L2 path's loss comes out of
the partition's own share, and its L2 budgets are derived again from 420 ps
and the routed top's wire (*Compression-tag prefetcher: timing
constraints*, section 2.1).
