.. ============================================================================
.. constraints.rst  Timing modes, port budgets and exceptions
.. ============================================================================

=====================================================
Compression-tag prefetcher: timing constraints
=====================================================

1 Design
========

The prefetcher is timed in four modes at each of its two levels, the
partition ``ctp_slice`` and the top ``ctp_top``. Every mode is timed at the
slow corner (SS, 0.63 V, 100 C) for setup and at the slow and fast corners for
hold. Each level has one constraint file that holds its clocks, case
analysis, port budgets and exceptions, and one short file for each mode that
names the mode and reads it. All times in the constraint files are in ps and
all loads in fF, the units of the kit's Liberty.

The files are listed in the following table.

=======================================  ======================================================
File                                     Use
=======================================  ======================================================
``constraints/ctp_top/ctp_top.sdc``      Clocks, ports and crossings of the top
``constraints/ctp_top/MODE.sdc``         Sign-off of the top in each mode, 850 MHz
``constraints/ctp_top/MODE_950.sdc``     Sign-off of the top in each mode, 950 MHz grade
``constraints/ctp_top/flow.sdc``         Layout of the top at the grade, scan controls free
``constraints/ctp_top/views.sdc``        The top's timing views at the grade
``constraints/ctp_slice/ctp_slice.sdc``  Clock and port budgets of the partition
``constraints/ctp_slice/MODE.sdc``       Sign-off of the partition in each mode, 850 MHz
``constraints/ctp_slice/MODE_950.sdc``   Sign-off of the partition in each mode, 950 MHz grade
``constraints/ctp_slice/flow.sdc``       Layout of the partition at the grade, scan controls free
``constraints/ctp_slice/views.sdc``      The partition's timing views at the grade
=======================================  ======================================================

2 Clocks
========

The block has three clocks, each on its own port and each asynchronous to
the others in use. There is no test clock mux. In ``shift`` the tester drives
``clk`` and ``apb_pclk`` from one 100 MHz clock, so the two are timed together
as one synchronous pair, and only ``jtag_tck`` stays asynchronous. The periods
per mode are given in the following table.

=============  ==========  ============  ============  ==============================
Mode           ``clk``     ``apb_pclk``  ``jtag_tck``  Relation
=============  ==========  ============  ============  ==============================
``func``       1176 ps     10 ns         40 ns         all asynchronous
``shift``      10 ns       10 ns         40 ns         ``clk`` with ``apb_pclk``
``capture``    1176 ps     10 ns         40 ns         all asynchronous
``bist``       1176 ps     10 ns         40 ns         all asynchronous
=============  ==========  ============  ============  ==============================

Every clock has 35 ps of setup and 8 ps of hold uncertainty in every mode. A
5% derate applies early and late to every cell and net. The kit's SRAMs have
typical views only, so their cells are derated by 10% each way instead
(``fakeram_256x64`` and ``fakeram7_64x28`` in the partition,
``fakeram7_256x32`` and ``fakeregfile_128x64`` at the top).

The constraints leave the clocks ideal. Sign-off propagates them through the
built tree, and every port budget is then counted from the mean arrival of
the clock at the registers, through the reference pin that the sign-off
helper chooses (``at_mean_arrival``). The choice is made as the constraints
are read, on the parasitics known then. After the clock tree is built, every
stage of the flow therefore reads the constraints on ideal clocks, estimates
the wires (or extracts them once the layout is routed) and reads the
constraints again, so that it takes the register that sign-off takes on its
extracted wires. Read without parasitics, the choice at the top's fast corner
lay 50 ps after the mean (*Compression-tag prefetcher: release runs R21 to
R24*, section 1).

2.1 Speed grades
----------------

Release 2.0 has one layout, closed at the 950 MHz grade and signed off at
both the grade and the specification's 850 MHz. Each level's constraint
file takes the grade from ``ctp_grade``, which the mode files of the grade
set to 950 and which is 850 otherwise. The flow, its synthesis and the
timing views read the grade's constraints. The values that differ between
the grades are given in the following table. All others are the same.

