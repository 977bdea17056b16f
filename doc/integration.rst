.. ============================================================================
.. integration.rst  Notes for the chip team integrating the block
.. ============================================================================

=============================================
Compression-tag prefetcher: integration notes
=============================================

1 Block
=======

The block is one hard macro, ``ctp_top``, which holds four placed copies of
the partition ``ctp_slice`` (``u_slice0`` to ``u_slice3``, west to east). It
sits beside the four L2 slices of one GPU memory partition, with the slices
to the north and the fabric to the south. Its ports, registers and ordering
rules are given in *Compression-tag prefetcher: ports and registers*, and its
outline and pin plan are derived in *Compression-tag prefetcher: floorplan*.
Its sizes are given in the following table.

=========================  ==============================================
Item                       Value
=========================  ==============================================
Die of ``ctp_top``         829.440 x 138.240 um (6.00:1), 114,661.8 um2
Core of ``ctp_top``        825.120 x 133.920 um, 2.16 um margin
Die of ``ctp_slice``       145.584 x 105.840 um, 4 copies in R0
Signal layers              M2 to M7 in the top, M2 to M6 in a partition
Supply layers              M8 and M9 mesh over the whole core
Obstruction                M1 to M9 over the whole die in the abstract
Macros                     38 of the kit's abstract SRAMs
=========================  ==============================================

The block is not signed off. In run R83 the partition gives SIGNOFF PASS at
both grades and the top SIGNOFF OPEN on its DRC item alone (section 10);
the project's flat timing and clock skew across the levels pass at both
grades. The timing views and reports quoted below are those of the build of
commit e771b29 (release 2.4), whose layouts are those of run R83 in
*Compression-tag prefetcher: run table*. Both levels are new layouts with
the pins and macros of run R65 in the same places (their LEF pins are
the same), so the pin places of R65 quoted below stand for them. A figure that
the next runs can change (timing, clock insertion, power, IR drop) names
the run it comes from.

2 Ports and pins
================

2.1 Pin plan
------------

The top has 843 pins: 556 on the north edge, 197 on the south edge, 88 on
the west edge and the two supply nets on M9. The east edge has none. Each
signal pin is a 0.024 x 0.5 um shape on a routing track, flush with the die
edge. The pins are given by interface in the following table, as placed in
the routed top of run R65 (``final.def``). Places are in um from the die
origin at the south-west corner, and buses run in ascending bit order.

=================  ====================================================  =====  =====  ======================  ==========
Interface          Ports, in order along the edge                        Edge   Layer  Span (um)               Pitch (um)
=================  ====================================================  =====  =====  ======================  ==========
L2 slice ``s``     ``l2_req_valid[s]``, ``l2_req_ready[s]``,             North  M5     x, section 2.2          0.768
                   ``l2_req_data[64s+63:64s]``, ``l2_rsp_valid[s]``,
                   ``l2_rsp_id[8s+7:8s]``, ``l2_rsp_data[64s+63:64s]``,
                   west to east, 139 pins a slice
Fabric request     ``fab_req_valid``, ``fab_req_ready``,                 South  M5     x = 392.460 to 407.820  0.384
                   ``fab_req_addr``, ``fab_req_id``
Core clock, reset  ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``,       South  M5     x = 408.204 to 409.356  0.384
and scan control   between the two fabric groups
Fabric response    ``fab_rsp_valid``, ``fab_rsp_ready``,                 South  M5     x = 409.740 to 437.004  0.384
                   ``fab_rsp_data``, ``fab_rsp_id``, ``fab_rsp_last``
Scan, partition    ``scan_in[8p+7:8p]``, then ``scan_out[8p+7:8p]``      South  M5     x, section 2.2          0.384
``p``
Scan, top          ``scan_in[32]``, ``scan_out[32]`` and so on to        South  M5     x = 441.372 to 447.132  0.384
                   ``scan_out[39]``, in pairs
JTAG               ``jtag_tck``, ``jtag_trst_n``, ``jtag_tms``,          West   M4     y = 4.620 to 5.388      0.192
                   ``jtag_tdi``, ``jtag_tdo``, south to north
APB                ``apb_pclk``, ``apb_presetn``, ``apb_psel``,          West   M4     y = 5.580 to 21.324     0.192
                   ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
                   ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
                   ``apb_pslverr``, south to north
Supplies           ``VDD``, ``VSS``                                      Top    M9     whole core, section 5   6.25
=================  ====================================================  =====  =====  ======================  ==========

