.. ============================================================================
.. floorplan.rst  Sizes, macro places and pin plan of both levels
.. ============================================================================

=====================================================
Compression-tag prefetcher: floorplan
=====================================================

1 Design
========

The block lies in one row between the L2 slices to the north and the fabric
to the south. The four partitions ``u_slice0`` to ``u_slice3`` stand in a row
under the north edge of the top, and the top's own logic fills a strip along
the south edge with the walker at its centre. Eight rows along the north edge
hold the buffers of the L2 ports beside their pins. Every size below is
derived from the synthesized netlist of the RTL at the time of writing, at
the slow corner.
The floorplan scripts compute the partition core from the netlist in the same
way, so the figures follow the RTL when it changes. The top takes its sizes
from the abstract of the routed partition.

All figures rest on the kit's fake SRAMs, whose Liberty views are typical
only, so timing figures that include them are estimates. Placed and routed
figures are those of the partition and top built for run R65 from commit
6f5024d, unless a section names another run, and each names the report it
comes from.

2 Partition
===========

2.1 Area
--------

The core was sized so that standard cells, taps and macros fill 53% of it,
counting the cells as they stand after the scan flops are swapped in, and
the outline was then frozen with the RTL. The figures of the synthesis at
the freeze, and of the current one, as the floorplan step prints them in
``2_floorplan.log``, are given in the following table.

===================================  ============  ============
Item                                 Freeze (um2)  Current (um2)
===================================  ============  ============
Standard cells after synthesis       3,313.6       3,315.5
Scan flops over plain flops          337.9         333.6
Lockup latches and scan-out gates    2.4           2.4
Taps and end caps (estimate)         76.7          76.5
Macros (5 x 702.2, 4 x 87.8)         3,862.3       3,862.3
Total                                7,592.9       7,590.3
Core at 53%                          14,326.2      14,321.3
===================================  ============  ============

The current netlist is 2.6 um2 smaller in all than the one at the freeze. It
is placed in the frozen core of 14,341.1 um2, which it fills at 52.9% before
placement, within the floorplan check's 2 points of the target.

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
Core                   141.264 x 101.520 um
Core aspect            1.391
Core margin            2.16 um on each side
Die                    145.584 x 105.840 um
Utilization, placed    53.9% (7,728 um2)
Utilization, routed    54.8% (7,854 um2)
Routing layers         M2 to M6
Supply pins            M6 straps
=====================  ===================

The placed utilization includes the buffers of placement repair, and is held
to 53% within 2 points by the floorplan check. The clock tree and timing
repair add less than one point more. The tap estimate counts a tap every
25 um in every row and comes to 76.7 um2, while the routed partition holds
638 taps and 1,032 end caps (``final.def``), so the core is slightly larger
than it needs to be. The
routed utilization is also the one that sign-off reports.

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
Data bank 2    ``g_bank[2]``        R0      126.576, 2.160   East column, pins west
Data bank 3    ``g_bank[3]``        R0      126.576, 61.680  East column, pins west
Tag array 0    ``g_tag[0]``         MY      49.248, 89.040   North half, pins to channel
Tag array 1    ``g_tag[1]``         R0      81.648, 89.040   North half, pins to channel
Tag array 2    ``g_tag[2]``         MY      49.248, 80.400   North half, pins to channel
Tag array 3    ``g_tag[3]``         R0      81.648, 80.400   North half, pins to channel
Counter table  ``u_counter_table``  MY      22.896, 2.160    South edge, pins east
=============  ===================  ======  ===============  ===========================

The banks are flush with the core edges, since a row piece shorter than
14 um beside a macro gets no tap. The tag arrays stand in a 2 x 2 block whose
pin edges face a channel at the centre line, set to 17.28 um and 17.77 um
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
against its 0.6% share. At half the pitch and nearly twice the width it
dropped 0.33% and 0.39% on the partition before its request port change (see
*Run record: partition routed to GDS*). The partition of run R16 drops 0.254%
on VDD and 0.255% on VSS (1.78 mV) in its own sign-off, fed over its M6 pins.

2.5 Scan
--------

Every plain flop is replaced after the floorplan by the scan flop of the same
drive, threshold and clock edge (DFFHQN by SDFH, DFFLQN by SDFL). These have
only QN, so each stage of a chain inverts the shifted data. After the first
global placement, the flops are cut into 8 bands of equal count from west to
east. Each chain climbs the west half of its band and comes back down the east
half, so that it starts and ends near the south pins. Each chain ends in a
negative-level latch (DLLx1) and an AND gate with ``scan_en`` that drives its
``scan_out``. The 4,576 scan flops form chains of 572 flops each
(``reports/scan_chains.rpt``).

``scan_en`` reaches all 4,576 scan flops, and placement had driven it
through 33-load buffers in series. The stitch step therefore removes every
buffer and inverter pair that placement put on it and builds a tree of its own
with BUFx4f buffers. The loads are split in four by two cuts across the longer
side of their spread, and each group is split again until it has at most 24
loads, with its buffer at the centre of its loads. The AND gates at the chain
ends stay on the port's net, so that the path from ``scan_en`` to
``scan_out`` stays short. In the current run the tree has 4,576 loads under
340 buffers (``6_scan_stitch.log``).

2.6 Placement and routing
-------------------------

The partition is placed, given its clock tree, routed on M2 to M6 and
repaired on extracted wires at both corners. The figures of the partition
built for run R65 are given in the following table. The flow's column gives
the flow's own slack on extracted wires, with its constraints and the scan
controls left free (``reports/route_eco_slack.rpt``,
``reports/placed_vt.rpt``, ``1_synth.log`` and ``final.def``). The sign-off
column gives the partition's own sign-off run, every mode at each corner.

=======================================  ==========================  ==========================
Item                                     Flow                        Sign-off
=======================================  ==========================  ==========================
Cells after synthesis                    24,411 (4,576 registers)    24,419
Standard cells, placed and routed        25,894 placed (2.8% SLVT)   27,013 routed
Taps and end caps                        1,670                       n/a
Utilization, routed                      54.8%                       54.6%
Setup WNS, slow corner                   +42.7 ps (TNS 0)            +102.7 ps
Setup WNS, fast corner                   +200.8 ps                   +286.5 ps
Worst hold, slow and fast corners        +29.6 ps, +11.4 ps          +29.6 ps, +5.9 ps
Router markers after detailed routing    0                           0
Static IR drop, VDD and VSS              n/a                         0.254%, 0.255%
=======================================  ==========================  ==========================

