.. ============================================================================
.. lane_08.rst         Lane sign-off on the frozen RTL
.. ============================================================================

==========================================
Run lane-08: lane sign-off on frozen RTL
==========================================

1. Cause
========

Run lane-07 failed gate-level simulation from random and all-ones starts:
the testbench took a reply word before the core reset had acted, and a few
control registers of the macro wrappers and the lane's restart counter had
no reset. Both were fixed (commits 8027d50 and 8a65cc4), the RTL was frozen,
and the top's scan chains went from eight to ten (commit a774f4b), which
leaves the lane's netlist unchanged.

2. Result
=========

The lane was resynthesized and routed from the frozen RTL, and the whole
sign-off command ran on it with ``--record``. Its verdict is SIGNOFF PASS
(26 checks passed, eight not applicable). The main figures are listed below.

=============================  ====================  ====================
Figure                         lane-07               lane-08
=============================  ====================  ====================
Verdict                        FAIL (gatesim)        PASS
Worst setup, SS                +20.7 ps              +18.5 ps
Worst hold                     +12.7 ps              +13.2 ps
Clock skew                     16.7 ps               16.6 ps
ck_core insertion (SS)         198 ps                207 ps
IR drop (limit 1%)             0.25%                 0.24%
Cells, utilization             20,235, 57.9%         20,131, 58.0%
Gate-level runs                0 of 24               24 of 24
Mutants, all and control       96.7%, 75%            96.7%, 80%
Coverage, lines and branches   100%, 99.1%           100%, 99.1%
=============================  ====================  ====================

3. Not checked
==============

The kit has no antenna rules, so the antenna check is not applicable. DRC
counts no violation, and the markers of rules that stock blocks also break
are listed by the command but not judged.