The clock and reset pins lie in the groups above. They are given alone in
the following table.

=================  =====  =====  ================  ============================
Pin                Edge   Layer  Place (um)        Domain
=================  =====  =====  ================  ============================
``clk``            South  M5     x = 408.204       Core, 850 or 950 MHz
``rst_n``          South  M5     x = 408.588       Core reset
``apb_pclk``       West   M4     y = 5.580         APB, up to 100 MHz
``apb_presetn``    West   M4     y = 5.772         APB reset
``jtag_tck``       West   M4     y = 4.620         TAP, 25 MHz
``jtag_trst_n``    West   M4     y = 4.812         TAP reset
=================  =====  =====  ================  ============================

2.2 Pins by partition
---------------------

Each L2 pin stands straight above the same pin of its partition, and each
partition scan pin straight below it, so that the wires inside the block are
straight. For example ``l2_req_valid[0]`` lies at x = 132.924 um, 19.740 um
east of the west edge of ``u_slice0``. The spans of each partition's pins
are given in the following table.

============  ==================  ======================  ======================
Partition     West edge x (um)    L2 pins, north (um)     Scan pins, south (um)
============  ==================  ======================  ======================
``u_slice0``  113.184             132.924 to 238.908      158.124 to 163.884
``u_slice1``  263.088             282.828 to 388.812      308.028 to 313.788
``u_slice2``  420.336             440.076 to 546.060      465.276 to 471.036
``u_slice3``  570.240             589.980 to 695.964      615.180 to 620.940
============  ==================  ======================  ======================

The partitions stand at y = 25.920 um. Each switching port of the top has a
buffer beside its pin, in the rows along the north edge for the
L2 ports and in the south strip for the others.

2.3 Connection rules
--------------------

The rules that the integrating team must keep at each interface are given in
the following table. The protocols themselves are given in *Compression-tag
prefetcher: ports and registers*, sections 4 to 7.

===============  =============================================================
Interface        Rule
===============  =============================================================
L2 slice ports   Slice ``s`` uses bit ``s`` of each valid and ready and the
                 ``s``-th 64-bit or 8-bit field of the data and ID buses. The
                 slice must take every response, since there is no response
                 ready. A slice may drop or change a request while its ready
                 is low.
Fabric port      The fabric must return the last beat of a line within 512
                 ``clk`` cycles of the request, and must not reuse a request
                 ID before all four beats of its last use have been taken.
                 ``fab_rsp_ready`` is high at all times outside reset and
                 the 4-cycle BIST clear.
APB              APB slave in ``apb_pclk`` at up to 100 MHz, asynchronous to
                 ``clk``. Because of the handshake to the register file,
                 ``apb_pready`` rises at the third ``apb_pclk`` edge after
                 the setup phase, and the access reaches the register file
                 at the fourth or fifth ``clk`` edge after it.
JTAG             IEEE 1149.1 port at up to 25 MHz. TMS must be high, or TCK
                 stopped, while ``jtag_trst_n`` or ``rst_n`` ends.
Scan             ``scan_en`` and ``scan_mode`` are held low in use.
===============  =============================================================

3 Timing at the ports
=====================

3.1 Clocks and modes
--------------------

The block is timed in four modes, each at the slow corner (SS, 0.63 V,
100 C) for setup and at the slow and fast corners for hold, with 5% OCV.
Each clock has 35 ps of setup and 8 ps of hold uncertainty in all modes,
and the kit's SRAM cells are derated by 10% each way. The clocks and test
controls of each mode are given in the following table, from the top's
constraints and the specification, section 4.

=============  ==========  ==============  ============  ===========  =============  ============
Mode           ``clk``     ``apb_pclk``    ``jtag_tck``  ``scan_en``  ``scan_mode``  BIST select
=============  ==========  ==============  ============  ===========  =============  ============
``func``       1.176 ns    10 ns           40 ns         0            0              0
``shift``      10 ns       10 ns, same     40 ns         1            1              free
                           tester clock
                           as ``clk``
``capture``    1.176 ns    10 ns           40 ns         0            1              free
``bist``       1.176 ns    10 ns           40 ns         0            0              1
=============  ==========  ==============  ============  ===========  =============  ============

The three clocks are asynchronous to each other in all modes except
``shift``, where ``clk`` and ``apb_pclk`` come from one tester clock and are
timed together. There is no test clock mux.

3.2 Port budgets
----------------