The flow's cell counts leave out the 132 spare cells (section 4.5), and the
routed partition holds 27,116 standard cells besides them (``final.def``).
Sign-off's worst fast-corner hold (+5.9 ps) is a ``scan_in`` input in the
shift mode, which the flow's constraints leave free. Sign-off's DRC ran on 36
of the partition's 165 windows and found no marker in a judged rule; 26,595
markers lie in 8 rules that the kit's own blocks break too, which it does not
judge.

3 Top
=====

3.1 Outline
-----------

The four partitions stand in one row under the north edge, ``u_slice0`` at
the west end, all in R0, so that every copy has its L2 pins in ascending bit
order. The top's own logic fills a strip along the south edge with the walker
at its centre, and eight rows along the north edge hold the L2 port buffers
(section 3.2). The die height is the sum of the margins, the strip, the gap
above it, the partition, the gap above the partition and the north rows, and
the width is six times the height. The floorplan script reads the
partition's size from its abstract and derives the rest.

The die outline follows from the partition's utilization and the outline
rules alone. The derivation from the synthesis at the RTL freeze, which set
the outline that is now held (section 2.1), is given in the following table,
step by step.

====  =============================================================  ===================
Step  Rule                                                           Result
====  =============================================================  ===================
1     Partition cells after the scan swap, chain ends, taps and      7,592.9 um2
      macros (section 2.1)
2     Partition core at 53% utilization                              14,326.2 um2
3     Core height, square root of the area over 1.45 (99.399 um),    101.520 um
      rounded up to 47 x 2.16 um
4     Core width, area over height (141.117 um), rounded up to       141.264 um
      327 x 0.432 um
5     Partition die, core plus 2.16 um on each side                  145.584 x 105.840 um
6     Top die height, 2.16 + 21.60 + 2.16 + 105.84 + 2.16 + 2.16     138.240 um
      + 2.16 um (south margin, strip, gap, partition, gap, north
      rows, north margin)
7     Top die width, 6 x 138.240 um                                  829.440 um
8     Top die area                                                   114,661.8 um2
                                                                     (0.1147 mm2)
====  =============================================================  ===================

The goal on the top's die area is therefore 829.440 x 138.240 um, that is
114,661.8 um2 or 0.1147 mm2, at exactly 6.00:1. The height already lies on the
2.16 um grid, so step 6 needs no rounding. The built top has this outline
(``reports/floorplan_sizes.rpt``). The north rows and the second gap add
4.32 um to the height and 25.92 um to the width, 7,054 um2 in all, over the
outline of 803.520 x 133.920 um that the partition of the same size would
have had without them.

The partition row holds the four partitions, two channels of 4.32 um and the
centre channel of 11.664 um. The row is centred on the die and the end zones
are snapped to the 0.432 um grid, so that the partitions' pins stay on the M5
tracks. The sizes across the die are given in the following table, from
``reports/floorplan_sizes.rpt`` and ``final.def``.

=========================================  ====================
Item                                       Value (um)
=========================================  ====================
Partition width                            145.584
Partition row                              602.640
West end zone                              113.184
East end zone                              113.616
Partition row bottom and top (y)           25.920, 131.760
North rows (y)                             133.920 to 136.080
Core                                       825.120 x 133.920
=========================================  ====================

The end zones follow from the outline and not from area. They hold no rows
between the strip and the north rows, and the east one holds the fill buffer
(section 3.3).

3.2 Strip and north rows
------------------------

The strip carries every link between the partitions and the walker along its
length. At the busiest cut, beside the centre channel, these are about 300
wires: two miss ports of 40 wires, the shared fill bus of about 104 and the
configuration, event and BIST links of two partitions. Its height is set by
these horizontal wires, not by area. The top's cells take 2,636.3 um2 after
synthesis and 367.5 um2 more after the scan swap, which is 16.9% of the
strip's 17,822.6 um2 (``reports/floorplan_sizes.rpt``).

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

Every switching port of the top has a buffer of its own. Until run R15 the
top had rows only in the strip, so the buffers of the L2 ports stood there,
and each L2 wire ran from its north pin down across a partition to the strip
and back up to the partition's own pin. With the M7 straps over the
partitions at 2.7 um (section 3.5), M7 was too full for them and the router
left 7 shorts. The top therefore has 8 rows (2.16 um)
along its north edge, above a gap of 2.16 um over the partition row, and
placement puts the L2 port buffers and the hold buffers of the L2 paths
there, beside their pins. The rows between the strip and the north rows are
removed. In the routed top the north rows hold 724 cells besides taps and
fill: the 556 buffers of the L2 ports, 158 hold buffers and 10 others
(``final.def``).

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
Filter         8.36 x 42.0  ``u_walker.u_filter``        R0      411.696, 25.920   Centre channel, against
                                                                                   ``u_slice2``
Fill buffer    8.36 x 33.6  ``u_walker.u_fill_buffer``   R0      760.320, 25.920   East end zone, under the east
                                                                                   end's lower VSS bump
=============  ===========  ===========================  ======  ================  =================================

The filter stands in the centre channel against ``u_slice2``, on the
0.432 um grid, so that its pin edge faces the 3.0 um of free channel beside
``u_slice1``. It is flush with the bottom of the partition row.

The fill buffer's pins lie at a pitch of 0.144 um, one on every M4 track.
In the centre channel, below the filter and with only 3.0 um of free channel
before its pins, the router left about 300 markers at them. The fill buffer
therefore stands in the east end zone, with its bottom flush with the
partition row, and the floorplan script stops if the lane between the east
edge of ``u_slice3`` and its pin edge is narrower than 17.28 um. Sign-off's
drop analysis feeds an SRAM at one point of its supply rails, and standing
17.28 um east of ``u_slice3``, between two VSS bumps, its VSS dropped 2.0%
against the top's 1.8%. It is therefore centred under the lower VSS bump of
the east end (x = 764.72 um, y = 44.12 um, section 3.6): its centre lies at
x = 764.50 um after the grid rounding, and the lane before its pins is
44.496 um wide (``u_slice3`` ends at x = 715.824 um). Its wires to the walker
run along the strip from there. M5 is blocked over its pin column, from 0.05 um
outside to 0.15 um inside its west edge, over its full height. Without that
blockage the router reached the pins from M5 straight above and shorted
neighbouring pins there, and with it every pin is reached along its M4 track
from the lane. The routed top has no router markers (section 3.9).

