.. ============================================================================
.. top_03.rst          Through-bus stages held to their shoulders
.. ============================================================================

==================================================
Run top-03: through-bus stages in their shoulders
==================================================

1. Cause
========

In top-02 the 384 flops of each through-bus stage had no place of their
own. Global placement drew them between their ports and the other stage,
so both stages sat near the middle of the die and each bit ran across the
die twice in one ck_tx cycle::

    Startpoint: tx_in_data[248] (input port clocked by ck_tx)
    Endpoint: u_through_bus.u_stage_west.data_q[248]$_DFF_P_
                                   -903.17   slack (VIOLATED)

2. Fix
======

The floorplan script now puts the instances of the west stage in an
inclusive region over the west shoulder and those of the east stage over
the east shoulder. The bus then crosses the die once, between the stages,
as the plan intends. Both runs used a private copy of the functional SDC
in which scan_en is cut from ck_tx and the ck_smp clocks, so that the fault
of run top-01 does not hide the effect.

3. Result
=========

The two runs compare as follows.

=======================  ==========  ==========
Figure                   top-02      top-03
=======================  ==========  ==========
Worst setup slack        -903.2 ps   -345.5 ps
Total negative slack     -390.3 ns   -26.4 ns
ck_tx worst slack        -903.2 ps   -258.9 ps
ck_core worst slack      -711.7 ps   -345.5 ps
Cell area                7,073 um2   6,647 um2
Cells                    57,921      52,699
=======================  ==========  ==========

The RTL changed between the two runs, so part of the ck_core change is not
the flow's.

4. Left open
============

The worst ck_tx path of top-03 is the reset of the east stage, whose
gating sits mid-die, and a ck_div2 path that is a scan link from a ck_tx
flop. Run top-05 takes both up.
