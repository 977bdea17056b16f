.. ============================================================================
.. floorplan.rst  Sizes, macro places and pin plan of both levels
.. ============================================================================

=====================================================
Compression-tag prefetcher: floorplan
=====================================================

1 Design
========

The block lies in one row between the L2 slices to the north and the fabric
to the south. The four partitions ``u_slice0`` to ``u_slice3`` stand along the
north edge of the top, and the top's own logic fills a strip along the south
edge with the walker at its centre. Every size below is derived from the
synthesized netlist of the RTL at the time of writing, at the slow corner.
The floorplan scripts compute the partition core from the netlist in the same
way, so the figures follow the RTL when it changes. The top takes its sizes
from the abstract of the routed partition.

All figures rest on the kit's fake SRAMs, whose Liberty views are typical
only, so timing figures that include them are estimates. Placed and routed
figures are those of the partition and top built for run R11 (first routed
top), and each names the report it comes from.

2 Partition
===========

2.1 Area
--------

The core is sized so that standard cells, taps and macros fill 53% of it,
counting the cells as they stand after the scan flops are swapped in. The
figures of the current synthesis, as the floorplan step prints them in
``2_floorplan.log``, are given in the following table.

===================================  ============
Item                                 Area (um2)
===================================  ============
Standard cells after synthesis       3,325.3
Scan flops over plain flops (4,633)  337.7
Lockup latches and scan-out gates    2.4
Taps and end caps (estimate)         76.7
Macros (5 x 702.2, 4 x 87.8)         3,862.3
Total                                7,604.4
Core at 53%                          14,347.9
===================================  ============

The core height is the square root of the core area over the aspect ratio of
1.45, rounded up to a multiple of 2.16 um, and the width follows from the area
and is rounded up to a multiple of 0.432 um. These grids keep macro pins on
the M4 tracks and macro edges on row and site boundaries. The core must also
be at least 92 um high, so that two data banks and the rows between them fit
in one column. The resulting sizes are given in the following table, with the
utilization from ``reports/placed_area.rpt`` and ``reports/route_eco_area.rpt``.

=====================  ===================
Item                   Value
=====================  ===================
Core                   141.696 x 101.520 um
Core aspect            1.396
Core margin            2.16 um on each side
Die                    146.016 x 105.840 um
Utilization, placed    53.8% (7,732 um2)
Utilization, routed    54.5% (7,845 um2)
Routing layers         M2 to M6
Supply pins            M6 straps
=====================  ===================

The placed utilization includes the buffers of placement repair, and is held
to 53% within 2 points by the floorplan check. The clock tree and timing
repair add less than one point more. The tap estimate counts a tap every
25 um in every row and comes to 76.7 um2, while the tap step places 638 taps
and 752 end caps, so the core is slightly larger than it needs to be.

2.2 Macros
----------

All macro pins lie on the left edge of the macro in R0, on M4. Macros are
placed only in R0 or MY, so the pin edge faces east in MY and west in R0. The
macro places of the routed partition (``final.def``) are given in the
following table, in um from the die origin.

=============  ===================  ======  ===============  ===========================
Macro          Instance             Orient  Lower left (um)  Reason
=============  ===================  ======  ===============  ===========================
Data bank 0    ``g_bank[0]``        MY      2.160, 2.160     West column, pins east
Data bank 1    ``g_bank[1]``        MY      2.160, 61.680    West column, pins east
Data bank 2    ``g_bank[2]``        R0      127.008, 2.160   East column, pins west
Data bank 3    ``g_bank[3]``        R0      127.008, 61.680  East column, pins west
Tag array 0    ``g_tag[0]``         MY      49.680, 89.040   North half, pins to channel
Tag array 1    ``g_tag[1]``         R0      81.648, 89.040   North half, pins to channel
Tag array 2    ``g_tag[2]``         MY      49.680, 80.400   North half, pins to channel
Tag array 3    ``g_tag[3]``         R0      81.648, 80.400   North half, pins to channel
Counter table  ``u_counter_table``  MY      22.896, 2.160    South edge, pins east
=============  ===================  ======  ===============  ===========================

