.. ============================================================================
.. top_route.rst  Clock trunk, routing and first sign-off of the top
.. ============================================================================

=================================================
Run record: top routed to GDS (R11 to R15)
=================================================

1 Cause
=======

The top stopped at placement on the partition's views, with ideal clocks.
Sign-off of the top, flat timing and the netlist simulations need a routed
top, its GDS merged with the partitions' and its netlist. The top now runs the
partition's stages from ``8_clock`` to ``14_abstract``, with its own clock
script (``flow/ctp_top/clock_tree.tcl``) and three more ECO passes, each a
session of its own, as given in the following table.

====================  ==========================================  =====================================
Stage                 Constraints                                 Work
====================  ==========================================  =====================================
``11_route_eco``      flow (scan controls free), SS and FF        Setup and hold repair, reroute
``11_eco_shift``      shift mode, SS and FF                       Same
``11_eco_bist``       BIST mode, FF alone                         Same
``11_eco_bist_slow``  BIST mode, SS alone                         Same
====================  ==========================================  =====================================

2 Findings and fixes
====================

2.1 Fill buffer pins
--------------------

The first detailed route (R11) left 317 router markers, all at the pin edge
of the fill buffer in the centre channel: M4 shorts, spacing and end-of-line
keep-outs. The router reached each pin, which stands on every third M4 track,
from M5 straight above and then shorted neighbouring pins on M5 and the
macro's own M4 supply rails. Routing options (vias kept inside pins, wires off
the tracks) left the same 344 markers. A blockage on M5 over the pin column
(0.05 um outside to 0.15 um inside the edge) brought them to 0, since every pin
is then reached on its own M4 track. The fill buffer also moved to the east
end zone with a 17.28 um lane before its pins, where the 3 um left in the
centre channel could not take its 145 wires (floorplan section 3.3).

2.2 scan_en
-----------

Placement had put scan_en through chains of 33-load buffers in series, about
1 ns from the port to the APB flops. Both levels now give scan_en a tree of
its own after stitching (4,633 loads under 340 buffers in the partition,
5,037 at the top).

2.3 Clock trunk and balance
---------------------------

Register trees built in one pass over the quarter taps and the gated nets
left the top's registers 374 ps apart, since the tree builder does not
balance nets given to it separately. Building the gated nets first and the
quarter taps second brought that to 217 ps, and 3,966 hold buffers (the
repair's limit) to 849. The quarters were then balanced to their partitions
by 4 to 11 delay buffers, to within 12 ps at SS.

2.4 Mode misses after routing
-----------------------------

The flow's own constraints time the functional mode with the scan controls
free. Timed in each sign-off mode at each corner, one session each
(``make report-modes-routed``), the routed top showed two misses that the
flow had not seen:

=====  ======  =========  ===========================================  =========================================
Mode   Corner  Hold (ps)  Paths                                        Fix
=====  ======  =========  ===========================================  =========================================
shift  SS      -153.1     65 paths from APB registers into core        ``apb_pclk`` delayed at its root by 12
                          registers, ``apb_pclk`` 270 ps early         buffers to the west quarter's arrival
bist   FF      -23.8      L2 inputs into the partitions                BIST hold ECO at FF alone
bist   SS      -3.9       Fabric inputs into the walker's port         BIST hold ECO at SS alone
=====  ======  =========  ===========================================  =========================================

In BIST the walker's clock gates are held off, which moves the mean clock
arrival that the port budgets count from by about 100 ps. With both corners
in one session the port budgets count from one register for both, so the
BIST passes run at each corner alone, as sign-off times them.

2.5 First sign-off of the top
-----------------------------

The first sign-off run (R12, every check but DRC, mutants, coverage and the
record) could not read the netlist: each trunk buffer had a net of the same
name. With the nets renamed ``clknet_*``, the run (R13) passed slack in every
mode at both corners (setup +65.1 ps, hold +10.4 ps), clocks, constrained,
sdc, exceptions, routing, LVS and equivalence, and failed the following.

=================  =========================================================  ==============================
Check              Finding                                                    Fix
=================  =========================================================  ==============================
structure          19 APB inputs that the bridge never reads                  Listed with their reason
crossings          ``scan_in`` into the partitions outside shift, and the     Listed as ``other`` with their
                   partitions' reset register sampling the synchronized       reasons
                   reset, whose assertion is immediate
electrical         132 ports that pass straight to a partition's pin have no  ``buffer_ports`` on every port
                   buffer                                                     (710 buffers)
gatesim            The workload answers 3,497 lookups per 1,000 cycles on     Open
                   the final netlist, 3,517 on the synthesized one
power, ir          Not run, since the workload failed on the final netlist    Open
=================  =========================================================  ==============================

2.6 Drop from the bumps
-----------------------

With the partition's own power counted once its run passed, sign-off's drop
analysis of the top gave 4.2% on VDD and 4.8% on VSS against the top's
1.8%, at the line of each partition's M6 pins where it draws the partition's
current. The steps that brought it within the share are given in the
following table, each from a run of the power and IR checks alone.

=================================================================  ==========  ==========
Change                                                             VDD (%)     VSS (%)
=================================================================  ==========  ==========
Mesh of R13 (M8 and M9 1.6 um, one M9 pair a bump column)          4.22        4.81
M8 2.0 um at 6.0 um, M9 2.0 um at 6.25 um, points on every strap   2.87        2.94
M7 over the partitions at 2.7 um, north rows for the L2 buffers    within      2.26
M6 pair on the north rows                                          within      2.07
M8 pair wholly inside the core over the north rows                 within      1.58
=================================================================  ==========  ==========

M7 at 2.7 um over the partitions left no room for the 552 L2 wires that ran
from the north pins down to their buffers in the strip and back (7 router
shorts), so the top got 8 rows along its north edge for those buffers. The
die grew to 829.44 x 138.24 um. The fill buffer, which had dropped 2.0% on
VSS between two VSS bumps, now stands under one.

3 Results
=========

The final runs R15 (top) and R16 (partition) on the RTL of commit 1b53223
gave the figures in the following table.

==========================  ===================  ===================
Figure                      ``ctp_top`` (R15)    ``ctp_slice`` (R16)
==========================  ===================  ===================
Verdict                     OPEN (DRC, tool)     PASS
Setup, worst mode, SS       +36.4 ps             +102.7 ps
Hold, worst mode, FF        +8.8 ps              +5.9 ps
Static drop                 1.58%                0.255%
Power at the workload       182.8 mW             41.6 mW
Placed cells                28,327               27,013
Router markers              0                    0
Mutants                     27/30, 14/20         27/30, 16/20
==========================  ===================  ===================

The top's DRC found M4.W.3 (3,645 markers) and M4.S.2 (42) in 233 of 1,134
windows, all within the footprints of the fake SRAMs (own check
``drc-black-boxes``), which ``signoff/pending`` lists with its reason. Flat
timing on the netlists and parasitics of both runs passes in every mode at
both corners, with at least +182.2 ps of setup and +21.5 ps of hold on
paths through the partitions' pins.