=================================  ===========  ===========
Value                              850 MHz      950 MHz
=================================  ===========  ===========
``clk`` in func, capture, bist     1176 ps      1052 ps
Top ``l2_*`` budget                470 ps       420 ps
Top ``fab_*`` budget               590 ps       528 ps
Partition ``l2_*`` input budget    520 ps       575 ps
Partition ``l2_*`` output budget   520 ps       495 ps
Core cycles for one shift (X7)     8            9
=================================  ===========  ===========

The partition's L2 budgets at the grade are the top's 420 ps plus the top's
share of the path between its pin and the partition's, as measured on the
routed top of release 1.1 at SS (section 5.1). An input passes the top's
input buffer and three buffers that hold repair added for the fast corner,
for 155 ps. An output passes an AND gate, which
holds ``l2_req_ready`` low during BIST, and an output buffer, for 73 ps.
The partition's budgets are therefore 575 ps in and 495 ps out, and it
keeps 1052 - 575 - 35 = 442 ps from its pin to its port register and
1052 - 495 - 35 = 522 ps from its register to its pin. An L2 path loses
74 ps of the cycle at the grade, the period less the outside delay, and the
top's wire does not shrink, so all of it comes out of the partition's
share. A fabric path loses 62 ps. The 850 MHz budget of 520 ps allowed 50 ps
for the top's wire and left out the hold buffers, so against it the
partition's input share falls from 621 ps to 442 ps (74 ps for the grade
and 105 ps for the measured wire) and its output share from 621 ps to
522 ps (74 ps and 23 ps).

3 Case analysis
===============

The test controls are held by case analysis in each mode as given in the
following table. A dash means that the signal is left free.

=============  ===========  =============  ===============
Mode           ``scan_en``  ``scan_mode``  BIST select
=============  ===========  =============  ===============
``func``       0            0              0
``shift``      1            1              --
``capture``    0            1              --
``bist``       0            0              1
=============  ===========  =============  ===============

The BIST select is the ``bist_sel`` register of each March engine, which
drives the input muxes of the macro wrappers. It is set by a BIST start and
cleared when the run ends. At the top this is ``u_walker.u_march.bist_sel``
and in the partition ``u_bist.u_march.bist_sel``. The kit's flip-flops have
only an inverted output, so the constant is set on ``QN`` with the inverse
value. In ``shift`` and ``capture`` the select is left free, because scan
loads any value into it.

The flow files leave ``scan_en``, ``scan_mode`` and the BIST select free, so
that the layout repairs hold on the scan paths and on both legs of every
macro input mux. They give the scan ports the shift period instead (section
6, exception X7).

4 Top port budgets
==================

The top's budgets are the specification's. Each is set with ``-max`` as given
and ``-min 0``, against the clock in the table, in every mode. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output has a load of 5 fF. The
budgets are given in the following table.

=====================================  ============  ========  ==================
Ports                                  Clock         Budget    Modes
=====================================  ============  ========  ==================
``l2_*``                               ``clk``       470 ps    all
``fab_*``                              ``clk``       590 ps    all
``apb_psel`` to ``apb_pslverr``        ``apb_pclk``  4.5 ns    all
``jtag_tms``, ``jtag_tdi``             ``jtag_tck``  20 ns     all
``jtag_tdo``                           ``jtag_tck``  20 ns,    all
                                                     falling
``scan_in``, ``scan_out``              ``clk``       4.5 ns    ``shift``
``rst_n``, ``apb_presetn``,            none          1176 ps   all (10 ns in
``jtag_trst_n``                                      bound     ``shift``)
=====================================  ============  ========  ==================

A budget counts from the register nearest the mean clock arrival of the
level that is timed. In the assembled block that mean takes in the
partitions' registers, which arrive with the top's link registers (section
5.3), and it lies 21 ps (FF) to 38 ps (SS) before the top's own mean in run
R77. The walker's fabric registers are clocked late, in the quarter that
holds the walker, so the layout's file ``flow.sdc`` sets the ``-min`` of the
fabric inputs to -15 ps. Their hold binds at FF, and with the flow's own
hold margin of 10 ps the repair then covers the 21 ps, so flat timing
(section 8) meets hold there. A larger figure costs the setup of the
response ID's decode, which the same padding delays: at -30 ps its setup at
SS fell to +1.8 ps at the grade (run R78). The sign-off mode files keep
``-min 0``.