Upright in the strip, the 42 um filter would need a strip of 44.2 um and a
die about 960 um wide. The top's rows exist only in the strip and the north
rows (section 3.2). Partitions keep a halo of 2.16 um and the channel macros
one of 1.08 um, both as placement blockages.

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

Each L2 wire therefore runs from its pin to its buffer in the north rows
beside it and straight down to the partition's pin, and the partition scan
wires are straight. The APB and JTAG pins
stand beside the strip, where their logic is placed, and not along the empty
end zone.

3.5 Power grid
--------------

The top's grid is given in the following table. Each pair of straps holds a
VDD and a VSS strap.

=====  ==========  =========  =========  ============================================
Layer  Direction   Width      Pitch      Use
=====  ==========  =========  =========  ============================================
M1     across      0.018 um   0.54 um    Cell rails in the strip and north rows
M2     across      0.018 um   0.54 um    Cell rails in the strip and north rows
M5     up          0.120 um   5.4 um     Core straps
M5     up          0.216 um   2.7 um     Over the two SRAMs, their own grid, joined
                                         to their M4 rails and to M6
M6     across      0.288 um   5.4 um     Core straps, one pair on the north rows'
                                         centre line
M7     up          0.544 um   10.8 um    Core straps
M7     up          0.544 um   2.7 um     Over each partition, joining its M6 supply
                                         pins to M8
M8     across      2.0 um     6.0 um     Mesh, 1.0 um between VDD and VSS
M9     up          2.0 um     6.25 um    Mesh, 1.0 um between VDD and VSS, a pair
                                         centred under each bump column, the top's
                                         supply pins
=====  ==========  =========  =========  ============================================

M6 and M8 both run across, so the M7 straps over each partition join its M6
supply pins to the M8 mesh. The vias from M6 to M7 have a cut pitch of
0.078 um and those from M8 to M9 one of 0.114 um, because the grid's own via
arrays break the V6 and V8 spacing rules. M8 is 2.0 um wide, the layer's
widest, and 1.0 um apart, since 0.5 um broke the wide-metal spacing on every
pair. Signals stop at M7, so M8 and M9 carry supply only.

Sign-off's drop analysis feeds each SRAM at one point of its M4 rails and
draws each partition's current from a line of its M6 pins at the
partition's centre. The grid was set by that analysis on the routed top,
against the top's 1.8%, step by step as follows.

* The first analysis gave 2.02% on VSS at the fill buffer, whose M4 rails the
  core's M5 straps cross with few cuts. The two SRAMs got M5 straps of their
  own at half the pitch and nearly twice the width, as the partition's have.
* With each partition's own power counted, the drop was 4.2% on VDD and 4.8%
  on VSS at the partitions' lines. M8 at 2.0 um and 6.0 um, M9 at 2.0 um and
  6.25 um and feed points on every strap under a pad (section 3.6) gave 2.9%
  on both nets.
* M7 over the partitions at 2.7 um instead of 10.8 um brings each M6 pin
  within 1.35 um of a strap, and the partitions' lines reached 1.6%. This is
  the change that filled M7 and brought the north rows (section 3.2).
* The north rows found M6 only at the die's ends on VSS (2.1%), so the M6
  pairs are set so that one pair runs along their centre line. The fill
  buffer was moved under a VSS bump (section 3.3).
* The M8 pair nearest the north edge was cut at the core's edge, and the
  north rows' VSS dropped 1.9%. The M8 pairs are now offset so that the top
  pair fits inside the core: in the routed top its VSS strap lies at
  y = 130.0 to 132.0 um, over the top edge of the partitions, and its VDD
  strap at y = 133.0 to 135.0 um, over the lower half of the north rows
  (``final.def``).

The sign-off figures of the routed top of run R15 are given in the following
table. The analysis is static, at the workload's 182.8 mW (functional mode,
typical corner), with each partition counted at the 41.6 mW of its own
sign-off run, and is fed at the 578 points of each net (section 3.6).

=====  ==========  ===========  ==========================================
Net    Drop (%)    Drop (mV)    Worst point (um)
=====  ==========  ===========  ==========================================
VDD    1.354       9.48         ``u_slice2``, 493.128, 77.577
VSS    1.577       11.04        ``u_slice2``, 493.128, 77.193
=====  ==========  ===========  ==========================================

Both nets are within the top's 1.8%. With the partition's own 0.255%
(section 2.4), the drop from the bumps to a partition's cells comes to 1.83%,
within the specification's 2.4% at the workload power. The power of the
kit's SRAMs is only what their views and the specification state, so these
figures are estimates. The flow's own estimate (``make top-ir``), with
assumed resistances for M8 and M9, was last run on an earlier outline and
grid and is superseded by these figures.

3.6 Bumps
---------

The bumps are 16 um pads in two rows on a 50 um pitch, 25 um either side of
the die's centre line (y = 44.12 and 94.12 um), in as many columns as fit the
die, centred on it. On the current outline these are 17 columns from
x = 14.72 to 814.72 um (``reports/bumps.rpt``). VDD and VSS alternate along
each row, and each bump of the north row has the other net from the bump
below it, so that each net has 17 bumps. The M9 pairs are offset so that a
pair is centred under each bump column. Each bump feeds every M9 strap of
its own net that lies wholly under its pad, two straps at the M9 pitch of
6.25 um, with 17 feed points 1 um apart over the pad's height on each. That
gives 578 feed points for each net.

The power grid step writes these points to
``build/flow/ctp_top/power_sources.toml`` as a ``[power]`` table with
``sources.VDD`` and ``sources.VSS``. The top's sign-off configuration
includes a committed copy of them, which must equal the built one, and does
for run R65. ``reports/bumps.rpt`` beside it lists each bump's net and
centre.

3.7 Scan
--------

