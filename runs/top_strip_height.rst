.. ============================================================================
.. top_strip_height.rst  Height of the top's south strip
.. ============================================================================

=====================================
Run record: top strip height (R3, R4)
=====================================

1 Cause
=======

With the south strip at 17.28 um the walker either stretched along the strip
(344 um long at a placement density of 0.55), which cost timing, or, packed
at a density of 0.75, overflowed the horizontal layers just east of the
centre channel at global route. The placement picture showed the walker's
cells in a thin band on both sides of the channel macros.

2 Fix
=====

The strip was raised to 21.60 um and the M8 strap pitch halved to 12.5 um, so
that two strap pairs cross the strip. The 6:1 outline then grew by 26 um in
width.

3 Figures
=========

The figures at global route are given in the following table.

=====================  =================  =================
Item                   17.28 um (R3)      21.60 um (R4)
=====================  =================  =================
Walker WNS (ps)        -239.8             -129.4
Overflowed tracks      284                81
=====================  =================  =================

4 Not checked
=============

The remaining 81 tracks were not taken further at the time, because the
walker's own logic depth was the larger fault (see *Walker pipelining*).
Detailed routing has not been run on the top.
