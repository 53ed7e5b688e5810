.. ============================================================================
.. top_22.rst          Rebuild, static IR drop and the flat IR check
.. ============================================================================

===================================================
Runs lane-09 and top-22: rebuild and static IR drop
===================================================

1. Rebuild
==========

Both levels were rebuilt from commit 4a38b5b in an empty build folder, at
eight threads, and both sign-off runs were repeated with ``--record``. The
lane's sign-off passes again (run lane-09) and the top's passes 28 checks
and fails the static IR drop (run top-22s). The routed top DEF has the same
hash as the one that the sign-off read, and every recorded figure equals
that of runs lane-08 and top-21s.

2. Cause of the IR miss
=======================

The sign-off command's report places the worst point of each rail inside a
lane::

    fail drop/VDD: 3.4639 % (at most 2), 24.2 mV at u_lane2 (172.254, 64.156)
    fail drop/VSS: 3.5344 % (at most 2), 24.7 mV at u_lane4 (276.03, 64.142)

Its voltage file holds one node for each lane, near the lane's centre, and
its current file shows where the lane's current enters the top grid. In
lane 2 the 18 M5 to M6 vias on the two M6 straps beside the row at
y = 64.156 um carry 68% of the lane's 20.7 mA, up to 1.3 mA each, while the
vias more than 40 um from that row carry at most 18 uA. The command
therefore draws each lane's 14.4 mW on one row of nodes across the lane's
middle. In the lane the cells draw that current over the whole outline,
through all 198 M5 to M6 vias of each rail. Each such via has two cuts of
11.8 ohm, so a via that carries 1.3 mA already drops 7.7 mV. Under the same
analysis the top's own cells read at most 13.1 mV (1.87%), inside the top's
2% share.

The item stays open in signoff/pending as a fault of the command
(``tool:``). A denser grid over the lanes would have to carry a whole
lane's current through the few vias beside that row, which the real lane
never draws there.

3. Flat IR check
================

The project's own check (``make top-flat-ir``) writes one DEF in which each
lane instance is replaced by the lane's cells and supply wiring, gives each
cell the power of its level's sign-off run on the workload, adds the
specification's SRAM figures, and solves both rails fed over the top's M9
pins, in the place-and-route tool's solver. Resistances are those of the
platform's RC settings, and M8 and M9 take M7's sheet resistance. The same
script in OpenROAD, whose solver the sign-off command runs, read 1.85% on
VDD and 1.75% on VSS. It was seen to fail on a lane power table of
three rows (``tests/cases/flat_ir/lane_partial.tsv``), which leaves 347,608
instances without power.

The table compares the figures of both analyses on the same layout.

===============================  ====================  ====================
Figure                           Sign-off, top alone   Flat check
===============================  ====================  ====================
Power                            199.86 mW             199.86 mW
Worst drop, VDD                  3.46% (24.2 mV)       2.03% (14.2 mV)
Worst drop, VSS                  3.53% (24.7 mV)       1.85% (12.9 mV)
Worst point                      lane 2, lane 4        top cells beside
                                                       lane 0
Worst in the lanes' cells        (one node a lane)     0.88% VDD, 0.82% VSS
Limit                            2% (top's share)      3% (both levels)
===============================  ====================  ====================

4. Not checked
==============

The flat check draws each SRAM's power at its centre, as the sign-off
command does, and the SRAMs have typical views only, so both drops are
estimates. Current density is not judged.