Every plain flop of the top except those of the TAP is replaced after the
floorplan by its scan twin, and the first stage of each synchronizer stays a
plain flop. In the current run 5,041 flops are swapped and 3 are left plain
(``reports/scan_swap.rpt``). The 8 chains are stitched by placement like the
partition's, and once the clock tree is built each chain is put in order
again, leaf buffer by leaf buffer, with its ends kept (section 3.10). Within
its band a chain keeps the flops of each clock branch together in path
order, and a lockup latch clocked from the branch it leaves joins each pair
of branches. A branch is the tree behind one clock gate, the free registers
of one quarter tap (section 3.8) or ``apb_pclk``. The stitch keeps each free
register's quarter on the cell, and the tree hangs the register on that
quarter's tap. Run R83 has chains of 630 flops (32, 34 and 37) and 631
(33, 35, 36, 38 and 39), and 177 lockup latches between branches, 14 to 32
a chain (``reports/scan_chains.rpt``).

``scan_en`` gets the same tree as in the partition (section 2.5). At the top
its loads are the 5,045 scan flops, the 83 clock gates and the four
partitions' ``scan_en`` pins, and the tree has 5,132 loads under 340 buffers
(``6_scan_stitch.log``). The AND gates at the ends of the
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
                                    needs it, and at the root of ``apb_pclk``
=====================  ===========  ===========================================================

The strip is cut into four quarters, with borders halfway between
neighbouring partition clock pins, and each quarter tap drives every other
load of ``clk`` in its quarter. A free scan flop or lockup latch hangs on the
quarter that the scan stitch gave it after global placement (section 3.7),
even where detailed placement has moved it across a border. Each branch buffer
drives the two partition taps and the two quarter taps of its half. The
quarters of the current run are given in the following table, from
``8_clock.log``.

=======  ===========  ===========
Quarter  Clock pins   Tap x (um)
=======  ===========  ===========
0        361          185.0
1        567          353.8
2        923          537.3
3        248          611.9
=======  ===========  ===========

The register trees are built by the tree builder in two passes. The first
pass builds the trees on the 83 nets behind the clock gates (795 buffers).
The second builds them on the four quarter taps and on ``apb_pclk`` and
``jtag_tck``, and counts the gated trees as the gates' insertion, so that
gated and free registers are balanced (1,018 tree buffers in all). Both
passes use BUFx12f and BUFx16f and a skew goal of 25 ps.

Each partition is then balanced against the top's registers on its links,
as the timing constraints, section 5.3, ask. These are the start and end
registers of the worst path to each end through the partition's pins other
than its clock, scan and L2 pins, found once with the same search as the
flat check of section 8 of that document: 186 for each partition. The
insertion of a partition is the arrival at its clock pin plus the
``max_clock_tree_path`` of the partition's slow timing view at the slew on
that pin. A delay buffer is put ahead of the partition's tap while its
insertion lies 12 ps or more before the mean arrival at its link registers,
and ahead of a quarter's tap while the quarter's registers arrive 12 ps or
more before the mean insertion of the four partitions. A partition that
arrives 12 ps or more after its link registers cannot be moved earlier, and
the log names it. The arrivals at the slow corner before the first delay
buffer and after the last are given in the following table, from the round
lines of ``8_clock.log`` of run R82.

=======  ===============================  ===============================  ===============
Quarter  Round 0 (ps): quarter, links,    Round 5 (ps): quarter, links,    Delay buffers
         partition                        partition
=======  ===============================  ===============================  ===============
0        358.8, 428.0, 439.9              446.9, 460.5, 460.3              4 (quarter tap),
                                                                           1 (partition)
1        447.3, 437.2, 438.9              466.9, 461.6, 459.1              1 (quarter tap),
                                                                           1 (partition)
2        469.0, 437.8, 451.6              469.1, 462.1, 451.6              None
3        466.7, 437.9, 450.6              466.7, 462.3, 450.6              None
=======  ===============================  ===============================  ===============

Four delay buffers ahead of the west quarter's tap bring its registers to
the partitions, and with them the link registers, which lie in all four
quarters. The link registers of ``u_slice0`` and ``u_slice1`` then arrive
14 ps after those partitions, which get one delay buffer each, and quarter
1 gets one more. Seven delay buffers balance the partitions against their
links, and each partition then lies within 11.7 ps of its link registers.
Quarter 2 holds the walker, whose registers arrive 9 to 19 ps after the
partitions' insertion. In the shift mode one
tester clock drives ``clk`` and ``apb_pclk``, and the APB registers feed
core registers and the west quarter's chains. The tree of ``apb_pclk`` is
therefore delayed at its root until the mean arrival at its registers is
within 12 ps of the west quarter's: 9 delay buffers bring it from 231.9 ps
to 437.9 ps, against the west quarter's 446.9 ps. The latency
of the built tree at the slow corner is given in the following table, from
``reports/clock_latency.rpt`` after the tree step of run R82 (rising edges).

=============  =============  =============
Clock          Least (ps)     Most (ps)
=============  =============  =============
``clk``        222.1          480.1
``apb_pclk``   202.6          438.8
``jtag_tck``   104.7          208.5
=============  =============  =============

Note that both ``reports/clock_latency.rpt`` and ``reports/clock_skew.rpt``
end at a partition's clock pin and leave out the partition's own tree, which
is 196.3 to 261.3 ps over the slew range of its slow timing view. The ``clk``
setup skew of 278.4 ps in ``reports/clock_skew.rpt`` (291.1 ps after
routing, in ``reports/route_eco_skew.rpt``) is therefore taken between a
late register of the walker's receiver for ``u_slice3`` (464.2 ps) and the
clock pin of ``u_slice3`` (214.2 ps), not between two registers.

After routing, the flow repairs setup and hold on extracted wires with its
own constraints at both corners, and then once for each of the functional,
shift and BIST modes at the fast corner and then at the slow one, each in a
session of its own with that mode's constraints and one corner, as sign-off
times them. The routed top meets setup and hold in every mode at both
corners with the tree as built (section 3.9).

The first of these repairs, with both corners in one session, counts the
port budgets from one register for both corners, and so can pad an input
port for hold beyond what the fast corner needs; that padding then takes
setup at the slow corner, which the later passes repair only up to zero
slack. A last stage, ``11_eco_trim`` (``flow/hold_trim.tcl``), therefore
times the routed top once more in each of the four modes at each corner,
one session each, and from those figures alone:

- at an endpoint whose worst setup slack lies under 25 ps, removes hold
  buffers from the chain of single-load hold buffers right ahead of it, as
  few as reach 25 ps, while hold in every session keeps 30 ps after their
  delay and 2 ps of wire each;
