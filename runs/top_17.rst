.. ============================================================================
.. top_17.rst          Denser mesh, ten chains and the signed-off layout
.. ============================================================================

=============================================================
Runs top-17 to top-19: mesh, bus height and setup margin
=============================================================

1. Changes
==========

Three faults of the sign-off of run top-15 were taken up in the layout:

- Static drop read 2.01% on VDD and 2.14% on VSS, against the top's 2%.
  The M8 and M9 mesh pitches are halved to 10 um and 12.5 um
  (``pdn.tcl``).
- The clock pins of estimator macro 0 had joined a ck_div4 leaf net 132 um
  away, whose slew rose to 557 ps. Each SRAM now gets its own copy of the
  leaf buffer of its nearest register, placed at its clock pins
  (``post_cts.tcl``).
- Setup missed by 0.05 ps. Setup is repaired once more on the global
  routes (``global_route.tcl``).

Run top-17 carried these in a copy of the work folder. The RTL then gave
the top ten scan chains of its own, and runs top-18 and top-19 rebuilt
both levels.

2. Findings
===========

The first build on ten chains stopped in global routing with 51 gcell
edges short of tracks, the tightest at 163% between the west capture
macro and lane 0, where the through-bus crossed the capture macro's pin
channel on M6. The router reported its tightest area at (45.6, 98.0) to
(47.9, 100.3) um, at 163% of what detailed routing can fill, and stopped
with an error for congestion.

The bus strips and the heights of the bus bits now stay below the lowest
shoulder macro (strips of 8.1 by 53.8 um), and global routing ended with
all edges within their real tracks.

Detailed routing of run top-18 then stopped at 86 violations along the
pin edge of the west capture macro, which the wires of the outer macro
column cross::

    [WARNING DRT-9910] 86 violations are left after 6 rounds; this call does
                       not close the route.

A second routing call, which goes on from the first call's wires, closed
them (``detail_route.tcl``). It runs only while the report lists
violations.

Run top-18 missed ck_core by 40.6 ps on the decimator's outer sums, local
paths of 550 to 600 ps of logic. Repair after the tree had left them at
+30.8 ps on placement estimates, and the global routes of the band read
-57.5 ps. Run top-19 repairs setup to a margin of 30 ps, which left the
global routes at -22.2 ps and the routed top at -7.7 ps.

3. Result
=========

The figures are from the flow's report on extracted parasitics,
functional mode, setup at SS and hold at FF.

=============================  ============  ============  ============
Figure                         top-17        top-18        top-19
=============================  ============  ============  ============
Scan chains of the top         8             10            10
ck_core worst slack            +13.7 ps      -40.6 ps      -7.7 ps
ck_div2 worst slack            +93.6 ps      +59.6 ps      +110.8 ps
ck_tx worst slack              -15.3 ps      +9.0 ps       +18.9 ps
ck_div4 worst slack            +200.5 ps     +171.8 ps     +196.6 ps
Total negative slack           -144.5 ps     -393.1 ps     -18.1 ps
Worst hold (FF)                +11.4 ps      +14.7 ps      +14.5 ps
Global route over derated      4,160 tracks  3,687 tracks  4,522 tracks
Router violations              0             0 (2 calls)   0
Cells                          63,282        68,800        67,848
Cell area                      8,508.6 um2   9,141.6 um2   9,065.2 um2
=============================  ============  ============  ============

The ck_core tree of run top-19 reaches the lanes' pins at 235 ps and the
top's registers at 455 ps, and the timer puts the registers 74.9 ps
apart. At placement the top region stands at 53.3%, and the floorplan
check passes with ten chains. Repair and hold buffers take it to 58.2%.

4. Sign-off of top-19
=====================

The whole sign-off of run top-19 ended with SIGNOFF FAIL, 26 checks
passed. Static drop, clocks, DRC, LVS, routing, equivalence, gate-level
simulation, mutants and power passed, and its figures stand in
``runs/signoff.csv``. The failing checks are listed in this table.

==========  ================================================================
Check       Figure
==========  ================================================================
slack       setup/func/SS -0.41 ps, ``u_decimator.g_unit[7]...pair5_q[0]``
            to ``outer_q[18]``, 1 of 18,022 endpoints
electrical  slew on the scan_mode net, 357 ps at ``u_lane0/scan_mode``
            (limit 252) and 418 ps at the ck_div4 gate's SE pin (limit 320)
levels      no run of the lane has judged the lane GDS that was rebuilt
            from the frozen RTL
==========  ================================================================

Hold came out at +2.9 ps, the workload power at 84.8 mW, and the wire at
1,234,830 um.

scan_mode is a constant under case analysis in both modes, so the flow's
timer checks no slew on its nets, and repair left them as placed. On the
routed top-19, a repair with that case analysis lifted inserted 4 buffers
and resized 2 cells. Run top-20 made the same repair after the tree in the
flow, where it also buffered 46 other nets that it took for long wires,
and global routing then stopped with 321 gcell edges short of tracks, the
tightest at 160% where the bus enters lane 0 from the west shoulder. The
change was taken back, so the scan_mode slew stays open.

5. Not checked
==============

The lane was not signed off on its rebuilt GDS here. Power and slack rest
on the lane abstract and on the SRAMs' typical view, so they are
estimates.