The banks are flush with the core edges, since a row piece shorter than
14 um beside a macro gets no tap. The tag arrays stand in a 2 x 2 block whose
pin edges face a channel at the centre line, set to 17.28 um and 17.34 um
wide after the grid rounding. That channel holds rows of its own, so the tag
compare and the hit way register sit between the four arrays and under the
north pins. The top of the block is 8.64 um below the core edge, which leaves
rows for the request port under the L2 pins. The counter table stands upright
on the south edge, 4.32 um east of the west bank column before the grid
rounding (4.02 um after it), with its pins toward the logic in the middle of
the core. That keeps the centre of the south edge free for the clock and the
links to the walker.

Each macro has a halo of 2.0 um, kept free of rows by the tap step and of
cells by a placement blockage.

2.3 Pins
--------

Every partition pin is on M5 with a length of 0.5 um, on a track, at an even
pitch within its span. The pin groups are given in the following table.

=====  ==========================================================  =====================================
Edge   Ports, in order from west to east                           Span
=====  ==========================================================  =====================================
North  ``l2_req_valid``, ``l2_req_ready``, ``l2_req_data``,          Between the bank columns
       ``l2_rsp_valid``, ``l2_rsp_id``, ``l2_rsp_data``
South  ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``,        From the counter table's halo to the
       ``bist_*``, ``cfg_*``, ``miss_*``, ``clk``, ``rst_n``,         east bank column
       ``fill_*``, ``evt_*``
=====  ==========================================================  =====================================

Buses are placed in ascending bit order. The top places its L2 pins at the
same x as the partition's own, so the wires between them are straight.

2.4 Power grid
--------------

The grid is given in the following table.

=====  ==========  =========  =========  ==================================
Layer  Direction   Width      Pitch      Use
=====  ==========  =========  =========  ==================================
M1     across      0.018 um   0.54 um    Cell rails
M2     across      0.018 um   0.54 um    Cell rails
M5     up          0.216 um   2.7 um     Straps, also over the macros
M6     across      0.288 um   5.4 um     Straps, the partition's supply pins
=====  ==========  =========  =========  ==================================

The macros' supply rails run along M4 and are joined to the M5 straps that
cross them. The sign-off drop analysis feeds each SRAM at one point of its M4
rails, so the drop gathers in the V4 cuts beside that point. With M5 straps at
0.120 um and 5.4 um the partition dropped 0.80% on VDD and 0.84% on VSS,
against its 0.6% share. At half the pitch and nearly twice the width it drops
0.33% and 0.39% (see *Run record: partition routed to GDS*).

2.5 Scan
--------

Every plain flop is replaced after the floorplan by the scan flop of the same
drive, threshold and clock edge (DFFHQN by SDFH, DFFLQN by SDFL). These have
only QN, so each stage of a chain inverts the shifted data. After the first
global placement, the flops are cut into 8 bands of equal count from west to
east. Each chain climbs the west half of its band and comes back down the east
half, so that it starts and ends near the south pins. Each chain ends in a
negative-level latch (DLLx1) and an AND gate with ``scan_en`` that drives its
``scan_out``. The 4,633 scan flops form chains of 579 and 580 flops
(``reports/scan_chains.rpt``), within 0.2% of each other.

``scan_en`` reaches all 4,633 scan flops, and placement had driven it
through 33-load buffers in series. The stitch step therefore removes every
buffer and inverter pair that placement put on it and builds a tree of its own
with BUFx4f buffers. The loads are split in four by two cuts across the longer
side of their spread, and each group is split again until it has at most 24
loads, with its buffer at the centre of its loads. The AND gates at the chain
ends stay on the port's net, so that the path from ``scan_en`` to
``scan_out`` stays short. In the current run the tree has four levels, with
4,633 loads under 340 buffers (``6_scan_stitch.log``).

2.6 Placement and routing
-------------------------

The partition is placed, given its clock tree, routed on M2 to M6 and
repaired on extracted wires at both corners. The figures of the partition
built for run R11 are given in the following table. Slack is the flow's own
on extracted wires, with its constraints and the scan controls left free, from
``reports/route_eco_slack.rpt``.

=======================================  ==========================
Item                                     Value
=======================================  ==========================
Cells after synthesis                    24,513 (4,633 registers)
Standard cells placed                    26,061 (2.0% SLVT)
Taps and end caps                        1,390
Setup WNS and TNS, slow corner           +89.9 ps, 0
Setup WNS, fast corner                   +177.3 ps
Worst hold, slow and fast corners        +29.8 ps, +11.4 ps
Router markers after detailed routing    0
=======================================  ==========================

