.. ============================================================================
.. top_14.rst          First routed top and its clock muxes
.. ============================================================================

==============================================
Run top-14: the top through detailed routing
==============================================

1. Flow
=======

Run top-14 took the placement of run top-13 through the clock tree,
repair at both corners, global and detailed routing and the GDS merge,
with the settings of the routed lane (run lane-07). Two hooks are the
top's own. Before the tree is built, the clock pins of the six SRAMs are
taken off the net, because the tree builder would put them on the macro
tree with the lanes. After the tree, each pin joins the leaf net of the
nearest register on its own clock, which is a register that stands beside
the macro::

    [INFO FLW-0963] u_capture.u_capture_west.u_ram/clk on clknet_leaf_44__09750_,
                    1.0 um from u_output_stage.low_q\[97\]$_DFF_P_

The ck_core tree balances the top's registers against the lanes' clock
pins with the lanes' insertion delay from their Liberty view (203 to
215 ps at SS), so the pins of the lanes are reached early::

    [INFO CTS-0901]  Latency 181.9 - 407.1 ps, skew 225.2 ps
    [WARNING CTS-0928] By the timer the registers of ck_core lie 79.5 ps apart

2. Findings
===========

Repair after global routing cut 10,587 nets that no limit named as too
long, with 28,586 buffers. That repair is now skipped
(``SKIP_INCREMENTAL_REPAIR``). Setup is repaired once the tree is built,
and hold again on the global routes in both modes (``shift_hold.tcl``).

Global routing ended with 6,363 tracks over the derated capacity on 6,129
gcell edges, almost all in the band, and real tracks free on each. The
tightest area was at 119% of what detailed routing can fill. Detailed
routing then ended with no violation in 23 seconds.

The worst ck_tx path was a bus input with 17 hold buffers (650 ps) in
front of its stage 1 flop. The tree builder had copied the ck_tx clock mux
to the leaves, so in shift mode scan_clk reached each copy through a data
net of ten slew buffers, and the bus flops were clocked 180 ps after the
mean arrival that the shift budgets count from. The hold repair in shift
mode then padded every bus input::

    u_through_bus.u_stage_west.data_q[69]/D   scan_clk   hold -66.6 ps (after repair)
    tx_in_data[122] -> u_stage_west.data_q[122]  ck_tx   setup -348.7 ps

The clock muxes are now held whole (dont_touch in ``pre_cts.tcl``) so
that the scan clock enters each tree at its root.

The final report stopped on the platform's zero resistance of M8 and M9
(PSM-0021). ``final_report.tcl`` sets them to the extraction rules'
values.

3. Result
=========

The figures are from extracted parasitics of the routed top, functional
mode, setup at SS and hold at FF.

=============================  ============
Figure                         top-14
=============================  ============
ck_core worst slack            -326.1 ps
ck_tx worst slack              -348.7 ps
ck_div2 worst slack            +13.8 ps
ck_div4 worst slack            +213.4 ps
Total negative slack           -55.6 ns
Worst hold (FF)                +5.3 ps
Hold buffers (tree, shift)     2,491, 5,329
Global route over derated      6,363 tracks
Router violations              0
Cells                          64,121
Cell area                      8,813.7 um2
=============================  ============

The worst ck_core path is the capture read control of run top-13
(``u_capture.read_stage_q[3]`` to ``west_word_q``, 292 um), which the RTL
has since split into one copy for each macro. Next come the decimator
pair adders behind the gather (-151 ps, 192 um, 509 ps of logic) and the
estimator's sample select (-123 ps).

4. Not checked
==============

Sign-off was not run on this layout. The figures rest on the lane
abstract and the SRAMs' single timing view, so they are estimates.
