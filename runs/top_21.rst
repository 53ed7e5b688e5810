.. ============================================================================
.. top_21.rst          ECO on the routed top-19 for slew and setup
.. ============================================================================

==================================================
Run top-21: ECO on the routed top of run top-19
==================================================

1. Changes
==========

The sign-off of run top-19 failed on one setup endpoint at SS (-0.41 ps,
``u_decimator.g_unit[7].u_halfband.pair5_q[0]`` to ``outer_q[18]``) and on
the slew of the scan_mode net. Both are mended by an ECO on the routed
database (``flow/top/eco.tcl``, ``make top-eco``), which starts from the
outputs of ``top-route`` and leaves them as they are. It works in the flow
variant ``eco`` and then writes ``build/top/final/adcbe.def`` and
``adcbe.gds`` again, the GDS merged with the lane's by the flow.

The scan_mode net is a case-analysis constant in both modes, so no repair
had judged its slew. With the case analysis lifted, the timer showed the
two faults of the sign-off::

    u_clock_reset.u_divider.g_div4.u_gate_div4.u_icg/SE  320.00  426.19 -106.19 (VIOLATED)
    u_lane0/scan_mode                     251.82  357.97 -106.15 (VIOLATED)
    u_clock_reset.u_divider.u_gate_div2.u_icg/SE  320.00  412.07  -92.07 (VIOLATED)

The SE pins of the divider's two clock gates hung from a chain of four
repeaters that ran to the west edge and back, 250 um in all. They now join
the scan_mode branch that drives the core clock mux, 20 to 50 um from
them, and the chain is removed. Lane 0 gets a BUFx8 of its own at its
scan_mode pin (``scan_mode_lane0``).

Setup is repaired on the extracted parasitics of top-19 to a margin of
10 ps, with sizing and threshold swaps only and no buffering or clock-tree
moves. Seven endpoints lay within the margin::

    [INFO RSZ-0094] Found 7 endpoints with setup violations.
    [INFO RSZ-0051] Resized 20 instances: 2 up, 0 up match, 2 down, 16 VT

Cells that kept their place and size were locked during legalization, so
only the 21 new and resized cells could move. The 80 nets on them were
rerouted within an incremental global route. The detailed router ended its
single call with no violations (41 after its first pass), and antenna
check, fill and supply connection followed.

2. Result
=========

The figures in this table are from the flow's report on extracted
parasitics of each database, functional mode, setup at SS and hold at FF.
The slews are read with the case analysis on scan_mode lifted.

=====================================  ============  ============
Figure                                 top-19        top-21
=====================================  ============  ============
ck_core worst slack                    -7.7 ps       +9.8 ps
``g_unit[7]...outer_q[18]`` slack      -7.7 ps       +34.1 ps
ck_div2 worst slack                    +110.8 ps     +110.8 ps
ck_tx worst slack                      +18.8 ps      +18.8 ps
ck_div4 worst slack                    +196.6 ps     +196.6 ps
Total negative slack                   -18.1 ps      0.0 ps
Worst hold (FF)                        +14.5 ps      +14.3 ps
Slew at ``u_lane0/scan_mode``          358.0 ps      56.4 ps
Slew at the ck_div4 gate's SE          426.2 ps      74.5 ps
Slew at the ck_div2 gate's SE          412.1 ps      68.9 ps
Slew and capacitance violators         3             0
Router violations                      0             0
Cells                                  67,848        67,845
Cell area                              9,065.2 um2   9,064.9 um2
=====================================  ============  ============

The shift mode reads the same in both databases, with setup met and the
worst hold at -21.2 ps in this report.

3. Sign-off
===========

The whole sign-off then ran on this database with ``--record``, after the
lane's own passing run on the same lane GDS (run lane-08). It passes 28
checks and fails one, static IR drop. Slack, electrical and levels, which
failed on run top-19, now pass.

=====================================  ============  ============
Figure                                 top-19        top-21
=====================================  ============  ============
Verdict                                FAIL (3)      FAIL (1)
Worst setup, SS                        -0.41 ps      +17.1 ps
Worst hold                             +2.9 ps       +4.9 ps
Slew violations                        3 pins        0
Static IR drop, worst rail             2.14%         3.53%
Power (TT, workload)                   84.8 mW       199.9 mW
=====================================  ============  ============

The drop rose because run top-19 had no lane run to take the lanes' power
from, and this run counts the eight lanes at 14.4 mW each. The worst points
lie inside lanes 2 and 4 (24 mV), so the top's M6 to M9 grid over the lanes
carries too little current, and it must be made denser. The SRAMs have
typical views only, so the power is an estimate.

4. Not checked
==============

The own checks now read the ECO variant's netlist and parasitics. Their flat
shift-mode hold at the ``ck_div2_out`` port stays at -37.6 ps, because the
flat run counts that port's budget from a mean arrival that includes lane
registers. The slew at ``u_lane2/scan_mode`` stays at 204.7 ps against its
limit of 251.8 ps.
