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
*Compression-tag prefetcher: floorplan*.

2 Connection
============

The connections that the integrating team must provide are given in the
following table.

=====================  =============================================================
Item                   Requirement
=====================  =============================================================
L2 slice ports         Slice ``s`` uses bit ``s`` of each valid and ready and the
                       ``s``-th 64-bit or 8-bit field of the data and ID buses. The
                       pins lie on the north edge above the partition of that slice.
                       The slice always accepts a response (there is no response
                       ready).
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
                       pin is in the top's Liberty views (at a sharp input edge
                       434 ps slow, 320 ps typical, 254 ps fast).
Resets                 ``rst_n``, ``apb_presetn`` and ``jtag_trst_n``, each
                       asynchronous in assertion, with the minimum lengths of the
                       port specification, section 2.
Scan                   40 chains on the south edge, each partition's 8 under it and
                       the top's 8 beside the fabric pins. Shift at up to 100 MHz
                       with ``clk`` and ``apb_pclk`` driven from one tester clock.
Power                  VDD and VSS bumps on a 50 um pitch in two rows, alternating
                       along each row and between the rows, on the M9 straps.
=====================  =============================================================

3 Views
=======

The flow builds the views that integration needs under ``build/``. Each
level's LEF and Liberty views are written from its routed and filled
database with extracted wires, and each corner's Liberty view in a session of
its own. Their state in this release is given in the following table.

====================  ==============================  ==================================
View                  Made by                         State
====================  ==============================  ==================================
Netlist               synthesis and the flow          built for both levels from the
                                                      filled database (``final.v``)
Partition LEF         the partition's abstract stage  built from the routed partition
Partition Liberty     the abstract stage, one         built for the slow, typical and
                      session a corner                fast corners
Top LEF               the top's abstract stage        ``build/flow/ctp_top/ctp_top.lef``,
                                                      built from the routed top
Top Liberty           the abstract stage, one         ``ctp_top_slow.lib``,
                      session a corner                ``ctp_top_typical.lib`` and
                                                      ``ctp_top_fast.lib``
GDS                   the GDS merge                   built for both levels, the top's
                                                      with the partition's GDS merged in
SDC                   ``constraints/``                committed, one file a mode
SPEF                  extraction                      extracted in each view session,
                                                      not yet kept as a view
====================  ==============================  ==================================

4 Estimates
===========

The kit's SRAM views are typical-only, so every timing and power figure that
rests on a macro is an estimate. The top's timing rests on the partition's
timing views, which are written from the routed partition with its built
clock tree and extracted wires.