``jtag_tdo`` is launched on the falling edge of ``jtag_tck``, as IEEE 1149.1
requires. Its output delay is set against the falling edge, so that the board
and the TAP each get half of the 40 ns period. Against the rising edge the
20 ns budget would leave the TAP no time at all.

The three resets are asynchronous inputs and have no budget. Each is bounded
by ``set_max_delay -ignore_clock_latency`` of one core period from its port,
with hold cut (exception X4).

5 Partition port budgets
========================

5.1 Derivation
--------------

The partition's ports are timed against its own ``clk`` port, whose mean
register arrival is balanced against the top's registers that talk to the
partition. A partition budget is therefore what the top and the world beyond
it take of the cycle before the partition's pin, or after it for an output.

The L2 ports of each partition lie directly under the top's L2 pins for that
slice, 2 um inside the die edge. The top puts a buffer at each of its ports,
so the top's share of an L2 path is the specification's 470 ps plus one buffer
and a few microns of wire. The kit's ``BUFx4_ASAP7_75t_R`` takes 39 ps to
45 ps at SS into 3 fF to 6 fF with a 20 ps input slew, which is 47 ps with the
5% derate. With the wire this is rounded up to 50 ps, so the partition's L2
budget is 520 ps each way. The partition keeps 1176 - 520 - 35 = 621 ps from
its pin to its port register. The routed top has three hold buffers on each L2
input as well (section 2.1). The 850 MHz budget is kept as it was, and flat
timing across the levels (section 8) covers the whole path at both grades.

The miss, fill, configuration, event and BIST ports, and the synchronous
``rst_n``, are registered inside the partition and at the top. The wire
between the two registers runs up to 300 um along the row, from the walker
at the centre to an end partition. The top's share of that path is the
clock-to-output of its register (about 110 ps for ``DFFHQNx2`` at SS), the
repeaters and wire along the row (about 300 ps for 300 um) and the skew
between the top's clock and the partition's. The partition's share is one
input buffer, a short wire and the setup of its port register, about 100 ps,
or the clock-to-output of its register and one output buffer, about 160 ps.
The top is given 60% of the cycle (706 ps) as the larger and less certain
share, and the partition keeps 1176 - 706 - 35 = 435 ps. The share is set as a
percentage, so it follows the 10 ns period in ``shift``.

The scan ports are timed in ``shift`` alone, as at the top. The partition's
chains reach the top's scan pins on the south edge below it through one
buffer and about 30 um of wire, so its scan budget is 4.5 ns plus 100 ps.

5.2 Budgets
-----------

The partition's budgets are set in its own sign-off configuration, since its
port limits are not locked. They are given in the following table. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output has a load of
5 fF, as at the top.

===================================================================  ==============  =========
Ports                                                                Budget          Modes
===================================================================  ==============  =========
``l2_*``                                                             520 ps          all
``rst_n``, ``miss_*``, ``fill_*``, ``cfg_*``, ``evt_*``, ``bist_*``  60% of the      all
                                                                     ``clk`` period
``scan_in``, ``scan_out``                                            4.6 ns          ``shift``
===================================================================  ==============  =========

5.3 Clock latency at the links
------------------------------

The budgets above count both ends of a link from the mean clock arrival of
their own level, so they hold in the assembled block only while the top's
tree clocks each partition's pin so that its port registers arrive with the
top's registers on the same links. The difference of the two mean latencies
must stay within 5% of the clock period (59 ps in ``func``, ``capture`` and
``bist``, 500 ps in ``shift``) at each corner. This is the share that
sign-off allows port registers around their own mean at either level, and
it stays well inside the 296 ps that the top's 706 ps share leaves after its
register and the wire along the row. The flat check of section 8 judges it.

6 Exceptions
============

Every exception of the sign-off files is listed in the following table with
the modes in which it applies, its reason and the check or test that covers
it. The same reason stands as a comment above each line in the files.

====  ============================  =============  ========================================  ========================================
ID    Exception                     Modes          Reason                                    Proof or cover
====  ============================  =============  ========================================  ========================================
X1    Case analysis on ``scan_en``  all            The tester holds both for the whole of a  Every mode is timed, so each value of
      and ``scan_mode``                            mode and changes them only between        each control is timed in some mode.
                                                   patterns.
