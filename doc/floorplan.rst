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
from the abstract of the placed partition.

All figures rest on the kit's fake SRAMs, whose Liberty views are typical
only, so timing figures that include them are estimates.

2 Partition
===========

2.1 Area
--------

The core is sized so that standard cells, taps and macros fill 53% of it,
counting the cells as they stand after the scan flops are swapped in. The
figures of the current synthesis are given in the following table.

===================================  ============
Item                                 Area (um2)
===================================  ============
Standard cells after synthesis       3,789.3
Scan flops over plain flops (5,318)  387.7
Lockup latches and scan-out gates    2.4
Taps and end caps (estimate)         78.4
Macros (5 x 702.2, 4 x 87.8)         3,862.3
Total                                8,120.1
Core at 53%                          15,320.9
===================================  ============

The core height is the square root of the core area over the aspect ratio of
1.45, rounded up to a multiple of 2.16 um, and the width follows from the area
and is rounded up to a multiple of 0.432 um. These grids keep macro pins on
the M4 tracks and macro edges on row and site boundaries. The core must also
be at least 92 um high, so that two data banks and the rows between them fit
in one column. The resulting sizes are given in the following table.

=====================  ===================
Item                   Value
=====================  ===================
Core                   148.176 x 103.680 um
Core aspect            1.429
Core margin            2.16 um on each side
Die                    152.496 x 108.000 um
Utilization, placed    53.8%
Routing layers         M2 to M6
Supply pins            M6 straps
=====================  ===================

The placed utilization includes the buffers of placement repair, and is held
to 53% within 2 points by the floorplan check. The clock tree and timing
repair will add a few points more.

2.2 Macros
----------

All macro pins lie on the left edge of the macro in R0, on M4. Macros are
placed only in R0 or MY, so the pin edge faces east in MY and west in R0. The
macro places are given in the following table, in um from the die origin.

=============  ===================  ======  ===============  ===========================
Macro          Instance             Orient  Lower left (um)  Reason
=============  ===================  ======  ===============  ===========================
Data bank 0    ``g_bank[0]``        MY      2.160, 2.160     West column, pins east
Data bank 1    ``g_bank[1]``        MY      2.160, 63.840    West column, pins east
Data bank 2    ``g_bank[2]``        R0      133.488, 2.160   East column, pins west
Data bank 3    ``g_bank[3]``        R0      133.488, 63.840  East column, pins west
Tag array 0    ``g_tag[0]``         MY      52.704, 91.200   North half, pins to channel
Tag array 1    ``g_tag[1]``         R0      85.104, 91.200   North half, pins to channel
Tag array 2    ``g_tag[2]``         MY      52.704, 82.560   North half, pins to channel
Tag array 3    ``g_tag[3]``         R0      85.104, 82.560   North half, pins to channel
Counter table  ``u_counter_table``  MY      22.896, 2.160    South edge, pins east
=============  ===================  ======  ===============  ===========================

The banks are flush with the core edges, since a row piece shorter than
14 um beside a macro gets no tap. The tag arrays stand in a 2 x 2 block whose
pin edges face a 17.28 um channel at the centre line. That channel holds rows
of its own, so the tag compare and the hit way register sit between the four
arrays and under the north pins. The top of the block is 8.64 um below the
core edge, which leaves rows for the request port under the L2 pins. The
counter table stands upright on the south edge, 4.32 um east of the west bank
column, with its pins toward the logic in the middle of the core. That keeps
the centre of the south edge free for the clock and the links to the walker.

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
``scan_out``. The chain lengths of the current run are 664 and 665 flops,
within 0.2% of each other.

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
rest. The derivation for the current abstract is given in the following table.

=========================================  ===========
Item                                       Value (um)
=========================================  ===========
South core margin                          2.16
Strip height                               21.60
Gap between strip and partitions           2.16
Partition height                           108.00
North core margin                          2.16
Die height                                 136.08
Die width (6 x height)                     816.48
Partition width                            153.36
Partition row                              633.744
West end zone                              91.152
East end zone                              91.584
=========================================  ===========

The partition row holds the four partitions, two channels of 4.32 um and the
centre channel of 11.664 um. The row is centred on the die and the end zones
are snapped to the 0.432 um grid, so that the partitions' pins stay on the M5 tracks. The outline is
816.48 x 136.08 um, exactly 6.00:1. The end zones follow from the outline and
not from area. They hold no rows above the strip.

3.2 Strip
---------