3 Top
=====

3.1 Outline
-----------

The four partitions stand in one row along the north edge, ``u_slice0`` at
the west end, all in R0, so that every copy has its L2 pins in ascending bit
order. The top's own logic fills a strip along the south edge with the walker
at its centre. The die height is the sum of the margins, the strip, the gap
above it and the partition, and the width is six times the height. The
floorplan script reads the partition's size from its abstract and derives the
rest.

The die outline follows from the partition's utilization and the outline
rules alone. The derivation from the current synthesis is given in the
following table, step by step.

====  =============================================================  ===================
Step  Rule                                                           Result
====  =============================================================  ===================
1     Partition cells after the scan swap, chain ends, taps and      7,604.4 um2
      macros (section 2.1)
2     Partition core at 53% utilization                              14,347.9 um2
3     Core height, square root of the area over 1.45 (99.474 um),    101.520 um
      rounded up to 47 x 2.16 um
4     Core width, area over height (141.331 um), rounded up to       141.696 um
      328 x 0.432 um
5     Partition die, core plus 2.16 um on each side                  146.016 x 105.840 um
6     Top die height, 2.16 + 21.60 + 2.16 + 105.84 + 2.16 um         133.920 um
      (south margin, strip, gap, partition, north margin)
7     Top die width, 6 x 133.920 um                                  803.520 um
8     Top die area                                                   107,607.4 um2
                                                                     (0.1076 mm2)
====  =============================================================  ===================

The goal on the top's die area is therefore 803.520 x 133.920 um, that is
107,607.4 um2 or 0.1076 mm2, at exactly 6.00:1. The height already lies on the
2.16 um grid, so step 6 needs no rounding. The built top has this outline
(``reports/floorplan_sizes.rpt``).

The partition row holds the four partitions, two channels of 4.32 um and the
centre channel of 11.664 um. The row is centred on the die and the end zones
are snapped to the 0.432 um grid, so that the partitions' pins stay on the M5
tracks. The sizes along the die are given in the following table, from
``reports/floorplan_sizes.rpt``.

=========================================  ===========
Item                                       Value (um)
=========================================  ===========
Partition width                            146.016
Partition row                              604.368
West end zone                              99.360
East end zone                              99.792
Partition row bottom (y)                   25.920
=========================================  ===========

The end zones follow from the outline and not from area. They hold no rows
above the strip, and the east one holds the fill buffer (section 3.3).

3.2 Strip
---------

The strip carries every link between the partitions and the walker along its
length. At the busiest cut, beside the centre channel, these are about 300
wires: two miss ports of 40 wires, the shared fill bus of about 104 and the
configuration, event and BIST links of two partitions. Its height is set by
these horizontal wires, not by area. The top's cells take 2,563.2 um2 after
synthesis and 360.9 um2 more after the scan swap, which is 16.9% of the
strip's 17,262.7 um2 (``reports/floorplan_sizes.rpt``).

Global routing of the placed top (M2 to M7, a layer adjustment of 0.25)
decided the height in runs R3 and R4 (see *Run record: top strip height*),
on the partition abstract and the walker of that time. The figures for two
heights and two placement densities are given in the following table, with
the span of the miss entries' registers along the strip. Timing is that of
the functional mode after global routing.

==========  =======  ======================  ===================  =================
Strip (um)  Density  Overflow                WNS, TNS             Entries span (um)
==========  =======  ======================  ===================  =================
17.28       0.55     88 tracks, 78 gcells    -239.8 ps, -6.87 ns  344
17.28       0.75     284 tracks, 228 gcells  -151.7 ps, -6.67 ns  217
21.60       0.55     81 tracks, 69 gcells    -129.4 ps, -3.63 ns  245
21.60       0.75     159 tracks, 136 gcells  -126.6 ps, -3.34 ns  185
==========  =======  ======================  ===================  =================

In the 17.28 um strip the walker's cells either stretched along the strip,
so that its entry logic lost about 90 ps to wires, or was packed so tightly
that the horizontal layers overflowed in the 60 um east of the centre
channel. The strip is therefore 21.60 um (80 rows), for 26 um of die width,
and the placement density stays at 0.55.

3.3 Channels and macros
-----------------------

The channels are given in the following table.

