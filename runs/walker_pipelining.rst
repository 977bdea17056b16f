.. ============================================================================
.. walker_pipelining.rst  Timing of the walker's picks
.. ============================================================================

===================================
Run record: walker pipelining (R5)
===================================

1 Cause
=======

After the strip fix the top still missed the core clock by 118 ps at
placement and 130 ps at global route. The worst paths were the fill bus's
next-entry pick (about 40 gates), the entries' state and free count behind
the prefetch room flag, and the fabric port's round-robin pick from the
entries' valid bits to the request address register.

2 Fix
=====

The round-robin pick was made log-depth, the fill bus registers its candidate
vector a cycle ahead, the merge test keeps the terms that only a decided
message can change in registers, the free count and room flags are
precomputed for each possible step, and the fabric port registers its pick
before the 32-way line mux. The message, request and fill rates are
unchanged. A miss gains up to three cycles of latency.

3 Figures
=========

The walker's worst setup slack is given in the following table.

=============================  ============  ============
Stage                          Before (ps)   After (ps)
=============================  ============  ============
Placement                      -117.8        +127.7
Global route                   -129.5        +106.4
Endpoints under +60 ps         78            0
=============================  ============  ============

4 Not checked
=============

Hold, the fast corner and equivalence of the walker alone were not run. The
added latency lowered the workload's lookups per 1,000 cycles by 1 to 4%
(see the README's open items).
