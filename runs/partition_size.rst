.. ============================================================================
.. partition_size.rst  Choice of the ranker size
.. ============================================================================

====================================
Run record: partition size (R1, R2)
====================================

1 Cause
=======

The first synthesis of the partition, with ``RANKER_ENTRIES`` at the planned
32, gave 27,798 cells, 16% over the planned 24,000. The ranker alone was
7,506 cells at 32 entries, and trial synthesis of the ranker at 16, 32 and 48
entries showed about 230 cells an entry.

2 Fix
=====

``RANKER_ENTRIES`` was set to 16, the lowest value that the requirements
accept, which brings the partition nearest 24,000 cells. No function was
added or removed. The partition's core was sized again by the floorplan
script for 53% utilization.

3 Figures
=========

The figures before and after are given in the following table. They come
from ``make slice`` and ``make report-modes``.

==========================  ===============  ===============
Item                        32 entries (R1)  16 entries (R2)
==========================  ===============  ===============
Cells after synthesis       27,798           24,504
Registers                   5,355            4,688
Cells placed                n/a              25,797
Core (um)                   149.0 x 103.7    146.0 x 105.8
Utilization                 54.0%            53.9%
Setup WNS, func (ps)        +35              +31.2
SLVT share, placed          0.6%             0.4%
==========================  ===============  ===============

Lines from the synthesis log of R2::

  Note: [FLOW-040] 24504 cells, 4688 of them registers, area 7069.6; the
  clock of 1176 ps is met with 3 ps to spare

4 Not checked
=============

Timing is with ideal clocks and placement parasitics. No clock tree, routing
or extraction was run on the partition in these runs.