- puts one ``BUFx2`` ahead of an endpoint whose worst hold slack lies under
  10 ps, where its setup slack keeps 100 ps.

It then legalizes the cells, routes the changed nets again and lists each
decision with its figures in ``trim/trim.rpt``.

3.9 Placement and routing
-------------------------

The top is placed, given the clock tree above, routed on M2 to M7 (the clock
on M4 to M7), repaired on extracted wires at both corners and in each mode
(section 3.8) and filled. The figures of run R83 are given in the following
table. Slack is the flow's own on extracted wires, with its constraints and
the scan controls left free, from ``reports/route_eco_slack.rpt``. It rests on
the partition's timing views and on the typical-only macro views, so it is an
estimate.

=======================================  ==========================================
Item                                     Value
=======================================  ==========================================
Cells after synthesis                    17,597 (5,114 registers)
Standard cells placed                    20,691 (1.6% SLVT)
Standard cells routed                    23,791
Spare cells                              242
Taps and end caps                        1,694
Utilization (cells, taps, macros),       60% (65,761 um2)
placed
Utilization, routed                      60% (66,180 um2)
Global routing overflow                  None
Setup WNS and TNS, slow corner           -3.0 ps, -5.7 ps
Setup WNS, fast corner                   +183.3 ps
Worst hold, slow and fast corners        +38.3 ps, +13.2 ps
Router markers after detailed routing    0
=======================================  ==========================================

These figures are taken before the mode passes. The misses at the slow
corner are shift paths from ``scan_en`` through the chain-end gates to
``scan_out[38]`` and ``scan_out[6]``, which the flow's own constraints time
against the core clock. Timed in each mode at one corner, as the ECO passes
time it, the routed top then has its worst setup slack in the functional
mode at the slow corner (+18.5 ps), and the shift mode has none under
+194.0 ps there. Its worst hold is +7.8 ps, in the shift mode at the fast
corner (``reports/11_eco_*_slack.rpt``), the APB bridge's acknowledge into
the first stage of its synchronizer. The hold trim (section 3.8) removed
four hold buffers ahead of ``rsp_select_q`` registers of the fabric port,
whose setup lay 0.6 to 6.5 ps short of 25 ps, and put one ``BUFx2`` ahead
of that synchronizer stage, rerouting six nets with no router marker
(``trim/trim.rpt`` of run R83). Sign-off then gives the top +27.8 ps of
setup at the grade and +12.8 ps of hold.

The hold repair at global routing found 221 endpoints under its hold
margin and added 1,046 of the 1,155 hold buffers (``reports/cell_classes.rpt``
and ``9_route_global.log``), against 1,038 of 1,446 in release 2.3. In
release 2.3, 675 of the top's hold buffers stood ahead of the 292 response
outputs ``l2_rsp_data`` and ``l2_rsp_id``, which sign-off gave 77 to 136 ps
of hold at FF (run R73), more than they need. The flow times them against
the register nearest the mean clock arrival, with both corners in one
session. How many of release 2.4's hold buffers stand ahead of those
outputs was not counted, and why the flow's hold figure for them lies so
far below sign-off's was not traced.

Utilization is taken over the core of 825.12 x 133.92 um
(``reports/placed_area.rpt`` and ``reports/route_eco_area.rpt``). The routed
cells include the port buffers, the clock trees and the hold buffers added
after placement. Global routing reports no overflow. Its tightest area lies
in the strip near x = 465 um, under ``u_slice2``, and asks for 106% of the
tracks that detailed routing fills with ease
(``reports/route_global_overflow.rpt``). The routed top is shown below with M1
to M7 drawn. The partitions stand in a row under the north rows, the filter
between ``u_slice1`` and ``u_slice2``, and the fill buffer in the east end
zone.

.. image:: top_layout.png
   :width: 100%

3.10 Cell count
---------------

The top of run R15 synthesized to 15,536 cells, and its routed top held
28,327, against the requirements' estimate of 16,000. ``make top-cells``
counts the cells of the built top by class, from their instance names and
masters, and gives what each stage added, removed and resized
(``reports/cell_classes.rpt``). A cell that no class names is counted as
unclassified, and spare cells (section 4) are a class of their own, left out
of the standard cells. The cells of R15 at the end of each stage are given in the
following table.

==================  ========  ==========================================================
Stage               Cells     Main cells added or removed
==================  ========  ==========================================================
Floorplan           15,536    Synthesized netlist (taps and macros not counted)
Global placement    18,440    2,904 repeaters of timing-driven placement
Scan stitching      18,524    340 ``scan_en`` tree buffers and 17 chain cells, less the
                              264 repeaters and 8 buffers on ``scan_en`` and a tie cell
Detailed placement  18,807    207 slew and wire buffers, 76 tie cells
Clock tree          20,662    711 port buffers, 713 clock cells, 958 hold buffers, less
                              595 repeaters and cells that repair removed
Global routing      28,327    6,434 slew and wire buffers, 1,417 hold buffers
Routing and fill    28,327    None
==================  ========  ==========================================================

Two classes make most of the growth, and both were traced to their nets in
the R15 database.

* The repair on global routes also buffers nets against crosstalk from
  switching neighbours, which no limit of the requirements or of sign-off
  asks for, and sign-off times no crosstalk. It buffered 5,308 nets with
  6,434 cells. Of these nets 4,712 (89%) join only cells of the strip, most
  of them 10 to 100 um long, 526 reach a partition's pins, 69 a port and one
  the north rows. At placement the same repair had marked 34 nets.
* Of the 2,375 hold buffers, 1,683 (71%) sit on scan links from a flop's QN
  to the next flop's SI. The chains are stitched by place before the clock
  tree exists, and only 816 of the 4,941 links joined two flops under the
  same leaf buffer. No link under one leaf needed a hold buffer, while 1,164
  of the 4,125 links between two leaves did.

Two changes were tried on the netlist and partition of R15, from the
floorplan to fill.

* Scan chains in tree order. Once the register trees are built and
  balanced, each run of a chain between its ends and its lockup latch is
  ordered again, leaf by leaf and nearest first, with its first and last
  flop kept, so that chain lengths, lockup latches and the chain report stay
  as stitched. In Trial 1 the links under one leaf rise from 816 to 4,387
  and the scan wiring falls from 46.1 mm to 11.8 mm, and in Trial 3 from
  792 to 4,359 and from 41.7 mm to 11.9 mm (``reports/scan_reorder.rpt``).
