.. ============================================================================
.. top_05.rst          Scan chains by clock domain, bus gating in place
.. ============================================================================

=========================================================
Runs top-04 to top-06: chains by domain and bus gating
=========================================================

1. Causes
=========

Run top-03 showed two faults of the flow.

The chains were cut by location alone, so a chain could pass from a ck_tx
flop to a ck_div2 flop. The functional constraints leave scan_en free in
the flow, so that link was timed between asynchronous clocks::

    Startpoint: u_through_bus.u_rst_sync.stage2_q$_DFF_P_ (ck_tx)
    Endpoint: u_output_stage.out_data_q[142]$_DFF_P_ (ck_div2)
                                   -176.19   slack (VIOLATED)

The through-bus regions held the stage flops but not the reset gates in
front of their D pins. Those gates sat mid-die, so the east reset and the
data both ran to the middle and back (top-04, -867 ps).

2. Fixes
========

The stitching hook now groups scan flops by the clock that reaches them:
each ck_smp clock and ck_tx get chains of their own, and the synchronous
ck_core, ck_div2 and ck_div4 flops share the rest, in proportion to their
count. At the top this gives seven chains of 804 or 805 flops and one ck_tx
chain of 773. In the lane it gives one ck_smp chain of 479 flops and five
of 445 or 446.

The floorplan script also puts the gate that drives each stage flop's D pin
into that stage's region.

3. Result
=========

Runs top-04 and top-05 used the private SDC of run top-03. Run top-06 used
the committed functional SDC, whose scan_en fault is back in its worst path.

=====================  ==========  ==========  ==========  ============
Figure                 top-03      top-04      top-05      top-06
=====================  ==========  ==========  ==========  ============
Worst setup slack      -345.5 ps   -866.8 ps   -660.9 ps   -1,042.8 ps
ck_tx                  -258.9 ps   -866.8 ps   -314.8 ps   -1,042.8 ps
ck_core                -345.5 ps   -506.1 ps   -660.9 ps   -517.8 ps
ck_div2                -176.2 ps   -28.5 ps    -95.6 ps    -154.8 ps
ck_div4                -270.8 ps   -83.9 ps    +35.4 ps    -150.2 ps
Total negative slack   -26.4 ns    -34.6 ns    -26.6 ns    -761.0 ns
Worst hold (FF)        -6.8 ps     -3.0 ps     +2.2 ps     -5.8 ps
Cells                  52,699      51,927      51,107      51,667
=====================  ==========  ==========  ==========  ============

The scan link across clocks is gone from every report. In top-05 the ck_tx
worst path is the bus itself, stage 1 to stage 2 over 450 um, built from
BUFx2 slew buffers at placement; repair after the clock tree is expected to
size it up. The ck_core and ck_div2 worst paths are RTL paths that cross the
die in one cycle (decimator wrap and capture read), and the RTL changed
between these runs.

4. Not met
==========

Run top-06 is the record of the committed flow and constraints. It fails
the 52% utilization of the top region (64.5%), because timing-driven
placement still adds about 1,900 um2 of buffers against the missed paths,
and its worst setup slack is far from the -47 ps target. Routing, clock
tree and extraction were not run.
