.. ============================================================================
.. top_30.rst          Outline from the release 1.1 repair share
.. ============================================================================

==================================================
Run top-30: outline from the measured repair share
==================================================

1. Change
=========

The outline takes the repair share that run top-29 measured, 55.5%, at
52% of the top's region::

    [INFO FLW-0942] top outline: region 24850 um2, 9261 sites by 531 rows, die 0 0 502.254 145.530

The die is 73,093 um2, 814 um2 under run top-26's. Everything else was as in
run top-29.

2. Results
==========

The routed top met setup (+10.8 ps) and hold (+12.3 ps) in the flow's
report, with 56,861 instances, 7,835 um2 of cells and 25,697 added buffers
(3,745 of them hold buffers, 2,471 on the through-bus). Detailed routing
ended with no violation. Global routing ended 9,903 tracks over the adjusted
capacity, against 6,683 at 537 rows.

A quick sign-off run (``--only slack,electrical``) failed on two items::

    fail slew/func/SS: 9 pins over; worst u_clock_reset.u_divider.g_div4.u_gate_div4.u_icg/SE 0.4675 ns (at most 0.32)
    fail hold/shift/FF: -0.007338 ns (at least 0), tx_in_data[195] to u_through_bus.u_stage_west.data_q[195]$_DFF_P_/D

The scan_mode net drove both clock muxes and both divider gates from one
BUFx2, and the ECO of release 1.0 had moved the gates' SE pins onto it. In
release 1.1 the ck_div4 gate stands 150 um east of the muxes, beside the
estimator, so the moved pins made the net long. The case analysis on
scan_mode hides that net from repair. The shift-mode hold miss is one bus
input that the repair on global routes had left within 15 ps, and that
detailed routing took below zero.

An ECO that ran the whole design's slew repair on the routed database was
tried and dropped: it added 1,338 buffers on long wires and left the
parasitics it had read stale, so the shift-mode hold that followed it read
-334 ps.

3. Band height
==============

The same flow with a taller band, 553 rows and a die of 76,077 um2 (run
top-30x, over the specification's outline goal of 74,000 um2), ended global
routing 1,238 tracks over, with the tightest area in the west bus strip
rather than the band. The overflow of the band therefore falls with its
height, and no outline within the goal reaches zero. The table gives the
three outlines.

=====  ==========  ===========  ===================
Rows   Die, um2    Overflow     Run
=====  ==========  ===========  ===================
531    73,093      9,903        top-30
537    73,907      6,683        top-29
553    76,077      1,238        top-30x
=====  ==========  ===========  ===================

4. Fixes for the next run
=========================

The scan_mode net is repaired after the tree with its case analysis lifted
(the repair of case-analysis port nets, a layout hook of the team tools),
and the ECO no longer moves the divider gates' SE pins. The ECO first
repairs shift-mode hold on the extracted wires, before any other edit.
