.. ============================================================================
.. top_08.rst          Top placement without timing-driven placement
.. ============================================================================

=================================================
Run top-08: placement without timing weighting
=================================================

1. Question
===========

Timing-driven global placement added about 1,900 um2 of buffers in every
top run, which put the top's own region at 64% to 67% against its 52%.
Run top-08 repeats run top-07 (same netlist, constraints and floorplan)
with timing-driven global placement turned off (``GPL_TIMING_DRIVEN = 0``),
to see whether that area buys timing.

2. Result
=========

The two runs compare as follows.

=====================  ============  ============
Figure                 top-07        top-08
=====================  ============  ============
Worst setup slack      -696.8 ps     -1,283.0 ps
Total negative slack   -537.2 ns     -1,593.8 ns
ck_core                -529.6 ps     -1,191.7 ps
ck_div2                -189.3 ps     -610.6 ps
ck_div4                -7.2 ps       -820.8 ps
Worst hold (FF)        -3.8 ps       -0.3 ps
Cell area              6,722 um2     5,761 um2
Cells                  52,112        43,329
=====================  ============  ============

3. Decision
===========

Timing-driven placement stays on. It costs 14% of cell area but halves the
worst slack and recovers ck_div4 almost entirely. The area will come back
when the paths that cross the die in one cycle get pipeline stages in the
RTL, because most of the buffers sit on those paths.

4. Not checked
==============

One seed was run for each setting, so the figures carry the usual spread
of a few percent of the period between placements.