Each budget is the time that logic outside the block may take of the cycle
before an input pin, or after an output pin. It is set as a maximum delay
with a minimum of 0, so an input must not change before the clock edge, and
the outside needs no hold time on an output. The inputs are assumed to be
driven by a ``BUFx4_ASAP7_75t_R`` each, and the outputs to drive 5 fF each.
The budgets of each mode, which are those of the specification, section
7.1, are given in the following table. At the 950 MHz grade of release 2.0
(specification, section 9) ``clk`` is 1.052 ns in ``func``, ``capture`` and
``bist``, the ``l2_*`` budget is 420 ps, the ``fab_*`` budget 528 ps and the
bounds of one core period are 1,052 ps. The hand-off holds the SDC of each
mode at both grades.

================================  ============  ==========  ==========  ===========  ==========
Ports                             Clock         ``func``    ``shift``   ``capture``  ``bist``
================================  ============  ==========  ==========  ===========  ==========
``l2_*``, in and out              ``clk``       470 ps      470 ps      470 ps       470 ps
``fab_*``, in and out             ``clk``       590 ps      590 ps      590 ps       590 ps
``apb_psel`` to ``apb_pslverr``   ``apb_pclk``  4.5 ns      4.5 ns      4.5 ns       4.5 ns
``jtag_tms``, ``jtag_tdi``        TCK rise      20 ns       20 ns       20 ns        20 ns
``jtag_tdo``                      TCK fall      20 ns       20 ns       20 ns        20 ns
``scan_in``                       ``clk``       bound       4.5 ns      bound        bound
                                                1,176 ps                1,176 ps     1,176 ps
``scan_out``                      ``clk``       not timed   4.5 ns      not timed    not timed
``scan_en``, ``scan_mode``        none          constant    constant    constant     constant
``rst_n``, ``apb_presetn``,       none          bound       bound       bound        bound
``jtag_trst_n``                                 1,176 ps    10 ns       1,176 ps     1,176 ps
``rst_n`` to ``l2_req_ready``     none          2 ns        2 ns        2 ns         2 ns
================================  ============  ==========  ==========  ===========  ==========

A bound is a maximum delay from the pin that ignores clock latency, with
hold not checked. ``jtag_tdo`` is launched on the falling edge of TCK, so
its budget counts from that edge and the board and the TAP each get half of
the 40 ns period. Outside ``shift`` the chain outputs are held at 0 by
``scan_en``, so ``scan_out`` is not timed there.

Inside the block the crossings between ``apb_pclk`` and ``clk`` and between
``jtag_tck`` and ``clk`` are bounded to one ``clk`` period, with hold not
checked. In ``shift`` the APB crossing is timed as a synchronous one.

The budgets count from the mean arrival of its clock at the block's
registers, not from the clock pin. The resolved constraints of each mode
name the register that stands for that mean: ``u_walker.u_entries``
``.g_entry[13].entry_line_q[0]`` for ``clk``, ``u_apb_bridge.busy_q`` for
``apb_pclk`` and ``u_tap.dr_q[1]`` for ``jtag_tck``. The chip's clock must
therefore reach the registers on the far side of each port at that mean
(section 3.3), or the budgets move by the difference.

3.3 Clock insertion and skew
----------------------------

The top's Liberty views carry the insertion from each clock pin to the
earliest and latest register behind it, the partitions' trees included.
The figures of the slow and fast views for a rising edge with a sharp input
edge (0 ps) are given in the following table. They grow by 4 to 8 ps at a
20 ps input slew. The views were written from the routed top of run R83.

============  ======  ==============  ============  ============  ===========
Clock pin     Corner  Pin cap (fF)    Earliest      Latest        Minimum
                                      (ps)          (ps)          period (ps)
============  ======  ==============  ============  ============  ===========
``clk``       SS      2.65            346.3         422.4         1,025.4
``clk``       FF      3.07            196.4         258.8         628.5
``apb_pclk``  SS      6.38            338.8         362.9         741.2
``apb_pclk``  FF      6.52            183.7         196.1         382.2
``jtag_tck``  SS      9.64            122.0         130.4         727.5
``jtag_tck``  FF      10.07           73.7          78.6          380.5
============  ======  ==============  ============  ============  ===========

On a falling edge of ``clk`` the insertion is 366.8 to 437.7 ps at SS and
205.4 to 272.4 ps at FF. The views of ``jtag_tck`` also hold the arcs to
the TDO register, which is clocked on the falling edge.

