.. ============================================================================
.. top_01.rst          First top placement with eight lane abstracts
.. ============================================================================

==================================
Run top-01: first top placement
==================================

1. Setup
========

The top was synthesized with the lane as a black box timed by its slow
abstract, then placed with eight lane abstracts from run lane-01. The die is
502.2 x 110.16 um: eight lanes at the slice pitch with 4 um channels, a
45 um shoulder at each end for the six SRAM macros and a 12 um band above
the lanes.

The first synthesis gave 26,013 cells, of which 8 are lanes and 6 macros,
6,248 registers and 3,853 um2 of standard-cell area.

2. Result
=========

Placement ran through, but ck_tx missed by 876 ps and ck_core by 379 ps.
Timing-driven global placement then spent 1,999 um2 (43%) on buffers, and
the top's own region came out at 66.7% against its 52%::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 1999.472 um^2 (+43.35%)

3. Diagnosis
============

The failing paths fall into four groups.

=====  ==========================================  ========  ===============
Group  Path                                        Slack     Owner
=====  ==========================================  ========  ===============
1      scan_en to the SE pins of ck_tx flops       -876 ps   constraints
2      decimator unit 0, centre tap to inner sum   -379 ps   RTL
3      estimator RAM read to its 48-bit adder      -557 ps   RTL, floorplan
4      through-bus stage 1 to stage 2, mid-die     -903 ps   floorplan
=====  ==========================================  ========  ===============

Group 1 is a constraint fault. The functional SDC times scan_en against
ck_core, and the scan swap ties every SE pin to it, so ck_core is timed
into the asynchronous ck_tx and ck_smp domains with a 58 ps window::

    Startpoint: scan_en (input port clocked by ck_core)
    Endpoint: u_through_bus.u_stage_east.data_q[319]$_DFF_P_
                                   -875.98   slack (VIOLATED)

Group 2 is the wrap of the decimator. Unit 0 takes samples of lanes 4 to 7
of the previous frame, so its inputs come from across the die in one
ck_core cycle, and six slew buffers in a row take 390 ps.

Group 3 is a ripple-carry accumulate behind an SRAM read in one ck_div4
cycle. The two estimator macros stand in opposite shoulders, as the plan
places them, while their datapath is shared.

Group 4 is the through-bus. Nothing held its stages to their ends, so the
placer put both stages near the middle and the bus ran across the die
twice.

4. Follow-up
============

Runs top-02 to top-05 took up groups 1 and 4 in the flow (see
``top_03.rst`` and ``top_05.rst``). Groups 2 and 3 need pipeline stages in
the RTL. Group 1 was tried with a private copy of the SDC only, because the
constraints are not the flow's.

5. Not checked
==============

Clock tree, routing and extraction were not run, and the lane abstracts
come from a placed lane with ideal clocks.