X2    Case analysis on the BIST     ``func``,      The select is 0 whenever the ports are    Bench run ``bist``, which starts BIST
      select (``QN`` of             ``bist``       open and 1 for a whole BIST run. The      under traffic and checks lookups after
      ``u_march.bist_sel``)                        engine sets it only on a start.           it.
X3    False path from ``scan_in``   ``func``,      With ``scan_en`` held low the scan flops  Equivalence and the netlist checks
      (partition) and to            ``capture``,   take ``D``, so ``scan_in`` reaches no     compare the netlists with ``scan_en``
      ``scan_out`` (top). At the    ``bist``       register. Every chain's output is gated   held at 0, which shows that no register
      top, ``scan_in`` carries no                  by ``scan_en``, which the partition's     or output depends on ``scan_in`` and
      delay there and keeps a                      timing view cannot show at the top. The   that ``scan_out`` is 0.
      one-period bound, hold cut                   top's chain 32 starts on ``apb_pclk``,
                                                   so its input is an asynchronous one
                                                   there and keeps a bound.
X4    ``set_max_delay`` of one      all            The resets assert at once through the     Crossings check, scheme ``reset`` in
      core period from ``rst_n``,                  synchronizers' clears and are released    ``func`` and ``bist``. Bench runs
      ``apb_presetn`` and                          by them. The bound keeps the skew to      ``reset_core``, ``reset_apb``,
      ``jtag_trst_n``, hold cut                    every synchronizer within one core        ``reset_jtag`` and ``reset_all``.
                                                   cycle. With ``scan_mode`` set, the
                                                   tester's reset goes straight into the
                                                   reset pipeline.
X5    ``set_max_delay`` of one      ``func``,      Request and acknowledge of the APB        Crossings check, schemes
      core period between           ``capture``,   bridge are toggles into two-flop          ``synchroniser`` and ``qualified``.
      ``apb_pclk`` and ``clk``,     ``bist``       synchronizers. The held command and read  Bench runs ``apb`` and ``reset_apb``.
      hold cut                                     data are sampled at least two core
                                                   cycles after the toggle, so with both
                                                   bounded the data arrives first.
X6    ``set_max_delay`` of one      all            The BIST start request and its            Crossings check, schemes
      core period between                          acknowledge are toggles and done is a     ``synchroniser`` and ``qualified``.
      ``jtag_tck`` and ``clk``,                    level, each into a two-flop               Bench runs ``bist`` and ``reset_jtag``.
      hold cut                                     synchronizer. The fail bits are static
                                                   while the synchronized done selects
                                                   them.
X7    Multicycle N (setup) and      flow files     Free scan controls and scan ports change  Not a sign-off exception. Sign-off times
      N - 1 (hold) on ``scan_en``,  only           at the shift rate. N core cycles stand    these ports at the real shift period in
      ``scan_in`` and ``scan_out``                 in for one 10 ns shift cycle: 8 (9.4 ns)  ``shift``.
                                                   at 850 MHz and 9 (9.47 ns) at 1.052 ns,
                                                   where 8 left ``scan_en`` to
                                                   ``scan_out`` 977 ps short.
X8    False path from               top flow file  ``scan_mode`` only selects the raw        Not a sign-off exception. Sign-off sets
      ``scan_mode``                 only           resets into the synchronizers' clears     ``scan_mode`` by case analysis in every
                                                   and is static in every mode. Timed with   mode.
                                                   its 4.5 ns budget it met the one-period
                                                   reset bound at -3.8 ns, and repair
                                                   spent buffers on a path that never
                                                   toggles.
X9    ``set_max_delay`` of 2 ns     all            The L2 ports close straight from the      Bench runs ``reset_core`` and
      from ``rst_n`` to                            core synchronizer's clear, which the      ``reset_all``, which fail a request
      ``l2_req_ready``                             specification allows 2 ns, within the     accepted from the second edge after
                                                   two edges before a partition could take   ``rst_n`` falls.
                                                   a request in reset.
====  ============================  =============  ========================================  ========================================

No exception cuts a path inside one clock in sign-off, apart from X3, whose
paths start or end at a scan port. There is no multicycle path in sign-off
and no clock group. Every crossing keeps a bound.

The synchronizers and the held data that X5 and X6 cover are listed in the
top's sign-off configuration under ``[[crossing]]``, by register name. They
are given in the following table.

