.. ============================================================================
.. ctp_slice_route.rst  Clock tree, routing and sign-off of the partition
.. ============================================================================

=================================================
Run record: partition routed to GDS (R7 to R9)
=================================================

1 Cause
=======

The partition stopped at placement, and the top was timed from an abstract
of the placed partition with ideal clocks. Sign-off needs a routed layout and
its GDS, and the top needs views of the routed partition. The flow of the
partition now runs on from placement through the stages given in the
following table. Each stage saves its database and DEF.

===================  ===========================  =========================================
Stage                Script                       Work
===================  ===========================  =========================================
``8_clock``          ``flow/clock_tree.tcl``      Port buffers, clock tree, SRAM clock
                                                  buffers, constraints read again, setup
                                                  and hold repair at SS and FF
``9_route_global``   ``flow/route_global.tcl``    Global routing, repair on its wires,
                                                  incremental routing
``10_route_detail``  ``flow/route_detail.tcl``    Detailed routing, extracted timing
``11_route_eco``     ``flow/route_eco.tcl``       Repair on extracted wires where setup or
                                                  hold misses, with rerouting of the
                                                  touched nets
``12_fill``          ``flow/fill.tcl``            Filler cells, ``final.odb`` and
                                                  ``final.def``
``13_gds``           ``flow/stream_gds.py``       ``final.gds`` with the kit's cells as
                                                  instances
``14_abstract``      ``flow/abstract.tcl``        LEF and one Liberty view per corner from
                                                  the routed partition
===================  ===========================  =========================================

2 Fix
=====

The tree is built of ``BUFx12f`` and ``BUFx16f`` cells with the clock wires
priced on M5 and a skew limit of 25 ps. The SRAM clock pins are taken off the
net before the tree is built. Left on it, the tree builder gives them a tree
of their own. Hung directly on a leaf net instead, the 25 fF of a tag array's
clock pin slowed its leaf to a slew of 109 ps and clocked the array 80 ps
after its registers. Each SRAM now has a buffer of its own on the branch
that feeds the nearest leaf buffer, which puts the tag arrays within 30 ps of
the registers. Once the tree stands, the constraints are read again so that
the port budgets count from the mean clock arrival, and setup and hold are
repaired at both corners with a hold margin of 10 ps. The fakeram inputs take
most of the 584 hold buffers.

Global routing had no overflow at the platform's layer adjustment of 0.25,
with the tightest gcell at 95% of what detailed routing fills, so nothing was
changed for congestion. The routed layout came out of the router with no
violation, and the ECO stage found no miss on the extracted wires, so it left
the layout as it was.

The first sign-off of the routed partition (R7) failed two layout items::

  fail port_buffers: 31 ports meet logic with no buffer or pad between:
       bist_start, cfg_age_interval[0], ...
  fail drop/VDD: 0.79729 % (at most 0.6), 5.58 mV at u_tag_cache.g_tag[2]
  fail drop/VSS: 0.83571 % (at most 0.6), 5.85 mV at u_tag_cache.g_tag[2]

Every port now gets a buffer in the clock tree stage. The drop check feeds
each SRAM at one point of its M4 rails, and the current file showed 0.66 mA
passing through the two V4 cuts of the nearest M5 strap, at 11.8 ohm a cut.
The bank arrays, with more rails under each strap, dropped only 1.9 mV. The
M5 straps were therefore put at half the M6 pitch (R8), which left VSS at
0.612%, and then widened from 0.120 um to 0.216 um (R9).

3 Figures
=========

The figures of the final run (R9) at each stage are given in the following
table. Timing is in ps, in the functional flow constraints, with SS for setup
and FF for hold as the worst corners. Placement timing uses ideal clocks,
and later stages the built tree. Area is cells, taps and macros.

=================  =========  =========  ========  =========  =====  ===========  ======
Stage              Setup SS   Setup FF   Hold SS   Hold FF    DRC    Area (um2)   Util.
=================  =========  =========  ========  =========  =====  ===========  ======
Placed             +154.0     n/a        -6.3      n/a        n/a    7,717        53.6%
Clock tree         +21.2      +123.3     +35.2     +10.1      n/a    7,831        54.4%
Global route       +47.7      +146.2     +36.6     +10.5      n/a    7,858        54.6%
Detailed route     +62.5      +156.7     +35.6     +11.2      0      7,858        54.6%
ECO                +62.5      +156.7     +35.6     +11.2      0      7,858        54.6%
=================  =========  =========  ========  =========  =====  ===========  ======

TNS is 0 at every stage and corner. Global routing left no overflow
(0 tracks), from 2,746 tracks at its first pass. The tree has 133 buffers and
9 SRAM buffers, a latency of 230 ps to 233 ps at SS, and a wire length of
5,966 um. The routed signal wire is 190,487 um.

The sign-off runs are compared in the following table.

============================  =========================  ==========  ==========
Item                          R7                         R8          R9
============================  =========================  ==========  ==========
Setup slack, sign-off (ps)    +124.1                     n/a         +76.2
Hold slack, sign-off (ps)     +3.7                       n/a         +11.3
Ports without a buffer        31                         0           0
Static drop VDD, VSS (%)      0.797, 0.836               0.589,      0.332,
                                                         0.612       0.387
============================  =========================  ==========  ==========

R8 ran the electrical, power and drop checks alone.

4 Not checked or failed
=======================

The full sign-off of R9 passed every layout, timing and electrical check
(placement, macros, grid, routing, drc, lvs, parasitics, slack, corners,
clocks, electrical, power and ir), with the router's checker and the drc deck
clean outside the rules that stock blocks break. It failed the checks given
in the following table, none of which is the layout's. Each stands in the
pending list with its figure.

=============  ==========================================================
Check          Failure
=============  ==========================================================
structure      20 bits of ``l2_req_data`` are read by no logic
gatesim        Every run from a random or all-ones start, on the
               synthesized and routed netlists alike: a fabric beat with
               no request in flight at cycle 60 to 177
coverage       Run ``reset_all`` fails in the coverage build
mutants        24 of 30 caught (85% needed), 12 of 20 in control logic
               (70% needed)
record         No recorded sign-off run of the partition yet
=============  ==========================================================

The drc deck ran on 36 of the die's 165 windows, as it does on every block
of this size.

The timing of paths through the SRAMs rests on their typical-only views, so
it is an estimate. Flat timing with the top, and the top's own flow on the
new views, were not run here.