The mean arrival at the registers and the skew at the port registers, as
the top's sign-off run R21 measured them, are given in the following table.
The skew is the largest distance of a port register's clock arrival from
the mean, and its limit is 5% of the period. The ``bist`` mode differs from
``func`` by less than 0.2 ps.

========================  ======  =============  =============  ===========  ===========
Clock and modes           Corner  Mean arrival   Skew at port   Limit (ps)   Port
                                  (ps)           registers                   registers
                                                 (ps)
========================  ======  =============  =============  ===========  ===========
``clk``, ``func``,        SS      382.4          28.2           58.8         145
``capture``, ``bist``
``clk``, ``func``,        FF      225.1          19.3           58.8         145
``capture``, ``bist``
``clk``, ``shift``        SS      382.4          35.7           500          160
``clk``, ``shift``        FF      225.1          26.9           500          160
``apb_pclk``, all         SS      380.1          1.1            500          63
``apb_pclk``, all         FF      203.8          0.5            500          63
``jtag_tck``, all         SS      151.1          5.3            2,000        9
``jtag_tck``, all         FF      85.4           2.0            2,000        9
========================  ======  =============  =============  ===========  ===========

Inside the block, each partition's port registers must arrive within 59 ps
of the top's registers on the same links (*Compression-tag prefetcher:
timing constraints*, section 5.3), and within 52.6 ps at the 950 MHz grade.
The flat timing check of the same document, section 8, on the netlists and
parasitics of run R83 gave the mean arrivals and gaps in the following
table, in ``func``, at both grades alike. The top's link registers arrive at
393.7 to 395.2 ps at SS and 229.7 to 231.1 ps at FF. The largest gap,
11.8 ps, lies well within the limit at both grades. The top's tree balances
each partition against its link registers (*Compression-tag prefetcher:
floorplan*, section 3.8).

============  ===============  ===========  ===============  ===========
Partition     SS, port         SS gap (ps)  FF, port         FF gap (ps)
              registers (ps)                registers (ps)
============  ===============  ===========  ===============  ===========
``u_slice0``  381.9            -11.8        224.1            -5.6
``u_slice1``  383.6            -11.3        225.6            -4.7
``u_slice2``  393.8            -1.3         240.9            +9.8
``u_slice3``  388.9            -6.2         236.5            +5.6
============  ===============  ===========  ===============  ===========

The partition's sign-off run R21 gives a skew of 4.6 ps at its port
registers at SS and 4.7 ps at FF, against 58.8 ps.

4 Resets
========

Each clock domain has one active-low reset, asserted asynchronously. The core
and APB resets are released through synchronizers, and the TAP's at once.
``apb_presetn`` and ``jtag_trst_n`` also reach the ``clk`` halves of their
handshakes through a synchronizer and two more ``clk`` stages, so those
halves clear on a ``clk`` edge.
The resets may be asserted and released in
any order and at any time, also together. A reset shorter than its minimum
length leaves the block undefined. The resets are given in the following
table, from *Compression-tag prefetcher: ports and registers*, section 2.

===============  ====================  =============================  ==========================
Reset            Minimum length        Clears                         Release
===============  ====================  =============================  ==========================
``rst_n``        64 ns, and at least   All ``clk`` registers, both    All ``clk`` registers
                 40 ``clk`` cycles     halves of each handshake and   leave reset on the fourth
                 with ``clk`` running  the TAP. SRAM contents are     ``clk`` edge after the
                                       kept and not trusted           release
``apb_presetn``  64 ns, and at least   The APB side of the bridge     The APB side 2 ``apb_pclk``
                 4 ``apb_pclk``        and the ``clk`` half of its    edges after both
                 cycles, with ``clk``  handshake. The register file   ``apb_presetn`` and
                 running               is kept                        ``rst_n`` have ended. The
                                                                      ``clk`` half of the bridge
                                                                      on the fourth ``clk`` edge
                                                                      after both have ended
``jtag_trst_n``  64 ns with ``clk``    The TAP (Test-Logic-Reset,     The TAP at once, when both
                 running, with no      IDCODE selected) and both      ``jtag_trst_n`` and
                 ``jtag_tck`` edge     halves of the BIST start       ``rst_n`` have ended. The
                 needed                handshake. A BIST run goes on  ``clk`` half of the start
                                                                      handshake on the fourth
                                                                      ``clk`` edge after both
                                                                      have ended
===============  ====================  =============================  ==========================