==================================================  ============  ==========================================
Source registers                                    Into          Scheme
==================================================  ============  ==========================================
``u_apb_bridge.request_q``                          ``clk``       synchronizer ``u_request_sync``
``u_apb_bridge.acknowledge_q``                      ``apb_pclk``  synchronizer ``u_acknowledge_sync``
``u_apb_bridge.write_q``, ``index_q``, ``wdata_q``  ``clk``       held, used while ``access_q`` is set
``u_apb_bridge.rdata_hold_q``, ``error_hold_q``     ``apb_pclk``  held, taken when the acknowledge matches
                                                                  the request
``u_tap.request_q``                                 ``clk``       synchronizer ``u_bist_ctrl.u_start_sync``
``u_bist_ctrl.seen_q``                              ``jtag_tck``  synchronizer ``u_tap.u_acknowledge_sync``
``u_bist_ctrl.done_q``                              ``jtag_tck``  synchronizer ``u_tap.u_done_sync``
``u_bist_ctrl.fail_q``, ``any_fail_q``              ``jtag_tck``  held, selected by the synchronized done
``rst_n``, ``apb_presetn``, ``jtag_trst_n``         ``clk``,      reset synchronizers in ``u_reset_ctrl``
                                                    ``apb_pclk``
``rst_n``, ``jtag_trst_n``                          ``jtag_tck``  direct asynchronous clear of the TAP,
                                                                  scheme ``other``
==================================================  ============  ==========================================

In ``shift`` and ``capture`` ``scan_mode`` bypasses the reset synchronizers,
and the resets are listed there with the scheme ``other``.

7 Checks run
============

The constraint files were read by the sign-off command's early run, which
judges the SDC against the limits, the exceptions and what is left
unconstrained in every mode at the slow and fast corners, with ideal clocks.
The runs and their verdicts are given in the following table.

==========================================  ================================  ====================
Level and input                             Checks                            Verdict
==========================================  ================================  ====================
``ctp_slice``, synthesized netlist          lock, sdc, constrained,           pass
                                            exceptions
``ctp_slice``, placed and stitched DEF      lock, placement, sdc,             pass
                                            constrained, exceptions
``ctp_top``, synthesized netlist, with the  lock, sdc, constrained,           pass
partition's placed LEF and timing views     exceptions
==========================================  ================================  ====================

Not yet checked are the crossings, which need a routed layout, the slack of
any mode, and the reference pins that ``at_mean_arrival`` picks once the
clock tree is built.

8 Flat timing and clock skew across the levels
==============================================

8.1 Method
----------

The top netlist is linked with the partition's netlist under each of
``u_slice0`` to ``u_slice3``, and each instance reads the partition's
extracted parasitics. The top's own mode file is read for each of the four
modes, one session for each mode and corner, with the slow corner's Liberty
for SS and the fast corner's for FF. The 5% derate and the 10% derate on the
top's SRAMs come from that file. The partition's SRAM derate and its BIST
select case analysis are not named by the top's files, so the session repeats
them for each instance. The scripts are in ``checks/`` and the
targets are listed in the following table.

=============================  ================================================================
Target                         Check
=============================  ================================================================
``make flat-timing``           Setup and hold WNS and TNS per mode and corner, the worst paths
                               through the partitions' pins, and the unconstrained ends.
                               Fails on a negative slack, an unconstrained end or a missing
                               input.
``make clock-levels``          Clock latency per level and the gap of section 5.3 for each
                               partition. Fails over the budget, or where the top has no tree.
``make vt-share``              Cells by threshold over the top and four partitions. Fails
                               above 32% SLVT.
``make check-top-floorplan``   Outline, partition row and channels, pin edges and slice order,
                               routing layers, and the partition's utilization and aspect.
=============================  ================================================================

The floorplan check holds the outline to within 0.5% of 6:1, every channel
to 12 um, and the placed partition to within 2 points of 53% utilization, the
tolerance of the partition's own check, with no side more than 1.5 times the
other. On the placed top it passed with an outline of 803.52 x 133.92 um
(6.000:1), channels of 4.32, 11.66 and 4.32 um, and the partition at
146.02 x 105.84 um (aspect 1.38) and 53.7%. SLVT cells were 0.4% of 127,658
cells (the top and four copies of the partition).