==========================  ==========  ================================
Channel                     Width (um)  Content
==========================  ==========  ================================
``u_slice0``, ``u_slice1``  4.32        Supply and routing only
``u_slice1``, ``u_slice2``  11.664      Filter
``u_slice2``, ``u_slice3``  4.32        Supply and routing only
==========================  ==========  ================================

The two macros of the top stand upright in R0, with their pin edges to the
west. Their places in the routed top (``final.def``) are given in the
following table, in um from the die origin.

=============  ===========  ===========================  ======  ================  =================================
Macro          Size (um)    Instance                     Orient  Lower left (um)   Place
=============  ===========  ===========================  ======  ================  =================================
Filter         8.36 x 42.0  ``u_walker.u_filter``        R0      398.736, 25.920   Centre channel, against
                                                                                   ``u_slice2``
Fill buffer    8.36 x 33.6  ``u_walker.u_fill_buffer``   R0      721.008, 25.920   East end zone, 17.28 um east
                                                                                   of ``u_slice3``
=============  ===========  ===========================  ======  ================  =================================

The filter stands in the centre channel against ``u_slice2``, on the
0.432 um grid, so that its pin edge faces the 3.0 um of free channel beside
``u_slice1``. It is flush with the bottom of the partition row.

The fill buffer's pins lie at a pitch of 0.144 um, one on every M4 track.
In the centre channel, below the filter and with only 3.0 um of free channel
before its pins, the router left about 300 markers at them. The fill buffer
therefore stands in the east end zone, with a lane
of 17.28 um between the east edge of ``u_slice3`` (x = 703.728 um) and its pin
edge, and its bottom flush with the partition row. Its wires to the walker run
along the strip from there. M5 is blocked over its pin column, from 0.05 um
outside to 0.15 um inside its west edge, over its full height. Without that
blockage the router reached the pins from M5 straight above and shorted
neighbouring pins there, and with it every pin is reached along its M4 track
from the lane. The routed top has no router markers (section 3.9).

Upright in the strip, the 42 um filter would need a strip of 44.2 um and a
die about 960 um wide. The top's rows exist only in the strip. Partitions
keep a halo of 2.16 um and the channel macros one of 1.08 um, both as
placement blockages.

3.4 Pins
--------

The top's pins are given in the following table.

=========  ======  =========================================================
Edge       Layer   Ports
=========  ======  =========================================================
North      M5      ``l2_*`` of slice ``s``, each straight above the same pin
                   of ``u_slice<s>``, in slice order
South      M5      ``scan_in`` and ``scan_out`` of partition ``p`` (bits 8p to
                   8p+7), each straight below the same pin of ``u_slice<p>``
South      M5      ``fab_req_*``, ``clk``, ``rst_n``, ``scan_en``,
                   ``scan_mode`` and ``fab_rsp_*`` at a pitch of 0.384 um,
                   centred on the die, then the top's own chains (bits 32 to
                   39) east of them
West       M4      ``jtag_*``, then ``apb_*``, at a pitch of 0.192 um beside
                   the strip
=========  ======  =========================================================

The L2 and partition scan wires are therefore straight. The APB and JTAG pins
stand beside the strip, where their logic is placed, and not along the empty
end zone.

3.5 Power grid
--------------

The top's grid is given in the following table.

=====  ==========  =========  =========  ============================================
Layer  Direction   Width      Pitch      Use
=====  ==========  =========  =========  ============================================
M1     across      0.018 um   0.54 um    Cell rails in the strip
M2     across      0.018 um   0.54 um    Cell rails in the strip
M5     up          0.120 um   5.4 um     Straps in the strip and over the macros
M6     across      0.288 um   5.4 um     Straps in the strip
M7     up          0.544 um   10.8 um    Straps, also over each partition
M8     across      1.6 um     12.5 um    Mesh, a VDD and VSS pair each pitch
M9     up          1.6 um     50.0 um    Mesh, a VDD and VSS pair under each bump
                                         column, the top's supply pins
=====  ==========  =========  =========  ============================================

M6 and M8 both run across, so the M7 straps over each partition join its M6
supply pins to the M8 mesh. The vias from M6 to M7 have a cut pitch of
0.078 um and those from M8 to M9 one of 0.114 um, because the grid's own via
arrays break the V6 and V8 spacing rules. The M8 pitch of 12.5 um puts two
pairs over the strip, which M8 at 25 um crossed only once, near its bottom
edge. Signals stop at M7, so M8 and M9 carry supply only.

