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
M5     up          0.120 um   5.4 um     Straps, also over the macros
M6     across      0.288 um   5.4 um     Straps, the partition's supply pins
=====  ==========  =========  =========  ==================================

The macros' supply rails run along M4 and are joined to the M5 straps that
cross them.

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

The die height is the sum of the margins, the strip, the gap above it and the
partition. The width is six times the height. The derivation is given in the
following table.

================================  ==========
Item                              Value (um)
================================  ==========
South core margin                 2.16
Strip height                      17.28
Gap between strip and partitions  2.16
Partition height                  108.00
North core margin                 2.16
Die height                        131.76
Die width (6 x height)            790.56
Partition row                     630.288
End zones, each                   79.920
================================  ==========

The partition row holds four partitions of 152.496 um, two channels of
4.32 um and the centre channel of 11.664 um.

The row is centred on the die, so that the centre channel, the walker and the
fabric pins share the centre line and both end partitions are the same
distance (about 300 um) from the walker.

3.2 Strip height
----------------

The strip must carry, along its length, every link between the partitions and
the walker. At the busiest cut, next to the centre channel, these are about
300 wires: two miss ports of 40 wires, the shared fill bus of about 104, and
the configuration, event and BIST links of two partitions with the register
file's links to the walker. M4 gives 20.8 horizontal tracks a um and M6 15.6,
of which the supply straps take 14%, so the strip offers 34.2 tracks a um
with M2 left to the cells. At half of those tracks, 300 wires need 17.5 um.
The strip is 17.28 um (64 rows), the nearest height that keeps the die height
a multiple of 2.16 um.

Global routing of the placed top (M2 to M7, a layer adjustment of 0.3) tests
this estimate. Its overflow lies almost all in the 100 um of strip east of the
centre channel, under the walker, on the horizontal layers. The figures for
three strip heights, each placed afresh, are given in the following table.

============  ==========  ==================  ===================================
Strip (um)    Die (um)    Congested gcells    Tightest area, share of capacity
============  ==========  ==================  ===================================
17.28         790.6       853                 107%
21.60         816.5       159                 100%
23.76         829.4       115                 98%
============  ==========  ==================  ===================================

The track count therefore underestimates the demand next to the walker, where
its own logic takes the lower tracks. A strip of 21.6 um (80 rows) removes
most of the overflow for 26 um of die width.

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
in R0 in the centre channel, flush with ``u_slice2``, so that their pin edges
face the 3.0 um of free channel beside ``u_slice1``. The fill buffer is the
lower one, since most of its pins go down to the walker, and the filter stands
2.16 um above it. Placing them upright in the strip was rejected: a strip tall
enough for the 42 um filter (44.2 um) gives a die of 964.8 x 160.8 um, with
end zones of 164 um each. The wires of their pins pass down the 3.0 um gap on
M3, M5 and M7, which offer about 200 tracks, and the fill buffer's write mask
is a constant. The gap is a routing risk that global routing must confirm.

The top's rows exist only in the strip. Partitions keep a halo of 2.16 um and
the channel macros one of 1.08 um.

3.4 Pins
--------

The top's pins are given in the following table.

=========  ======  ========================================================
Edge       Layer   Ports
=========  ======  ========================================================
North      M5      ``l2_*`` of slice ``s``, straight above ``u_slice<s>``'s own
                   pins, in slice order
South      M5      ``scan_in`` and ``scan_out`` of partition ``p`` (bits 8p to
                   8p+7) under the west half of ``u_slice<p>``
South      M5      ``fab_req_*``, ``clk``, ``rst_n``, ``scan_en``,
                   ``scan_mode``, ``fab_rsp_*`` at the centre, then the top's
                   own chains (bits 32 to 39) east of them
West       M4      ``apb_*``, then ``jtag_*``
=========  ======  ========================================================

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
M8     across      1.6 um     25.0 um    Mesh
M9     up          1.6 um     50.0 um    Mesh under the bumps, the top's supply pins
=====  ==========  =========  =========  ============================================

M6 and M8 both run across, so the M7 straps over each partition join its M6
supply pins to the M8 mesh. The vias from M6 to M7 have a cut pitch of
0.078 um and those from M8 to M9 one of 0.114 um, because the grid's own via
arrays break the V6 and V8 spacing rules.

3.6 Scan
--------

The top's 8 chains are stitched like the partition's. Flops of the TAP are
not scanned, and the first stage of each synchronizer stays a plain flop. A
chain keeps the flops of one clock together and a lockup latch joins the two
clocks where it passes from ``apb_pclk`` to ``clk``. Gated branches of ``clk``
share the root of the tree and need no latch. The current run has chains of
582 and 583 flops and one lockup latch between clocks.