* No crosstalk buffering at the top. The layout tool's setting for it is
  given in ``tools/`` and kept in the database from the floorplan on. On
  the clock tree database of R15, with this setting alone changed, the
  setup slack after the repair on global routes rose from -12.1 ps to
  +14.8 ps.

The classes of the routed top of R15 and of the three trial runs are given
in the following table. Slack is the flow's own on extracted wires
(``reports/route_eco_slack.rpt``) and the worst of the four modes, each
timed at one corner (``reports/slow/modes_final_*.txt`` and
``reports/fast/modes_final_*.txt``). Setup is at the slow corner and hold at
the fast one.

==============================  ========  ========  ========  ========
Class                           R15       Trial 1   Trial 2   Trial 3
==============================  ========  ========  ========  ========
Chains in tree order            no        yes       no        yes
Crosstalk buffering             yes       yes       no        no
Synthesized logic               15,409    15,408    15,311    15,303
Tie cells                       77        77        77        77
Clock trunk and delay buffers   28        28        27        27
Clock tree buffers              685       685       751       751
Clock gates                     83        83        83        83
``scan_en`` tree                338       331       301       293
Lockup latches and chain ends   17        17        17        17
Port buffers                    711       711       812       812
Hold buffers                    2,375     799       2,234     786
Repeaters                       1,974     1,966     2,416     2,386
Restructured logic              21        23        67        91
Slew and wire buffers           6,609     5,080     136       48
Unclassified                    0         0         0         0
Standard cells                  28,327    25,208    22,232    20,674
Setup, flow                     +4.6 ps   +38.1 ps  +6.0 ps   +26.6 ps
Hold, flow                      +9.8 ps   +9.0 ps   +5.1 ps   +8.8 ps
Setup, worst mode               +26.5 ps  +8.6 ps   +43.0 ps  +75.3 ps
Hold, worst mode                +9.8 ps   +9.0 ps   +5.1 ps   +8.8 ps
Tightest global routing area    105%      103%      106%      102%
Router markers                  0         0         0         0
Routed area (with macros)       66,432    66,187    65,953    65,797
                                um2       um2       um2       um2
==============================  ========  ========  ========  ========

Trial 3 is recommended. Every mode of it meets setup and hold at both
corners in the flow's own timing, and it has 7,653 cells fewer than R15. In
R15, 101 inputs take a repeater of placement as their port buffer, so that
the port buffers count 711 there and 812 where placement put none. The worst
mode setup of Trial 1 (+8.6 ps) is a fabric input into the walker's response
register, whose capture clock comes 58 ps before the launch reference, and
whose path carries six hold buffers. The trial runs were timed with the
flow's own reports only, and sign-off and the views were not run on them.
The scan shift simulation of the netlists (``make scan-top``) passes on
Trial 3, with all 40 chains at the lengths of the chain report.

Of the 5,138 cells that Trial 3 adds to synthesis, the following remain
large.

* 2,386 repeaters, most of them on the fill bus and the configuration
  registers, which reach all four partitions over 400 to 560 um, and on
  walker nets of 30 to 40 loads.
* 812 port buffers, one for each switching port, which sign-off asks for.
* 786 hold buffers. Of these 279 sit on the scan links that still join two
  leaves, and 180 on the L2 request inputs, 135 of them into ``u_slice2``.
  Its clock pin was delayed by two buffers to meet its quarter's registers,
  so that its insertion at the slow corner (482.6 ps) lies 75 ps after the
  register from which the port budgets count (407.7 ps).

Trial 3 was taken into the flow, and the routed top of run R19 held 21,328
cells. Its hold buffers still numbered 1,509, of which 758 stood in the north
rows over ``u_slice0`` and ``u_slice1``, most of them on the L2 response
outputs. Sign-off times those outputs at FF with over 100 ps of hold slack.
The constraints count the port budgets from the register nearest the mean
clock arrival and choose it as they are read, and the flow read them before
any wire parasitics were known, so at the fast corner it chose a register
50 ps later than the mean. The flow now reads the constraints on ideal
clocks, estimates the wires (or extracts them once routed) and reads the
constraints again. The classes before and after this change are given in
the following table, from ``make top-cells`` on the builds of commits
ade9de5 (R19) and 1d8ccb0 (R21).

==============================  ========  ========
Class                           R19       R21
==============================  ========  ========
Synthesized logic               15,380    16,214
Tie cells                       77        77
Clock trunk and delay buffers   28        25
Clock tree buffers              691       636
Clock gates                     83        83
``scan_en`` tree                332       303
Lockup latches and chain ends   17        17
Port buffers                    811       813
Hold buffers                    1,509     747
Repeaters                       2,316     2,381
Restructured logic              17        25
Slew and wire buffers           67        58
Unclassified                    0         0
Standard cells                  21,328    21,379
Hold buffers in the north rows  758       168
==============================  ========  ========

The hold buffers fell by half. Synthesis of the top reads the partition's
timing views, which changed with the partition's own layout, and mapped the
same logic into 884 more cells at equal area (34,153 um2 against
34,140 um2, the partitions included), so the placed count is almost
unchanged. The top's own logic stood at 16,439 synthesized cells in R21.

The top of run R83 (release 2.4) synthesizes to 17,597 cells, against the
requirements' estimate of 16,000, and its routed top holds 23,791 standard
cells and 242 spares. Its classes are given in the following table beside
those of run R75 (release 2.3), from ``reports/cell_classes.rpt``. Unlike
the table above, it counts the lockup latches between clock branches apart
from the latches and gates at the chain ends.

==============================  ========  ========
Class                           R75       R83
==============================  ========  ========
Synthesized logic               17,410    17,374
Tie cells                       81        81
Clock trunk                     11        11
Clock delay buffers             16        16
Clock tree buffers              1,121     1,018
Clock gates                     83        83
``scan_en`` tree                311       304
Lockup latches                  210       177
Chain end latches and gates     16        16
Port buffers                    809       811
Hold buffers                    1,446     1,155
Repeaters                       2,518     2,614
Restructured logic              75        23
Slew and wire buffers           43        108
Unclassified                    0         0
Standard cells                  24,150    23,791
Spare cells                     242       242
==============================  ========  ========

