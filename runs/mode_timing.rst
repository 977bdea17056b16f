.. ============================================================================
.. mode_timing.rst  Placed timing of both levels in every mode
.. ============================================================================

==========================================
Run record: mode timing at placement (R6)
==========================================

1 Cause
=======

The flow repairs timing against its own constraints, in which the scan
controls are free and eight core cycles stand in for one shift cycle. Its
report therefore shows paths that sign-off never times (scan enable to scan
out against eight core cycles, and scan inputs with their 4.5 ns budget
against the core clock), and it cannot show each mode's case analysis.

2 Fix
=====

``make report-modes`` times the placed database of each level in each
sign-off mode with that mode's own constraints, one session a mode, since
constraints read later add to the earlier ones. A first version ran the four
modes in one session and reported -3.65 ns in shift, capture and bist from
the shift mode's scan input delays, which is the reason for the separate
sessions.

3 Figures
=========

The placed setup and hold at SS of commit 49a9dcd and later are given in the
following table, in ps.

===========  ========  =========  =========  =========  =========
Level        Mode      Setup WNS  Setup TNS  Hold WNS   Hold TNS
===========  ========  =========  =========  =========  =========
ctp_slice    func      +31.2      0          -6.4       -638.1
ctp_slice    shift     +205.7     0          -6.3       -528.6
ctp_slice    capture   +31.2      0          -6.4       -638.1
ctp_slice    bist      +31.2      0          -6.4       -638.1
ctp_top      func      +31.5      0          -6.2       -717.5
ctp_top      shift     +215.2     0          -5.8       -657.0
ctp_top      capture   +31.5      0          -6.2       -717.5
ctp_top      bist      +31.5      0          -6.2       -717.5
===========  ========  =========  =========  =========  =========

The top was placed again once the partition's views came from its routed
database (R10, commit b86f1d8). Its setup WNS is then +29.1 ps in ``func``,
``capture`` and ``bist`` and +203.8 ps in ``shift``, with hold at -6.5 ps
before repair.

4 Not checked
=============

These are ideal clocks with placement parasitics. Hold is before any hold
repair, which comes after the clock tree. The fast corner was not timed. The
top's figures rest on the partition's abstract and on typical-only SRAM
views, so they are estimates.
