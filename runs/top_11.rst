.. ============================================================================
.. top_11.rst          Through-bus strips, channel repeaters, band height
.. ============================================================================

==============================================================
Runs top-11 to top-13: placement of the re-pipelined top
==============================================================

1. Cause
========

After the RTL registered every macro beside its macro, the top synthesized
to about 29,000 cells, and detailed placement stopped::

    [INFO DPL-0007] Movable instances area: 7540.28 um^2
    [INFO DPL-0008] Fixed instances area within core: 52048.33 um^2
    [ERROR DPL-0036] Detailed placement failed, 15443 sites short: fixed
    cells, blockages and regions leave too few where these cells may stand.

The core had 13,599 um2 of rows, but global placement saw only 6,933 um2
free for 7,064 um2 of cells::

    [INFO GPL-1002] Placed Cell Area             7064.5204
    [INFO GPL-1003] Available Free Area          6933.2603

The through-bus regions of run top-03 covered each shoulder from the core
edge to the lane row, over the whole height. A region is a fence for every
cell outside its group too, so the 770 instances of each bus stage held
about 3,400 um2 of shoulder rows each, and the logic that the new RTL puts
beside the macros had to stand in the band and the channels.

2. Fixes
========

Three changes to the floorplan scripts were made, one a run.

Run top-11 (``floorplan.tcl``, ``pins.tcl``). Each bus stage now gets a
strip along its own die edge, below the outer macro column, as wide as its
cells need at 40% (4.9 um by 89.5 um for 174 um2). The ck_tx and bus pins
are kept to the edge beside the strip. A strip that would run into a macro
stops the floorplan with FLW-0933.

Run top-12 (``repeaters.tcl``, before global placement). The bus now met
the band and fence problem, but missed ck_tx by 978 ps, through 30 BUFx2
slew buffers placed by repair along the band. Each bus bit and each of the
102 wrap links now gets BUFx6f repeaters in the channels between lanes 1
and 2, 3 and 4, and 5 and 6, so that no run exceeds 150 um. The bus bits
are spread over the lower 100 um of the lane row, and the wrap links keep
the height of the lane link pins. The repeaters and the nets they drive
are fixed and dont_touch. The driver's own net stays free, because scan
stitching joins it.

Run top-13 (``outline.tcl``). With the 10 um band of run top-12 the
routing estimate stood at 2.8 times the target in its worst 1%, and
ck_core fell to -826 ps on enable trees strung through the band. Repair
at the top has added 40% to 55% of the synthesized area at placement in
every run since top-01 (42% in top-12), against the 8% that the outline
rule assumed from the lane. The rule now takes 50%, which gives a 16.8 um
band and brings the top region to 51.4% after placement.

3. Result
=========

The runs compare as follows. Slack is at the slow corner with ideal
clocks and placement parasitics, hold at the fast corner.

=========================  ==============  ==============  ==============  ==============
Figure                     before          top-11          top-12          top-13
=========================  ==============  ==============  ==============  ==============
Detailed placement         DPL-0036        passes          passes          passes
Die                        502.3 x 136.6   502.3 x 136.6   502.3 x 136.4   502.3 x 143.1
Free area for placement    6,933 um2       12,418 um2      12,180 um2      15,549 um2
Routing estimate, top 1%   2.80            not recorded    2.8             1.15
ck_core worst slack        not timed       -336.6 ps       -826.2 ps       -548.3 ps
ck_tx worst slack          not timed       -977.6 ps       -15.3 ps        -102.4 ps
ck_div2 worst slack        not timed       -123.5 ps       -343.2 ps       -196.2 ps
ck_div4 worst slack        not timed       -262.2 ps       -428.9 ps       -163.0 ps
Total negative slack       not timed       -111.6 ns       -1,131.4 ns     -125.4 ns
Worst hold (FF)            not timed       -1.4 ps         +5.6 ps         -3.2 ps
Cell area                  7,540 um2       7,969 um2       8,016 um2       7,463 um2
Cells                      not counted     60,052          61,908          55,098
Top region utilization     not reached     61.0%           62.7%           51.4%
=========================  ==============  ==============  ==============  ==============

The worst paths of top-13 are the capture read control, which steers the
narrowing registers beside both capture macros from one register (-548 ps,
57 buffers over 296 um), the decimator pair adders behind the die-wide
gather, and scan_en, which only the flow times. The ck_tx miss of top-13
is the first run of each bus bit, from the stage flop to its first
repeater, which repair strung with slew buffers.

4. Not checked
==============

One seed was run for each change. The figures rest on the lane abstract
from the routed lane and on the SRAMs' single timing view, so they are
estimates.
