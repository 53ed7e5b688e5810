.. ============================================================================
.. top_29.rst          Filter units above their lanes
.. ============================================================================

===============================================
Run top-29: filter units held above their lanes
===============================================

1. Changes
==========

Run top-28 had left the filter units of lanes 0, 1 and 7 in the middle of
the band, and its setup repair had taken out the shift-mode delay on the
scan_clk input of the ck_tx mux. Run top-29 holds each filter unit, with
its slice of the output stage, in a strip at the top of the band above its
lane. A unit is its 196 registers and their input cones, about 1,450
instances and 200 um2, in a strip of 48.0 x 7.6 to 7.8 um at 55%::

    [INFO FLW-0935] filter_unit0: 196 registers, 1435 instances, 201 um2, strip 48.01 x 7.83 um
    [INFO FLW-0935] filter_unit7: 196 registers, 1426 instances, 199 um2, strip 48.01 x 7.56 um

The delay on the mux input is six buffers held with set_dont_touch, as in
trial run top-27x. The outline was unchanged (537 rows).

2. Results
==========

The units now stand above their lanes (unit picture at placement), and the
worst setup slack at placement improved from -346.8 ps to -289.1 ps, with
the total from -66,008 ps to -24,320 ps. The table compares the routed top
with runs top-26 and top-28 (``make top-buffer-classes``).

==============  ==========  ==========  ==========
Class           top-26      top-28      top-29
==============  ==========  ==========  ==========
Scan            2,545       2,493       2,372
Through-bus     6,374       8,531       6,250
Lane ports      2,143       3,612       1,617
Capture         2,613       2,043       1,955
Decimator       6,655       4,201       5,221
Output stage    1,436       2,344       1,218
Configuration   1,580       1,971       1,128
Estimator       7,982       5,396       5,098
Other classes   1,098       982         937
**Total**       32,426      31,573      25,796
Hold kind       5,160       11,443      4,749
==============  ==========  ==========  ==========

The hold buffers fell back to 4,749, 2,381 of them on the through-bus, the
floor that trial run top-27x measured. The routed top met setup (+6.5 ps)
and hold (+13.6 ps) before its ECO, with 56,977 instances and 7,909 um2 of
cells. Global routing ended 6,683 tracks over the adjusted capacity, most
of it horizontal in the band above lanes 2 to 5, where the filter strips,
the estimator and the lane gathers share 21 um of height.

3. Measured repair share
========================

The routed cells, taps included, take 8,241 um2, and the scan netlist
5,299 um2, so the repair share of release 1.1 is 55.5%. Run top-30 takes
the outline from it.
