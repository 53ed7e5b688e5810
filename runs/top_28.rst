.. ============================================================================
.. top_28.rst          First release 1.1 top
.. ============================================================================

=============================================
Run top-28: first release 1.1 top (not taken)
=============================================

1. Changes
==========

Run top-28 was the first layout of release 1.1: the decimator grouped by
centre ring (commit e14038d), the macros by consumer, the out_data words
above their filter units, three buffers on the scan_clk input of the ck_tx
clock mux in place of the three root buffers of release 1.0, placement
without kept repair buffers (``GPL_KEEP_OVERFLOW = 0``) and a power
recovery pass after the repair that follows the tree. The outline kept
release 1.0's repair share of 85%, so the die stayed at 537 rows
(502.254 x 147.150 um).

2. Results
==========

Placement had 40,395 instances (54,153 in run top-26) and a worst setup
slack of -346.8 ps, on the estimator sampler's capture enable. The routed
top did not close and was not taken over. The buffers that layout added are
compared with run top-26 below (``make top-buffer-classes``).

==============  ==========  ==========  ==========  ==========
Class           Rebuffer    Hold        Total       Total
                top-28      top-28      top-26      top-28
==============  ==========  ==========  ==========  ==========
Scan            489         778         2,545       2,493
Through-bus     612         4,812       6,374       8,531
Lane ports      216         2,259       2,143       3,612
Capture         903         307         2,613       2,043
Decimator       3,523       70          6,655       4,201
Output stage    427         1,553       1,436       2,344
Configuration   715         958         1,580       1,971
Estimator       3,117       701         7,982       5,396
Other classes   8           5           1,098       982
**Total**       10,097      11,443      32,426      31,573
==============  ==========  ==========  ==========  ==========

The repair buffers fell by half, most in the decimator and the estimator,
but the hold buffers rose from 5,160 to 11,443. Global routing ended with
6,498 tracks over the adjusted capacity, and the routed top missed setup by
64.5 ps (SS) on the estimator sampler and on lane 7's coefficient read-back.

3. Causes
=========

The unit picture of the routed top showed the filter units of lanes 2 to 6
only, packed into the middle of the band. Units 0, 1 and 7 had been pulled
inward by their neighbours' rings, so their nets still crossed two to three
lane pitches and the congestion at the north centre reached 113% of what
detailed routing can fill.

In shift mode the bus registers were clocked 92 ps (SS) and 44 ps (FF)
before the gathers, and the hold repair in shift mode added 9,609 buffers,
most of them on ``tx_out_data`` and on chain links into and out of the bus.
The setup repair after the tree treats scan_clk as no clock and had resized
or removed the delay buffers on the mux input, as trial run top-27x found
on the release 1.0 database.

4. Fixes for the next run
=========================

Each filter unit, with its slice of the output stage, is held in a strip
at the top of the band above its lane, sized from the cells of its input
cone at 55%. The delay on the scan_clk input of the ck_tx mux is six
buffers, held with set_dont_touch, the count that gave the fewest bus hold
buffers in run top-27x.

5. Not checked
==============

The run was not signed off and its ECO result was not timed apart from the
flow's report. Its global-route overflow after the shift-mode hold repair
was not kept.
