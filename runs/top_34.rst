.. ============================================================================
.. top_34.rst          Release 1.1 top
.. ============================================================================

====================================
Runs top-34 and top-34s: release 1.1
====================================

1. Layout
=========

Run top-34 is the top of release 1.1. It carries every change of section 6.5
of "Carrara-ADCBE Specification": the decimator grouped by centre ring
(commit e14038d), the macros by consumer, the out_data words above their
filter units, the filter units held in strips above their lanes during
placement, no delay in the ck_tx tree in either mode, placement without
kept repair buffers, power recovery after the tree, and the outline at the
repair share of run top-29 (531 rows, 502.254 x 145.530 um). The flow
changes are those of commit e8bcd3f.

At placement the worst setup slack was -232.0 ps (total -40,486 ps) with
41,345 instances and 6,234 um2 of cells. The worst path ran from the
estimator sampler's step register through a chain of twelve slew buffers
to its wide capture bank (``u_sampler.step_q[1]`` to
``samples_valid[11]``), and the next from the coefficient arbiter's lane
select to its read-back registers. Both closed in the repair after the
tree. Global routing ended 13,485 tracks over the adjusted capacity, most
of it horizontal in the band above lanes 1 to 6 (doc/images/adcbe_congestion.png,
from the first global route), and detailed routing and the ECO left no
violation.

2. Buffers
==========

The table gives the buffers and inverters that layout added at the top
(``make top-buffer-classes``), against run top-26 and the plan's estimate
for release 1.1.

==============  ==========  ==========  ==========  ==========
Class           top-26      Estimate    top-34      Hold kind
                                                    top-34
==============  ==========  ==========  ==========  ==========
Scan            2,545       1,500       2,698       779
Through-bus     6,374       4,400       8,408       4,503
Lane ports      2,143       2,000       1,983       237
Capture         2,613       2,400       2,056       268
Decimator       6,655       2,000       4,963       34
Output stage    1,436       800         1,153       442
Configuration   1,580       1,200       1,613       354
Estimator       7,982       2,500       5,345       726
Other classes   1,098       1,000       930         10
**Total**       32,426      17,800      29,149      7,353
==============  ==========  ==========  ==========  ==========

The decimator fell by 1,692 buffers and the estimator by 2,637, where the
regrouping and the macros by consumer shortened their nets. Both stay
above the estimate, because the repair after the tree still adds about
3,700 rebuffers on the filter units' adder trees and 3,300 in the
estimator, and placement's slew repair about 1,100 in each. The through-bus
rose by 2,034 hold buffers: with no delay in the ck_tx tree the bus
registers reach the shift-mode budgets' reference at a different time than
in release 1.0, and the six delay buffers that trial run top-27x found best
made the bus inputs' hold and setup conflict at sign-off (runs top-32 and
top-33).

3. Results
==========

The sign-off run top-34s (with ``--record``) passed 27 checks, left the
static IR drop open as the known fault of the sign-off command, and failed
the levels check only because the lane's sign-off report predates the
regrouped decimator's RTL::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.4606 % (at most 2), 24.2 mV at u_lane2 (172.254, 64.156)
            fail drop/VSS: 3.5327 % (at most 2), 24.7 mV at u_lane4 (276.03, 64.142)
    FAIL  levels       0 of 1 items passed
            fail adcbe_lane: build/signoff/adcbe_lane/report.json says PASS, but changed since: rtl/top/adcbe.sv, ...
    SIGNOFF FAIL adcbe (not signed off): 27 passed; failed: levels; open: ir

The release build signs off both levels in order (runs/release_1_1.rst).
The table compares the figures with release 1.0 (run top-26s and its own
checks).

====================================  =============  =============
Figure                                top-26         top-34
====================================  =============  =============
Setup slack, SS (sign-off)            +38.0 ps       +0.9 ps
Hold slack, FF (sign-off)             +13.8 ps       +14.3 ps
Placed instances                      62,839         59,987
Cell area                             8,435 um2      8,067 um2
Die                                   73,907 um2     73,093 um2
Utilization, die less lanes           49.6%          49.7%
Global-route overflow                 3,016          13,485
Workload power                        195.4 mW       193.6 mW
  lanes (8 x 14.38 mW)                115.0 mW       115.0 mW
  top cells                           46.2 mW        44.4 mW
  SRAM macros                         34.2 mW        34.2 mW
Static IR drop, sign-off, VDD / VSS   3.51 / 3.55%   3.46 / 3.53%
Flat IR drop, VDD / VSS               1.61 / 1.60%   1.65 / 1.64%
scan_clk skew, SS / FF                82.9 / n/r ps  87.0 / 47.4 ps
Insertion delay ck_core, SS           544.8 ps       552.8 ps
Mutants, all / control                29/30, 15/20   29/30, 15/20
====================================  =============  =============

The own checks (``make own-checks``) pass the lane's flat timing, every
skew and insertion delay, the floorplan figures, the flat IR drop, scan
shift through every chain and the divider simulation. The top's flat
timing misses setup at SS in the functional mode::

    MISS  flat_setup_top_func_SS -39.1  ps flat setup slack, func at SS
    MISS  group_setup_top_func_SS_ck_core_ck_div2 -17.6  ps setup slack from ck_core to ck_div2
    MISS  group_setup_top_func_SS_ck_tx_ck_tx -39.1  ps setup slack from ck_tx to ck_tx

The ck_tx paths run from stage 2 registers through nine hold buffers, which
the shift-mode repair added because the bus registers reach the shift
budgets' reference early, to ``tx_out_data``, against a stage 1 reference
register 85 ps earlier in the tree. The ck_core to ck_div2 paths run from
the filter units' sum registers through three hold buffers to the output
stage. The sign-off command passes both groups. The misses stand in
signoff/pending.

4. Not checked
==============

The SRAM macros have typical views only, so the slack, power and IR drop
figures that rest on them are estimates.