The walker keeps each partition's prefetches in a queue that closes up over
the entry that leaves and compares the line of a wanted message with every
queued prefetch. Release 2.2's walker, without these queues, synthesized to
16,126 cells. The hold buffers are discussed in section 3.9.

4 Spare cells
=============

Release 1.1 adds spare cells to both levels, so that a later fix can be made
in the metal layers alone. The RTL is unchanged. The spares stand in islands
of one fixed mix and are inserted by the flow's spare stage, which follows
scan stitching and comes before detailed placement, so that legalization,
the clock tree, repair and routing treat them like any other cell. Every
spare instance name begins with ``spare_`` and the island's name, and ends
with the cell's function and an index (``spare_regfile0_ao22_1``). The tie
nets of an island are named ``spare_<island>_low`` and ``spare_<island>_high``.

4.1 Island
----------

The mix follows from what a register, a gate or a mux fix needs. A register
bit takes a flop, an AO22 that holds or loads it, and a NAND2 that applies
the synchronous reset and makes up for the flop's inverted output, and its
read-back takes an AO21 into the read mux. The first planned metal-only
change adds four such bits to the ``CONTROL`` register (bits 7 to 4, one
prefetch disable for each partition), so an island holds two of each. The other gates cover a select, an enable or a
polarity fix. The cells of one island are given in the following table, all
RVT.

================  =====  ===========  ==========================================
Cell              Count  Inputs tied  Use
================  =====  ===========  ==========================================
``DFFHQNx1``      2      low          Register bit
``AO22x1``        2      low          Hold or load mux of a register bit
``NAND2x1``       2      high         Synchronous reset of a register bit, or an
                                      inverter
``AO21x1``        2      low          Read-back into a read mux
``INVx1``         3      low          Write enable, disable bits, polarity
``BUFx2``         1      low          Repeater
``NOR2x1``        1      low          Select or enable
``AND2x2``        2      high         Enable gating, or a buffer
``OR2x2``         1      low          Read value bit, select
``OA21x2``        1      low          Gated select
``AOI21x1``       1      low          Inverted mux term
``OAI21x1``       1      low          Inverted gated select
``XOR2x1``        1      low          Compare, bit flip
``TIELOx1``       1      n/a          Inputs tied low
``TIEHIx1``       1      n/a          Inputs tied high
Total             22                  2.35 um2
================  =====  ===========  ==========================================

The inputs of the NAND2 and AND2 gates are tied high, so that either gate
serves as an inverter or a buffer once one input is rewired. All other
inputs are tied low, and every output is left open. The gates and the tie
cells are ``dont_touch``, so that repair never resizes or removes them. The
flops are not, because a ``dont_touch`` flop stops the clock tree builder,
so that neither level would reach routing. Their clock and data pins are tied low, so they lie
on no clock tree and in no scan chain, and the tree of the partition still
has its 4,584 sinks.

The spare stage lays an island out in rows of at most 3.24 um, which gives
three rows and a box of 3.24 x 0.81 um, snapped to the sites and rows. An
island is placed only where rows cover its box and no placement blockage,
macro or partition with its halo touches it. Detailed placement then moved
the spares by 0.2 um on average and by 1.9 um at most.

4.2 Count and spacing
---------------------

In release 1.1 about 1% of each level's placed cells were spares. The count
followed from the placed cells of release 1.0 and the island of 22 cells, as
given in the following table. The partition's islands are now placed by
slack, and their count follows from it (section 4.5).

==================================  ==============  ==============
Item                                Partition       Top
==================================  ==============  ==============
Placed cells, release 1.0           about 27,000    about 21,400
Spares at 1%                        270             214
Islands of 22 cells at 1%           12.3            9.7
Islands placed                      12              11
Spare cells                         264             242
Share of the placed cells           0.98%           1.13%
==================================  ==============  ==============

In release 1.1 the partition's islands stood on a grid over its core of
141.264 x 101.520 um. The core was divided into 6 columns and 4 lines, whose
widths (23.544 and 25.380 um) were rounded up to a multiple of 2.16 um, and
the islands stood on the 5 x 3 inner points of that division, at a pitch of
23.76 x 25.92 um centred on the core (x = 25.272 to 120.312 um, y = 27.000
to 78.840 um). Three points fell on keep-outs and were dropped: the counter
table's halo at 25.272, 27.000 um and the two tag array halos at 49.032 and
96.552, 78.840 um. The remaining 12 islands stood two or three in each
column, one of them in the tag channel. Of the partition's placed cells, 95%
lay within 25.2 um (the sum of the x and y distances) of an island centre,
and all within 44 um.

The top's islands stand where the first planned change needs them and along
the strip. Its needs at each place are given in the following table with the
islands that serve them.

============================  ================================================  ========
Place                         Cells the first change needs                      Islands
============================  ================================================  ========
Register file                 4 flops with their AO22, NAND2 and read-back      2
                              AO21, an inverter on the write enable, the AND2
                              of ``prefetch_en_q`` and ``CONTROL[0]``, and two
                              gates on bits 0 and 1 of the ID read value
Walker                        None, kept for fixes in the walker, which holds   1
                              most of the top's logic
Below each partition's        One inverter and one AND2 on that partition's     1 each
configuration pins            ``cfg_prefetch_en``
Strip                         None, left for later fixes                        4
============================  ================================================  ========

Two islands at the register file give the four flops. Along the strip, four
islands at a pitch of a quarter of the core width (206.28 um) give both end
zones an island, whereas three would put the middle one beside the walker's
own island. The places are found by query: the register file and the walker
at the mean place of the cells whose names begin with ``u_regfile.`` and
``u_walker.``, and each partition's island under the mean x of its ``cfg_*``
pins, against the partition's halo at the top of the strip. The centres of
the top's islands in run R65 (``reports/spares.rpt``) are given in the
following table, in um from the die origin.

======================  ===================  ==================================
Island                  Centre (um)          Place
======================  ===================  ==================================
``strip0`` to           105.300, 311.580,    Strip centre line, y = 13.095
``strip3``              517.860, 724.140
``regfile0``,           186.030, 14.715;     Either side of the register
``regfile1``            191.430, 14.715      file's mean place
``walker``              431.892, 13.095      Walker's mean place
``config_u_slice0``     174.042, 23.355      Under the ``cfg_*`` pins
``config_u_slice1``     323.946, 23.355      Under the ``cfg_*`` pins
``config_u_slice2``     481.194, 23.355      Under the ``cfg_*`` pins
``config_u_slice3``     631.098, 23.355      Under the ``cfg_*`` pins
======================  ===================  ==================================