Each has a ``-bad`` twin that passes only when the check rejects a bad input
from ``tests/cases/``. The twins use a fabric budget of 1100 ps, a netlist
with 71% SLVT cells, a partition clocked 91 ps after the top's link registers,
and two top DEFs made from the placed top with the APB select pin on the east
edge and a 12.32 um channel.

The inputs are chosen by path. The partition comes from the newest full
sign-off run and the top from its routed sign-off run once that exists.
Before that, the top's netlist and parasitics are written from one placed
database (``FLAT_TOP_STAGE``, ``7_detail`` by default), with the parasitics
estimated from the placement. Without the top's tree its clocks are ideal,
and each partition's latency is measured from the input of its root buffer,
whose slew is set to 30 ps. Once the tree is built, the clocks are
propagated and the port budgets count from the mean arrival as in sign-off.

The partition's parasitics were checked in the flat session after the top's
tree. The worst setup path inside ``u_slice0`` at SS had 102.9 ps of slack,
against 105.7 ps in the partition's own sign-off, and the worst hold path at
FF 10.8 ps, as in its sign-off.

An end that ``check_setup`` calls unconstrained is not counted when the clock
of every register that feeds it, or its own clock, is held by case analysis,
when it is an input that nothing reads, or when it is a scan flop's ``SI``
outside ``shift``, where ``scan_en`` is held low. Those ends are listed apart
in each session's ``unconstrained_ends.txt``.

8.2 Results
-----------

The results below rest on the routed top of sign-off run R13 and the
partition of run R14, each with the netlist and parasitics that its sign-off
run extracted. The SRAM views are typical only, so the figures that include
them are estimates. The results are given in the following table, in ps. WNS
and TNS count negative slack only, the link columns give the least slack of
any path through the partitions' pins, and the last column counts the
unconstrained ends.

=========  ======  =========  =========  ========  ========  ==========  =========  ==========
Mode       Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Link setup  Link hold  Open ends
=========  ======  =========  =========  ========  ========  ==========  =========  ==========
func       SS      0.0        0.0        0.0       0.0       +27.4       +89.1      0
func       FF      0.0        0.0        0.0       0.0       +360.5      +38.9      0
shift      SS      0.0        0.0        0.0       0.0       +213.7      +56.1      0
shift      FF      0.0        0.0        0.0       0.0       +320.0      +8.3       0
capture    SS      0.0        0.0        0.0       0.0       +27.4       +89.1      0
capture    FF      0.0        0.0        0.0       0.0       +360.5      +38.9      0
bist       SS      0.0        0.0        0.0       0.0       +27.3       +89.1      0
bist       FF      0.0        0.0        0.0       0.0       +360.5      +38.9      0
=========  ======  =========  =========  ========  ========  ==========  =========  ==========

Outside ``shift`` the 40 scan inputs at the heads of the chains are listed
apart, since ``scan_en`` is held low and nothing reads them. In ``bist`` a
further 1,168 ends are fed only from walker registers whose clock gates the
BIST select holds off.

The clock latency of the same runs in ``func`` is given in the following
table, as the mean and range over every register of each level, and as the
gap of section 5.3.

=========  ======  ===============  ===============  ===============
Level      Corner  Latency (ps)     Range (ps)       Link gap (ps)
=========  ======  ===============  ===============  ===============
top        SS      394.8            358.6 to 433.3   --
u_slice0   SS      359.7            354.8 to 374.2   -22.3
u_slice1   SS      361.4            356.5 to 375.9   -21.0
u_slice2   SS      409.7            404.9 to 424.3   +27.7
u_slice3   SS      381.5            376.7 to 396.0   -0.5
top        FF      233.0            208.7 to 267.6   --
u_slice0   FF      211.3            206.8 to 219.3   -10.7
u_slice1   FF      213.0            208.5 to 220.9   -9.3
u_slice2   FF      244.7            240.2 to 252.6   +22.6
u_slice3   FF      228.9            224.4 to 236.8   +6.9
=========  ======  ===============  ===============  ===============

Every gap is within the 59 ps of section 5.3, the largest being 27.7 ps at
``u_slice2``. The ``apb_pclk`` registers arrive at 390.5 ps (SS), within 5 ps
of the west quarter's core registers, to which their tree is delayed for
``shift``.