A port accepts no transfer while the logic behind it is in reset. The
events around a core reset are given in the following table, in the order
in which they occur.

=================================  ======================================================
Time                               Event
=================================  ======================================================
Within 2 ns of ``rst_n`` falling   Each ``l2_req_ready`` falls, without a clock edge
First 4 cycles of the reset        Responses to lookups accepted before it may still
                                   appear
Third edge of the reset            The walker's fabric ports close
Fourth ``clk`` edge after          The core leaves reset, all ``clk`` registers on the
``rst_n`` rises                    same edge
One cycle later                    ``fab_rsp_ready`` rises and the discard window starts
First 256 cycles out of reset      Counter table and prefetch filter are cleared. Samples
                                   are dropped and no prefetch is taken
640 cycles from ``fab_rsp_ready``  No fabric request. Each response is accepted and
rising                             discarded
=================================  ======================================================

``apb_pready`` falls at the first ``apb_pclk`` edge after ``apb_presetn`` or
``rst_n`` is asserted, and stays low while either is asserted or the core is
in reset. A transfer can still complete at that edge, and has then taken
effect before the reset. Any other APB transfer in progress during a core
reset completes after it, so that a write leaves its value and a read
returns the register as it is after the reset. The TAP leaves reset without
a TCK edge, so the first TCK cycle after a reset is a TAP cycle.

Note that ``rst_n`` also clears the TAP. A chip that reaches the TAP during a
core reset loses the TAP state and any BIST start that was being shifted in.
At power-up the three resets can be asserted together with ``clk`` and
``apb_pclk`` running, held for at least 64 ns, 40 ``clk`` cycles and 4
``apb_pclk`` cycles, and released together with TMS high. The testbench
covers each reset alone, in mid-traffic and together in its runs
``reset_core``, ``reset_apb``, ``reset_jtag`` and ``reset_all``
(*Compression-tag prefetcher: top-level verification*, section 3).

5 Supply and bumps
==================

5.1 Supply pins
---------------

The top's supply pins are its M9 straps, which run over the full height of
the core. They are given in the following table, from the top's LEF of run
R65.

=======  =====  =======  ==========  ==========  =====================  ====================
Net      Layer  Straps   Width (um)  Pitch (um)  x (um)                 y (um)
=======  =====  =======  ==========  ==========  =====================  ====================
``VDD``  M9     131      2.0         6.25        8.97 to 823.47         2.151 to 136.089
``VSS``  M9     132      2.0         6.25        5.97 to 826.72         2.151 to 136.089
=======  =====  =======  ==========  ==========  =====================  ====================

Each VDD strap has its VSS strap 1.0 um beside it. M8 carries the mesh
below at 2.0 um and 6.0 um, and signals stop at M7.

5.2 Bumps
---------

The block is fed from 16 um bumps on a 50 um pitch in two rows, 25 um
either side of the die's centre line, in 17 columns centred on the die. VDD
and VSS alternate along each row, and each bump of the north row has the
other net from the bump below it, so that each net has 17 bumps. An M9 pair
is centred under each bump column. The map is given in the following table,
from the power grid step's ``reports/bumps.rpt``.

=======  ========  ======================  ======================
Column   x (um)    South row, y = 44.12    North row, y = 94.12
=======  ========  ======================  ======================
0        14.72     VDD                     VSS
1        64.72     VSS                     VDD
2        114.72    VDD                     VSS
3        164.72    VSS                     VDD
4        214.72    VDD                     VSS
5        264.72    VSS                     VDD
6        314.72    VDD                     VSS
7        364.72    VSS                     VDD
8        414.72    VDD                     VSS
9        464.72    VSS                     VDD
10       514.72    VDD                     VSS
11       564.72    VSS                     VDD
12       614.72    VDD                     VSS
13       664.72    VSS                     VDD
14       714.72    VDD                     VSS
15       764.72    VSS                     VDD
16       814.72    VDD                     VSS
=======  ========  ======================  ======================

Sign-off feeds each bump at the two M9 straps of its net that lie wholly
under its pad, at 17 points 1 um apart over the pad's height, which gives
578 feed points a net. The points are written by the power grid step to
``power_sources.toml`` beside the top's views, and the top's sign-off
configuration holds a committed copy that equals it.

5.3 Static IR drop
------------------

The specification, section 7.3, allows 3% per rail at 1.25 times the
workload power, which is 2.4% at the workload power, and shares it as 0.6%
inside a partition and 1.8% at the top. The shares and the measured drops
at the workload power are given in the following table.