4.3 Counting
------------

``make top-cells`` counts the spares as a class of their own. Its standard
cell count leaves them out and a second line adds them, so that the cell
counts of sections 2 and 3 and their comparison with the size estimates of
the requirements stay free of spares. The count stops with an error when a
stage removes or resizes a spare that an earlier stage placed, and ``make
top-cells-bad`` shows it doing so on a case with one spare removed and one
resized. In the release 1.1 build every spare of both levels stands
unchanged from the spare stage to fill.

4.4 Results
-----------

Both levels were built from the sources to their final netlists with and
without the spare stage, on the same commit. The build without spares
reproduces the layout of release 1.0 (21,379 routed cells at the top, as in
run R21). The figures are given in the following table. Slack is the flow's
own on extracted wires with both corners loaded
(``reports/route_eco_slack.rpt``), and for the top also the worst of its
mode passes (``reports/11_eco_*_slack.rpt``), setup at the slow corner and
hold at the fast one.

=======================================  ==================  ==================
Item                                     Release 1.0         Release 1.1
=======================================  ==================  ==================
Partition, placed cells                  26,634              26,634 and 264
                                                             spares
Partition, routed cells                  27,756              27,774 and 264
                                                             spares
Partition, setup at slow, fast corner    +84.5 ps, +177.3    +45.1 ps, +162.6
                                         ps                  ps
Partition, hold at slow, fast corner     +26.8 ps, +10.2 ps  +27.1 ps, +10.1 ps
Partition, routed area                   7,903 um2           7,937 um2
Partition, tightest global routing area  108%                107%
Top, synthesized cells                   16,439              16,493
Top, placed cells                        19,213              19,146 and 242
                                                             spares
Top, routed cells                        21,379              21,574 and 242
                                                             spares
Top, setup at slow corner, both          +25.7 ps            -6.5 ps (TNS
corners loaded                                               -16.4 ps)
Top, hold at fast corner, both loaded    +5.1 ps             +12.7 ps
Top, worst mode setup, slow corner       +44.5 ps            +45.0 ps
Top, worst mode hold, fast corner        +9.6 ps (shift)     +4.9 ps (shift)
Top, tightest global routing area        104%                102%
Router markers, both levels              0                   0
=======================================  ==================  ==================

The spares carry no timing arc into the logic, so the changes in slack come
from the cells that detailed placement moved around the islands, and at the
top also from synthesis, which reads the partition's new timing views. The
top's one miss with both corners loaded is a shift path from ``scan_en``
through the chain-end gate inside ``u_slice0`` to ``scan_out[7]``, which the
flow's own constraints time against the core clock. The shift mode's own
pass, which times it as sign-off does, finds no path under +150.2 ps at the
slow corner.

The sign-off command's size, structure, equivalence, RTL, placement and
clocks checks pass on the release 1.1 build at both levels, and none of them
names a spare. Structure finds no unlisted constant output, unread input or
undriven pin, placement counts the spares among its 28,038 and 21,816 placed
cells, and the partition's clock tree reaches 4,668 clock pins, its 4,659
register sinks and 9 macros, without the 24 spare flops. On the partition
the constrained and electrical checks pass too, so the unclocked spare flops
leave no timing end unconstrained. The full sign-off of release 1.1 gives
SIGNOFF PASS for the partition and SIGNOFF OPEN for the top, on its DRC
item alone, with the checks seeing the spares as above (*Compression-tag
prefetcher: releases 1.1 and 1.2, runs R37 to R45*, section 1).

4.5 Release 2.0: islands placed by slack
----------------------------------------

In release 1.1 one partition island stood on the grid point in the tag
channel, and detailed placement pushed apart the cells of the path from
``u_fill_port.line`` to the tag arrays' chip enable, which cost the
partition 56 ps of setup slack. From release 2.0 the partition's islands are
placed by the slack of the placed design. After the timing-driven global
placement the spare stage times the design with placement parasitics and
gives each 2.16 um bin of the core the worst slack of the cell outputs in
it, and the worst slack of any net below 150 ps whose bounding box covers
it. The core is cut into 5 x 3 regions. A place on a 1.08 um grid is a
candidate when an island fits there, at least 40 cells stand within
4.32 um of it, and every bin within 4.32 um has 150 ps of slack or more.
Each region that has a candidate gets one island, at the candidate with the
most slack (anything above 300 ps counts as equal), the nearest to the
region's centre among equals. A clock gate's output reads about -1,600 ps
before the tree is built, so the islands also keep clear of the clock
gates.

In run R65 only 6 of the 15 regions have a candidate, so the partition
holds 6 islands and 132 spare cells, half the count of release 1.1 and
0.48% of its routed cells. The islands are given in the following table,
from ``reports/spares.rpt``, with the worst slack around each at global
placement and 1.052 ns.

==============  ===================  ===================
Island          Centre (um)          Slack around (ps)
==============  ===================  ===================
``slack0_1``    16.200, 59.265       222.6
``slack0_2``    29.160, 86.265       336.5
``slack1_1``    45.360, 63.585       307.9
``slack1_2``    44.280, 87.345       337.1
``slack3_0``    108.000, 9.585       600.3
``slack4_1``    129.600, 54.945      453.3
==============  ===================  ===================

On the same commit with the grid of release 1.1, the partition's setup
slack at 1.052 ns was +50.3 ps in sign-off's timing, against +69.5 ps with
the islands placed by slack (*Compression-tag prefetcher: release 2.0*).

The top's islands stay at the places of section 4.2. Moved by the same
query to the best place within 12 um along the strip and 3.24 um across
it, with the clock gates' outputs left out of the map, three of them moved
by 8 to 11 um. The map of the placed top still reads from -7 ps to -401 ps
around nine of the eleven places, where long nets below 150 ps cross the
strip, so no better place lay within reach, and the trial's worst setup
slack in the flow's mode passes fell from +49.0 ps to +27.0 ps. The top
closes at the grade with its islands at the named places.
