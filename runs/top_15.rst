.. ============================================================================
.. top_15.rst          Routed top on the frozen RTL and its sign-off
.. ============================================================================

======================================================
Runs top-15 and top-16: the routed top and sign-off
======================================================

1. Changes
==========

Run top-15 rebuilt both levels from the frozen RTL, in which each capture
macro has its own copy of the read load enable and slot, and from the
constraints that bound scan_en into every clock in the flow. The layout
changes against run top-14 are these:

- The clock muxes are held whole, so the scan clock enters the ck_core
  and ck_tx trees at their roots (``pre_cts.tcl``).
- The final report sets the resistance of M8 and M9
  (``final_report.tcl``).
- The router's own repair after global routing is skipped.

Run top-16 repairs setup once more on the global routes, within
incremental routing, before the hold repair of both modes
(``global_route.tcl``).

2. Clock tree
=============

With the muxes at the roots, the ck_core tree is one level deeper. The
lanes' pins are reached at 300 ps, and the top's registers at 530 ps,
which the lanes' own 203 to 215 ps bring level with the lanes' registers::

    [INFO CTS-0901]  Latency 299.7 - 531.9 ps, skew 232.2 ps
    [WARNING CTS-0928] By the timer the registers of ck_core lie 94.6 ps apart

In shift mode the bus flops now follow the mean arrival, and the bus
inputs need no hold buffers in front of their first stage.

3. Sign-off of top-15
=====================

The whole sign-off ran on top-15. Its failing items are listed in this
table.

==========  ================================================================
Check       Figure
==========  ================================================================
slack       setup/func/SS -0.05 ps, ``u_decimator.g_unit[0]...inner_q[2]``
            to ``u_output_stage.out_data_q[129]``, 1 of 18,022 endpoints
electrical  slew 557 ps (limit 320) on ``clkbuf_leaf_0__09753_``, the
            ck_div4 leaf that the clock pins of estimator macro 0 had
            joined, 132 um from the macro
==========  ================================================================

The leaf of the nearest ck_div4 register stood 132 um from the west
register file, whose two clock pins then hung on the end of a long leaf
net. ``post_cts.tcl`` now gives each SRAM a copy of that leaf buffer,
placed at the macro's clock pins and fed from the leaf's own input.

4. Result
=========

The figures are from extracted parasitics of the routed tops, functional
mode, setup at SS and hold at FF, as the flow's report gives them.

=============================  ============  ============
Figure                         top-15        top-16
=============================  ============  ============
ck_core worst slack            +0.9 ps       +16.1 ps
ck_div2 worst slack            -17.2 ps      -9.9 ps
ck_tx worst slack              -11.8 ps      -6.3 ps
ck_div4 worst slack            +202.8 ps     +171.3 ps
Total negative slack           -326 ps       -73 ps
Worst hold (FF)                +12.7 ps      +9.6 ps
Hold buffers (tree, routes)    3,143, 7,029  not recorded, 6,891
Global route over derated      5,409 tracks  4,472 tracks
Router violations              0             0
Cells                          66,879        67,054
Cell area                      8,693.8 um2   8,784.9 um2
Top region utilization         56.6%         57.0%
=============================  ============  ============

Sign-off read -0.05 ps where the flow's report read -17.2 ps on the same
endpoint. The worst ck_div2 path is the decimator's inner sum into the
output stage, and the worst ck_tx path a stage 2 flop to its output port.

5. Not met or not checked
=========================

The floorplan check fails on the chain length: the top's 8,008 scan flops
on eight chains give 1,033 and 1,034 flops on the seven synchronous
chains, and the specification allows 1,000. Even eight equal chains would
hold 1,001. About 10,000 hold buffers, most of them on scan links in
shift mode, take the top region from 51.4% at placement to 57%. Run top-16
was made in a copy of the work folder while sign-off read top-15, and
was not signed off itself.