===========================  =====  ================  =================  ========
Level                        Share  VDD               VSS                Run
===========================  =====  ================  =================  ========
Partition, from its M6 pins  0.6%   0.254% (1.78 mV)  0.255% (1.78 mV)   R21
Top, from the bumps          1.8%   1.366% (9.56 mV)  1.591% (11.14 mV)  R21
Both levels                  2.4%   1.62%             1.85%              R21
===========================  =====  ================  =================  ========

The analysis is static, in the functional mode at the typical corner, at the
workload's steady state (2,605 to 7,309 ns of the workload run), at
184.6 mW for the block (R21), with each partition counted at the 41.9 mW
of the partition's run. The worst points of the top lie over ``u_slice2``
at x = 493.128 um. Drop scales with current, so both levels together come
to about 2.31% at 1.25 times the workload power, against 3%.
The SRAMs' power is what the specification, section 6, states, so these
figures are estimates. The package and the chip's grid above M9 are not
counted, and their drop adds to these figures.

6 Scan
======

The block has 40 scan chains, 8 in each partition and 8 at the top, each
on a pair of ports. The plain flops are replaced by scan flops after the
floorplan, and the chains are stitched in placement order. The chains are
given in the following table, from the scan stitch reports
(*Compression-tag prefetcher: floorplan*, sections 2.5 and 3.7).

==========  ===============  ===============  ====================  ===============================
Chains      Level            Ports            Length (flops)        Lockup latches
==========  ===============  ===============  ====================  ===============================
8p to 8p+7  Partition ``p``  ``scan_in`` and  572 each, 4,576 a     One ``DLLx1`` at the end of
                             ``scan_out``     partition             each chain, ahead of its output
                             bits 8p to 8p+7                        gate
32 to 39    Top              ``scan_in`` and  630 (32 to 38), 631   One at the end of each chain,
                             ``scan_out``     (39), 5,041 in all    and one wherever the chain
                             bits 32 to 39                          passes from one clock branch to
                                                                    another (a clock gate's tree, a
                                                                    quarter of the strip or
                                                                    ``apb_pclk``), 201 in all and
                                                                    14 to 35 a chain
==========  ===============  ===============  ====================  ===============================

The partition's chains are of equal length and the top's differ by one flop.
The chains hold 23,345 flops in all with 241 lockup latches, 40 at the chain
ends and 201 between clock branches. The kit's scan flops drive the next stage
from QN, so a chain inverts the shifted data when its length is odd. Chain 32
holds the APB bridge's registers between two lockup latches. Each chain's
output is gated by ``scan_en``, so ``scan_out`` is 0 while ``scan_en`` is low.
The first stage of each synchronizer and the TAP are not scanned, so BIST
stays reachable during test.

The settings for test are given in the following table.

===============  ==============================================================
Item             Setting
===============  ==============================================================
Shift            ``scan_en`` 1, ``scan_mode`` 1, ``clk`` and ``apb_pclk`` from
                 one tester clock at up to 100 MHz, ``rst_n`` low and the TAP
                 in reset, as in the scan shift simulation
Capture          ``scan_en`` 0, ``scan_mode`` 1, ``clk`` at up to 850 MHz
Resets           ``scan_mode`` bypasses the reset synchronizers, so the tester
                 drives the resets straight into the reset pipeline
Chain ports      4.5 ns budgets against ``clk`` in ``shift`` (section 3.2)
===============  ==============================================================

The shift simulation on the final netlists of both levels passed on all 40
chains, with lengths and polarity as reported and all ``scan_out`` bits at 0
once ``scan_en`` fell (*Compression-tag prefetcher: top-level verification*,
section 7.1).

7 Memory BIST
=============

A BIST run tests all 38 macros with March C- in parallel. It is started from
the TAP alone, and its results can be read over the TAP and over APB. The
accesses are given in the following table.

=============  ============================================  ===============================================
Action         TAP                                           APB
=============  ============================================  ===============================================
Start          IR ``0100`` (BIST_START), then a 1-bit DR     Not available
               scan of 1. The run starts at Update-DR
Running        Not visible                                   ``BIST_STATUS`` (0x014) bit 1
Done           IR ``0101`` (BIST_STATUS), 40-bit DR scan,    ``BIST_STATUS`` bit 0
               bit 0, which leaves TDO first