3.6 Bumps
---------

The bumps lie in two rows on a 50 um pitch, 25 um either side of the die's
centre line (y = 41.96 and 91.96 um), in as many columns as fit the die,
centred on it. On the current outline these are 16 columns from x = 26.76 to
776.76 um (``reports/bumps.rpt``). VDD and VSS alternate along each row, and
each bump of the north row has the other net from the bump below it, so that
each net has 16 bumps. The M9 pair of each column is centred under its bumps,
2.6 um apart, so that both straps lie under a 16 um pad. Each bump is
modelled as 17 feed points, 1 um apart over the pad's height, on its own
net's M9 strap.

The power grid step writes these points to
``build/flow/ctp_top/power_sources.toml`` as a ``[power]`` table with
``sources.VDD`` and ``sources.VSS``. The top's sign-off configuration
includes a committed copy of them, which must equal the built one. ``reports/bumps.rpt`` beside it lists each bump's net and centre.

An estimate of the static drop is made by ``make top-ir`` on the placed top.
It gives M8 and M9 a resistance of 8.4e-3 and 8.9e-3 (the platform has none),
loads each partition with 1.25 times 37 mW (12 mW of macros and about 25 mW of
logic at default activity) and the channel macros with 1.25 times their
specified power, and feeds each net from its pads. The results are given in
the following table, the second row with the partitions unloaded. They were
taken on the earlier outline of 816.48 x 136.08 um with 17 bump columns, and
the estimate has not been repeated on the current outline.

==========================  ===========  ==========  ==========
Load                        Power (mW)   VDD (%)     VSS (%)
==========================  ===========  ==========  ==========
Partitions and top          196          3.99        4.05
Top alone                   11           2.30        2.46
==========================  ===========  ==========  ==========

Both are above the top's share of 1.8%, so the drop is open. The analysis
puts each partition's whole current (about 73 mA) into one node at its
centre instead of spreading it over its M6 pins, so the first row is not yet
the drop of the real load. The second row shows that the strip's own grid
drops 14 mV with only 11 mW, evenly over its height, so the M5 to M7 straps
of the strip are the next candidates to widen. With M8 at 25 um the two rows
were 5.9% and 3.1%. Sign-off's drop check with the feed points above decides
the figure.

3.7 Scan
--------

Every plain flop of the top except those of the TAP is replaced after the
floorplan by its scan twin, and the first stage of each synchronizer stays a
plain flop. In the current run 4,950 flops are swapped and 3 are left plain
(``reports/scan_swap.rpt``). The 8 chains are stitched by placement like the
partition's. A chain keeps the flops of one clock together and a lockup latch
joins the two clocks where it passes from ``apb_pclk`` to ``clk``. The
current run has chains of 618 and 619 flops, within 0.2% of each other, and
one lockup latch between clocks (``reports/scan_chains.rpt``).

``scan_en`` gets the same tree as in the partition (section 2.5). At the top
its loads are the 4,950 scan flops, the 83 clock gates and the four
partitions' ``scan_en`` pins, and the tree has 5,037 loads under 340 buffers
in four levels (``6_scan_stitch.log``). The AND gates at the ends of the
top's own chains stay on the port's net.

3.8 Clock tree
--------------

``clk`` enters at the centre of the south edge. The top builds its own trunk
on it, with the cells given in the following table. The trunk runs along the
middle of the strip (y = 12.96 um) and the partition taps stand near its top
edge (y = 21.76 um).

=====================  ===========  ===========================================================
Cell                   Master       Place
=====================  ===========  ===========================================================
Root buffer            BUFx16f      Beside the ``clk`` pin at the centre of the south edge
Branch buffer, west    BUFx16f      Midway between the clock pins of ``u_slice0`` and ``u_slice1``
Branch buffer, east    BUFx16f      Midway between the clock pins of ``u_slice2`` and ``u_slice3``
Partition tap (4)      BUFx12f      Under the clock pin of its partition, driving only that pin
Quarter tap (4)        BUFx12f      At the mean x of the clock pins of its quarter of the strip
Delay buffer           BUFx4f       Ahead of a partition tap or a quarter tap, where balancing
                                    needs it
=====================  ===========  ===========================================================

The strip is cut into four quarters, with borders halfway between
neighbouring partition clock pins, and each quarter tap drives every other
load of ``clk`` in its quarter. Each branch buffer drives the two partition
taps and the two quarter taps of its half. The quarters of the current run
are given in the following table, from ``8_clock.log``.