The strip carries every link between the partitions and the walker along its
length. At the busiest cut, beside the centre channel, these are about 300
wires: two miss ports of 40 wires, the shared fill bus of about 104 and the
configuration, event and BIST links of two partitions. Its height is set by
these horizontal wires, not by area. The top's cells take 2,425.5 um2 after
synthesis and 339.6 um2 more after the scan swap, which is 15.8% of the
strip.

Global routing of the placed top (M2 to M7, a layer adjustment of 0.25)
decided the height. The figures for two heights and two placement densities
are given in the following table, with the span of the miss entries'
registers along the strip. Timing is that of the functional mode after global
routing.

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
``u_slice1``, ``u_slice2``  11.664      Fill buffer and filter, stacked
``u_slice2``, ``u_slice3``  4.32        Supply and routing only
==========================  ==========  ================================

The filter (8.36 x 42.0 um) and the fill buffer (8.36 x 33.6 um) stand upright
in R0 in the centre channel against ``u_slice2``, on the 0.432 um grid, so that
their pin edges face the 3.0 um of free channel beside ``u_slice1``. The fill buffer is the
lower one, flush with the bottom of the partition row, since most of its pins
go down to the walker. The filter stands 2.16 um above it. Upright in the
strip, the 42 um filter would need a strip of 44.2 um and a die about 960 um wide.
The top's rows exist only in the strip. Partitions keep a halo of 2.16 um and
the channel macros one of 1.08 um, both as placement blockages.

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
centre line (y = 43.04 and 93.04 um), in 17 columns from x = 8.24 to
808.24 um. VDD and VSS alternate along each row, and each bump of the north
row has the other net from the bump below it, so that each net has 17 bumps.
The M9 pair of each column is centred under its bumps, 2.6 um apart, so that
both straps lie under a 16 um pad. Each bump is modelled as 17 feed points,
1 um apart over the pad's height, on its own net's M9 strap.

The power grid step writes these points to
``build/flow/ctp_top/power_sources.toml`` as a ``[power]`` table with
``sources.VDD`` and ``sources.VSS``, which the top's sign-off configuration
can include. ``reports/bumps.rpt`` beside it lists each bump's net and
centre.

An estimate of the static drop is made by ``make top-ir`` on the placed top.
It gives M8 and M9 a resistance of 8.4e-3 and 8.9e-3 (the platform has none),
loads each partition with 1.25 times 37 mW (12 mW of macros and about 25 mW of
logic at default activity) and the channel macros with 1.25 times their
specified power, and feeds each net from its 17 pads. The results are given
in the following table, the second row with the partitions unloaded.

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
of the strip are the next candidates to widen. With M8 at 25 um the two rows were 5.9%
and 3.1%. Sign-off's drop check with the feed points above decides the
figure.

3.7 Scan
--------

Every plain flop of the top except those of the TAP is replaced after the
floorplan by its scan twin (4,659 flops), and the first stage of each
synchronizer stays a plain flop. The 8 chains are stitched by placement like
the partition's. A chain keeps the flops of one clock together and a lockup
latch joins the two clocks where it passes from ``apb_pclk`` to ``clk``. The
current run has chains of 582 and 583 flops and one lockup latch between
clocks.

3.8 Placement
-------------

The figures of the current placement are given in the following table. The
timing figures are from the functional mode at the slow corner with ideal
clocks, and rest on the partition's abstract and on the typical-only macro
views, so they are estimates.

=======================================  ==========================
Item                                     Value
=======================================  ==========================
Cells after synthesis                    15,341 (4,730 registers)
Standard cells placed                    18,459 (8.3% SLVT)
Taps and end caps                        1,472
Utilization (cells, taps, macros)        65%
WNS and TNS, placed                      -117.8 ps, -3.01 ns
WNS and TNS after global routing         -129.4 ps, -3.63 ns
Worst hold, placed                       -6.5 ps
Global routing overflow                  81 tracks on 76 gcell edges
=======================================  ==========================

The placed top is shown below. Registers of the miss entries are green, those
of the fill bus and the fabric port yellow, the rest of the walker and the two
channel macros cyan, and the register file, BIST controller, APB bridge, TAP
and reset control magenta.

.. image:: top_placement.png
   :width: 100%

The failing paths lie inside the walker: the fill bus's pick of the next
entry (about 40 gates deep), the entries' state and the count of free entries
behind ``room_prefetch_q``. Their depth, not their length, misses the clock.
Every link between the top and a partition meets the clock with 92 ps or
more, the least being the configuration link from the register file to
``u_slice3``, about 450 um long.
