.. ============================================================================
.. lane_01.rst         First lane placement and the lane outline
.. ============================================================================

=======================================
Run lane-01: first placement of a lane
=======================================

1. Purpose
==========

The lane was synthesized and placed once its RTL elaborated, to replace the
plan's estimate of the lane outline (22,000 instances, about 48 x 111 um)
by figures from the design.

2. Synthesis
============

The first synthesis gave 13,804 cells, 2,606 of them registers, and
2,064 um2 of cell area. Swapping every flop for its scan twin adds about
0.073 um2 a flop, so 190 um2. Timed without wires, the netlist missed
ck_core by 47 ps on the differentiator products, from ``u_coef.tap_q[31]``
to ``u_diff.g_sample[1].high_q[1][23]``.

3. Outline
==========

The width stays at the slice pitch. The height was set so that the placed
cells, repair buffers included, fill 58% of the core, as the following
table derives.

=====================================  ============
Item                                   Value
=====================================  ============
Synthesized cell area                  2,064 um2
Scan flops                             190 um2
Repair allowance (8%)                  180 um2
Core at 58%                            4,190 um2
Core width (851 sites)                 45.95 um
Core height (339 rows)                 91.53 um
Die                                    48.006 x 93.69 um
=====================================  ============

4. Result
=========

The placed lane met ck_core at the slow corner with ideal clocks. Hold at
the fast corner is not yet repaired, which the clock tree stage does.

The following table compares the run with the figures before it: the
plan's estimates, and for setup slack the estimate of synthesis.

===========================  ==========  ============
Figure                       Before      lane-01
===========================  ==========  ============
Instances                    22,000      14,657
Die                          48 x 111    48 x 93.7 um
Utilization after placement  58%         56.9%
Worst setup slack (SS)       -47 ps      +5.0 ps
Worst hold slack (FF)        not given   -33.5 ps
===========================  ==========  ============

The SLVT share of this run was not recorded. Run lane-02 gave 18.0%.

5. Not checked
==============

Routing, clock tree and parasitics from extraction were not run. The
figures rest on placement estimates of the wires.