Any fail       BIST_STATUS bit 1                             ``BIST_STATUS`` bit 2
Fail bits      BIST_STATUS bits 39 to 2, macros 37 to 0      ``BIST_FAIL_LO`` (0x018) macros 0 to 31,
                                                             ``BIST_FAIL_HI`` (0x01C) macros 32 to 37
=============  ============================================  ===============================================

From a start until done is set again the fail bits read as 0. A start while
a run is in progress is ignored. The results stay until the next start or
``rst_n``, which also aborts a run, and ``jtag_trst_n`` does not. The bit of
each macro is given in *Compression-tag prefetcher: ports and registers*,
section 6. After a run the SRAMs hold zeros and the tag caches are empty.

The steps of a run and their lengths are given in the following table, in
``clk`` cycles. The measured figures are those of the BIST simulation of the
final netlists, counted from the TCK edge into Update-DR (*Compression-tag
prefetcher: top-level verification*, section 7.2), and the drain's those of
the testbench's ``bist_drain`` run on the RTL (section 10 of the same
document).

==============================  =======================  ========================
Step                            Bound                    Measured
==============================  =======================  ========================
Ports close, prefetching stops  n/a                      +40
Drain of lookups and misses     2,100                    1,107 at most in
                                                         ``bist_drain``, 784 for
                                                         a chain of 32 entries of
                                                         one line
March C- on the largest macros  about 2,560 (256 words)  n/a
Clear of the functional state   4                        n/a
Ports open again                n/a                      +2,631
Done seen over APB              n/a                      +2,678
Whole run, from the start       10,000                   2,631, 2,778 in the
                                                         testbench's ``bist`` run
                                                         with traffic, and 3,731
                                                         in ``bist_drain``
==============================  =======================  ========================

The drain bound is derived in *Compression-tag prefetcher: specification*,
section 5.2. It holds with ``fab_req_ready`` high while a request waits, and
each cycle in which the chip holds it low lengthens the drain by one cycle.

8 Test access port
==================

The TAP follows IEEE 1149.1 with a 4-bit instruction register whose
Capture-IR value is ``0001``. It is reset by ``jtag_trst_n`` or ``rst_n``
without a TCK edge, and by five TCK cycles with TMS high. ``jtag_tdo``
changes on the falling edge of TCK and is driven low outside Shift-IR and
Shift-DR, with no output enable. The instructions are given in the following
table, from *Compression-tag prefetcher: ports and registers*, section 7, and
the TAP's RTL. All other codes select BYPASS.

===============  ======  ==========  ======================================================
Instruction      Code    DR length   Capture and function
===============  ======  ==========  ======================================================
IDCODE           0001    32          0x1C7D_5A4B, selected after reset
BIST_START       0100    1           Capture loads 0. Update-DR with a 1 starts a run
BIST_STATUS      0101    40          Capture loads {fail[37:0], any fail, done} once done
                                     is set, and 0 before
BYPASS           1111    1           Capture loads 0
===============  ======  ==========  ======================================================

The fields of the IDCODE in the standard's layout are given in the
following table. The value is the constant ``IDCODE_VALUE`` of ``ctp_tap``.

=======  ============  ======
Bits     Field         Value
=======  ============  ======
[31:28]  Version       0x1
[27:12]  Part number   0xC7D5
[11:1]   Manufacturer  0x525
[0]      Fixed 1       1
=======  ============  ======

9 Hand-off views
================

``make handoff`` gathers each level's views in ``build/handoff/ctp_top``
and ``build/handoff/ctp_slice``. The LEF and Liberty views are written from
the routed and filled database with extracted wires, each corner's Liberty
view in a session of its own, from constraints that set no driver on any
pin. The views of the top are given in the following table.

==========================  ==================================================  ==========
File                        Use                                                 Estimate
==========================  ==================================================  ==========
``ctp_top.gds``             Layout, with the four partitions' GDS merged in     no
``ctp_top.lef``             Abstract: pins, M9 supply straps, M1 to M9          no
                            obstructed over the die
``ctp_top_slow.lib``,       Timing and clock insertion at SS, TT and FF, with   yes
``ctp_top_typical.lib``,    the functional clocks and the scan controls free
``ctp_top_fast.lib``
``ctp_top.v``               Netlist of the filled top, partitions as instances  no
``ctp_top_slow.spef``,      Extracted parasitics of the top, one file a         no
``ctp_top_typical.spef``,   corner, each written in that corner's view
``ctp_top_fast.spef``       session. The kit has one set of extraction rules,
                            so the three carry the same values
