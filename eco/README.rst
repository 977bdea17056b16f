.. ============================================================================
.. README.rst  Metal-only ECO 1 of release 1.2, kept for reference
.. ============================================================================

=====================
ECO 1 (release 1.2)
=====================

ECO 1 is the metal-only change of release 1.2 on the routed top of release
1.1: the per-partition prefetch disables and the ID 0x4354_5002, placed in
36 spare cells. Its function is in the RTL from release 2.0 on, and the
layouts built since then do not need it.

The files are those of commit 49dbc3b, unchanged, and they run at that
commit, where the Makefile includes ``eco/eco1.mk``:

=====================================================  ==========================================
File                                                   Content
=====================================================  ==========================================
``eco/eco1.patch``                                     RTL, bench and design description change
``eco/eco1.mk``                                        Patched sources, synthesis, layout and runs
``eco/eco1.tcl``                                       Metal-only change on the routed top
``eco/eco1_settings.tcl``, ``eco/eco1_timing.tcl``     Its settings and timing reports
``signoff/ctp_top_eco1.toml``                          Its sign-off configuration
``tests/cases/eco1_dr16_bad/lagging_enable.patch``     Failing case of its DR-16 runs
=====================================================  ==========================================

At later commits nothing includes them: they are neither built nor run by
``make``, ``make signoff`` or the CI.