=======  ===========  ===========
Quarter  Clock pins   Tap x (um)
=======  ===========  ===========
0        346          168.9
1        547          341.5
2        901          523.5
3        200          603.5
=======  ===========  ===========

The register trees are built by the tree builder in two passes. The first
pass builds the trees on the 83 nets behind the clock gates (510 buffers).
The second builds them on the four quarter taps and on ``apb_pclk`` and
``jtag_tck``, and counts the gated trees as the gates' insertion, so that
gated and free registers are balanced (682 tree buffers in all). Both passes
use BUFx12f and BUFx16f and a skew goal of 25 ps.

Each quarter's registers are then balanced against the registers inside its
partition. The insertion of a partition is the arrival at its clock pin plus
the ``max_clock_tree_path`` of the partition's slow timing view at the slew
on that pin. A delay buffer is put ahead of the tap of the earlier side until
the mean arrival at the quarter's registers and the partition's insertion
differ by less than 12 ps. The arrivals at the slow corner before the first
delay buffer and after the last are given in the following table, from the
round lines of ``8_clock.log``.

=======  =======================  =======================  ==============
Quarter  Round 0 (ps)             Round 2 (ps)             Delay buffers
         registers, partition     registers, partition
=======  =======================  =======================  ==============
0        388.4, 436.7             435.9, 434.0             2 (quarter tap)
1        447.6, 435.7             447.0, 435.2             0
2        487.1, 447.7             485.3, 495.2             2 (partition tap)
3        438.0, 446.9             437.4, 446.3             0
=======  =======================  =======================  ==============

Four delay buffers balance the quarters against the partitions. The latency
of the built tree at the slow corner is given in the following table, from
``reports/clock_latency.rpt`` after the tree step.

=============  =============  =============
Clock          Least (ps)     Most (ps)
=============  =============  =============
``clk``        223.1          498.9
``apb_pclk``   84.3           171.4
``jtag_tck``   100.7          202.1
=============  =============  =============

Note that both ``reports/clock_latency.rpt`` and ``reports/clock_skew.rpt``
end at a partition's clock pin and leave out the partition's own tree, which
is 193.7 to 253.0 ps over the slew range of its slow timing view. The ``clk`` setup skew of
315.4 ps in ``reports/clock_skew.rpt`` (313.5 ps after routing, in
``reports/route_eco_skew.rpt``) is therefore taken between the latest
register of the walker's fill bus (489.1 ps) and the clock pin of
``u_slice0`` (202.1 ps), not between two registers. The routed top meets
setup and hold with the tree as built (section 3.9).

3.9 Placement and routing
-------------------------

The top is placed, given the clock tree above, routed on M2 to M7 (the clock
on M4 to M7), repaired on extracted wires at both corners and filled. The
figures of run R11 (first routed top) are given in the following table. Slack
is the flow's own on extracted wires, with its constraints and the scan
controls left free, from ``reports/route_eco_slack.rpt``. It rests on the
partition's timing views and on the typical-only macro views, so it is an
estimate.

=======================================  ==========================================
Item                                     Value
=======================================  ==========================================
Cells after synthesis                    15,638 (5,019 registers)
Standard cells placed                    19,086 (0.7% SLVT)
Taps and end caps                        1,472
Utilization (cells, taps, macros),       63.5% (65,738 um2)
placed
Utilization, routed                      64.3% (66,612 um2)
Global routing overflow                  None
Setup WNS and TNS, slow corner           +44.0 ps, 0
Setup WNS, fast corner                   +170.7 ps
Worst hold, slow and fast corners        +13.3 ps, +8.1 ps
Router markers after detailed routing    0
=======================================  ==========================================

Utilization is taken over the core of 799.20 x 129.60 um
(``reports/placed_area.rpt`` and ``reports/route_eco_area.rpt``). Global
routing reports no overflow. Its tightest area lies in the strip near
x = 445 um, east of the centre channel, and asks for 105% of the tracks that
detailed routing fills with ease (``reports/route_global_overflow.rpt``). The routed top is
shown below with M1 to M7 drawn. The partitions stand along the north edge,
the filter between ``u_slice1`` and ``u_slice2``, and the fill buffer in the
east end zone.

.. image:: top_layout.png
   :width: 100%