``ctp_top_MODE.sdc``        Constraints of each of the four modes at 850 MHz,   no
                            with the port budgets resolved to reference
                            registers
``ctp_top_MODE_950.sdc``    The same at the 950 MHz grade                       no
``power_sources.toml``      Bump feed points, in ``build/flow/ctp_top``         no
==========================  ==================================================  ==========

The partition's folder holds the same views of ``ctp_slice``, which a flat
analysis of the block needs. The Liberty views are estimates because the
kit's SRAM views are typical-only.

``make check-views`` holds the views of each level to its database: the
LEF's pins, directions, layers, shapes, supplies and size to the DEF, each
Liberty view's pins to the netlist's ports and its clock-to-output delays
to its own corner (falling from slow to typical to fast), and each corner's
SPEF's nets and ports to the netlist. It also holds each hand-off SDC to
its mode and grade: the ``clk`` period, the L2 and fabric budgets of every
port bit and the case analysis. ``make check-views-bad`` shows each rule
rejecting a bad view.

10 Known limits
===============

The limits of this release are given in the following table, from the
README, section 2, and the documents named in it.

==============  ===============================================================
Item            State
==============  ===============================================================
Sign-off        Not signed off. The top's DRC item is open as a fault of the
                sign-off command: M4.W.3 (3,455 markers in R83) and M4.S.2
                (40) in 233 of 1,162 windows, all in the footprints of the fake SRAMs,
                which the partition's run takes as black boxes and the top's as
                drawn. ``make drc-black-boxes`` stands in and fails on any
                such marker outside an SRAM (R21)
SRAMs           The kit's abstract SRAMs with typical-only views. The timing
                and power figures that rest on them are estimates, and the GDS
                holds no real memory
Margins         The worst hold is +12.8 ps at the top and +11.7 ps in the
                partition (R83), with the 8 ps of hold uncertainty counted.
                Setup at SS is +27.8 ps at the top at the 950 MHz grade and
                +89.8 ps at 850 MHz, and +74.6 ps and +181.2 ps in the
                partition. Across the levels the port registers of each
                partition arrive within 11.8 ps of the top's link registers
                (section 3.3)
Top cell count  23,791 routed, and 242 spares, for 17,597 synthesized (R83),
                against the requirements' estimate of 16,000
Size limits     The locked limits plan 48,000 cells for the partition and
                32,000 for the top, twice the requirements' estimates, so the
                synthesized counts are held to the estimates instead
TAP             No boundary-scan register, and neither EXTEST nor
                SAMPLE/PRELOAD, so the TAP is not a chip-level TAP by itself.
                ``rst_n`` also resets it, and ``jtag_tdo`` has no output enable
APB             ``apb_penable``, ``apb_paddr[1:0]`` and ``apb_pwdata[31:16]``
                are not read. A transfer is taken from its setup phase
Power           Activity comes from a simulation without cell delays, so glitch
                power is left out. The package is not in the IR analysis
==============  ===============================================================

The items that the testbench and the netlist simulations do not check are given in the following table, from
*Compression-tag prefetcher: top-level verification*, sections 5 and 7.5.

===================================  ================================================================
Item                                 Note
===================================  ================================================================
Counter wrap at 2^32, and a count    No run reaches them
meeting a clearing write
APB access during a core reset       A repeated write of the same value cannot be seen at the
carried out exactly once             ports
Lookup waiting on a cancelled        Not visible at the ports
prefetch, invalidate meeting a
prefetch in flight
Fill and miss credits inside the     Covered only through lost responses
block
Aging sweep against counter          No run checks it
updates
Exact counter values and ranker      They depend on the sampling phase and the sweep position
order
Lookup of an evicted line between    The testbench does not know which line the pseudo-LRU evicts
probe and tag write
``l2_req_ready`` with one free miss  Stated in the specification, but the testbench fills at most
entry and no undecided request       15 entries of a partition with demand misses
Scan capture                         No test patterns are generated
Shift timing in simulation           The netlist runs are zero-delay, and the lockup latches between
                                     clock branches run only with every branch in phase. Sign-off
                                     times ``shift`` instead
Macro faults in BIST                 The macro models stick bit 0 of a read, so write path and
                                     address decoder faults are not modelled
Gate-level workload figures          A netlist run can see other fabric latencies than the RTL run
                                     with the same seed, so such figures compare only as statistics
===================================  ================================================================
