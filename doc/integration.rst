.. ============================================================================
.. integration.rst  Notes for the chip team integrating the block
.. ============================================================================

=============================================
Compression-tag prefetcher: integration notes
=============================================

1 Block
=======

The block is one hard macro, ``ctp_top``, which holds four placed copies of
the partition ``ctp_slice``. It sits beside the four L2 slices of one GPU
memory partition, with the slices to the north and the fabric to the south.
Its ports, registers and ordering rules are given in *Compression-tag
prefetcher: ports and registers*, and its outline and pin plan in
*Compression-tag prefetcher: floorplan*. Its sizes are given in the
following table.

=========================  ==============================================
Item                       Value
=========================  ==============================================
Die of ``ctp_top``         829.440 x 138.240 um (6.00:1), 114,661.8 um2
Core of ``ctp_top``        825.120 x 133.920 um, 2.16 um margin
Die of ``ctp_slice``       145.584 x 105.840 um, 4 copies in R0
Signal layers              M2 to M7 in the top, M2 to M6 in a partition
Supply layers              M8 and M9 mesh over the whole core
=========================  ==============================================

2 Connection
============

The connections that the integrating team must provide are given in the
following table.

=====================  =============================================================
Item                   Requirement
=====================  =============================================================
L2 slice ports         Slice ``s`` uses bit ``s`` of each valid and ready and the
                       ``s``-th 64-bit or 8-bit field of the data and ID buses. The
                       pins lie on M5 on the north edge, each straight above the
                       same pin of the partition of that slice. Each has a buffer
                       of its own in the rows along the north edge. The slice
                       always accepts a response (there is no response ready).
Fabric port            One request and one response channel, each valid and ready,
                       on the south edge at the centre. The fabric must return the
                       last beat of a line within 512 core cycles of the request.
APB                    APB slave on the west edge, clocked by ``apb_pclk`` at up to
                       100 MHz, asynchronous to ``clk``.
JTAG                   IEEE 1149.1 port on the west edge. TMS must be high, or TCK
                       stopped, while ``jtag_trst_n`` or ``rst_n`` ends.
Clock                  ``clk`` at 850 MHz, entering at the centre of the south edge.
                       The block's own trunk and trees are balanced against the
                       partitions' trees inside it. The insertion from the ``clk``
                       pin is in the top's Liberty views (at a sharp input edge,
                       rising and falling, 418 and 433 ps slow, 314 and 328 ps
                       typical, 255 and 267 ps fast).
Resets                 ``rst_n``, ``apb_presetn`` and ``jtag_trst_n``, each
                       asynchronous in assertion, with the minimum lengths of the
                       port specification, section 2.
Scan                   40 chains on the south edge, each partition's 8 under it and
                       the top's 8 beside the fabric pins. Shift at up to 100 MHz
                       with ``clk`` and ``apb_pclk`` driven from one tester clock.
Power                  VDD and VSS bumps of 16 um on a 50 um pitch in two rows,
                       alternating along each row and between the rows, on the
                       M9 straps (section 4).
=====================  =============================================================

3 Views
=======

The flow builds the views that integration needs, and ``make handoff``
gathers them in ``build/handoff/ctp_slice`` and ``build/handoff/ctp_top``.
Each level's LEF and Liberty views are written from its routed and filled
database with extracted wires, each corner's Liberty view in a session of its
own and from constraints that set no driver on any pin. Their state in this
release is given in the following table.

====================  ==============================  ==================================
View                  Made by                         State
====================  ==============================  ==================================
Netlist               synthesis and the flow          built for both levels from the
                                                      filled database (``final.v``)
Partition LEF         the partition's abstract stage  built from the routed partition
Partition Liberty     the abstract stage, one         built for the slow, typical and
                      session a corner                fast corners
Top LEF               the top's abstract stage        ``build/flow/ctp_top/ctp_top.lef``,
                                                      built from the routed top,
                                                      829.44 x 138.24 um, supply pins
                                                      on M9
Top Liberty           the abstract stage, one         ``ctp_top_slow.lib``,
                      session a corner                ``ctp_top_typical.lib`` and
                                                      ``ctp_top_fast.lib``
GDS                   the GDS merge                   built for both levels, the top's
                                                      with the partition's GDS merged in
SDC                   ``constraints/``, resolved by   one file a mode and level, each
                      ``flow/write_sdc.tcl``          written out on the final layout
                                                      with its port budgets resolved
SPEF                  extraction in the abstract      one file a level, from the slow
                      stage                           session (one set of RC rules
                                                      serves every corner)
Bump feed points      the top's power grid step       ``power_sources.toml`` and
                                                      ``reports/bumps.rpt`` beside the
                                                      top's views, equal to the copy
                                                      in the top's sign-off
                                                      configuration
====================  ==============================  ==================================

4 Supply and bumps
==================

The top's supply pins are its M9 straps, 2.0 um wide at a pitch of 6.25 um
with 1.0 um between VDD and VSS, over the full height of the core. The bumps
are given in the following table, from the power grid step's
``reports/bumps.rpt``. Sign-off feeds each bump at every M9 strap of its net
that lies wholly under its pad, two straps a bump, at 17 points 1 um apart
over the pad's height: 578 points a net.

=======================  ==================================================
Item                     Value
=======================  ==================================================
Pad                      16 um
Rows                     y = 44.12 and 94.12 um, 25 um either side of the
                         die's centre line
Columns                  17, x = 14.72 to 814.72 um at a 50 um pitch
Nets                     VDD at the south row's even columns (the first at
                         x = 14.72 um) and the north row's odd ones, VSS at
                         the others: 17 bumps a net
=======================  ==================================================

The static drop of the routed top from these bumps at the workload's
182.8 mW is 1.354% on VDD (9.48 mV) and 1.577% on VSS (11.04 mV), against
the top's 1.8%. Inside a partition the drop from its M6 pins is 0.255% at
most, so the two levels together drop 1.83% against the specification's
2.4% at the workload power. The chip's package and its grid above M9 are not
counted, so the integrating team's own drop adds to these figures.

5 Estimates
===========

The kit's SRAM views are typical-only, so every timing and power figure that
rests on a macro is an estimate. The top's timing rests on the partition's
timing views, which are written from the routed partition with its built
clock tree and extracted wires.
