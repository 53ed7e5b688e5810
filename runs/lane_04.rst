.. ============================================================================
.. lane_04.rst         Outlines derived from the netlist at each build
.. ============================================================================

==========================================================
Runs lane-03 to top-09: outlines that follow the netlist
==========================================================

1. Cause
========

The RTL package now builds the differentiator at 12 taps
(``DIFF_TAPS_BUILD``). The lane grew from 13,916 to 17,983 synthesized
cells and from 2,706 to 3,453 registers, and in the fixed outline of run
lane-01 the placed lane came out at 73.3% utilization (run lane-03), over
the 58% target.

2. Fix
======

Neither outline is typed into the settings any more. Before the floorplan
is made, a hook derives it from the netlist by the rule of run lane-01:

- Lane: the width stays at the slice pitch (851 sites), and the height is
  the fewest rows that hold the cell area, flops at scan size and 8% for
  repair, at 58%.
- Top: the width is eight lane widths, seven 4 um channels and two 44 um
  shoulders. The height is 8 south rows, the lane height and a band that
  brings the top's region to 52% by the same rule with the macro
  footprints added, and never less than 10 um.

A build at any DIFF_TAPS from 6 to 12 so gets its own outlines with no
edit.

3. Result
=========

The outlines and results at 12 taps are given in this table.

=========================  ==================  ==================
Figure                     lane-03 / top-07    lane-04 / top-09
=========================  ==================  ==================
Lane die                   48.0 x 93.7 um      48.0 x 122.0 um
Lane utilization           73.3%               56.3%
Lane worst setup (SS)      -2.2 ps             +12.1 ps
Top die                    502.2 x 110.2 um    502.3 x 136.6 um
Top region utilization     not checked         58.0%
Top worst setup (SS)       -696.8 ps           -1,131.7 ps
=========================  ==================  ==================

At the top the band came out at its 10 um floor: the taller lanes alone
give the shoulders enough room for the top's cells at 52% before repair.
The placed region is at 58% because repair again spent about 1,900 um2 on
the paths of run top-01 that cross the die in one cycle.

4. At 8 taps
============

Runs lane-05 and top-10 repeat the two levels at the planned 8 taps, from
a copy of the RTL whose package sets ``DIFF_TAPS_BUILD`` to 8. The outlines
come out close to the hand derivation of run lane-01: 343 rows against 339,
with 100 more registers in the RTL since.

=========================  ==================
Figure                     lane-05 / top-10
=========================  ==================
Lane die                   48.0 x 94.8 um
Lane utilization           56.1%
Lane worst setup (SS)      +17.6 ps
Lane SLVT share            17.6%
Top die                    502.3 x 111.5 um
Top region utilization     64.7%
Top worst setup (SS)       -715.9 ps
Top SLVT share             16.0%
=========================  ==================

5. Not checked
==============

The top's worst setup slack moves by several hundred picoseconds between
runs while the scan enable fault of the constraints (see ``top_01.rst``)
stands, so the two top runs do not rank the outlines.
