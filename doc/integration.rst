..
   ===========================================================================
   integration.rst    Carrara-ADCBE integration notes
   ===========================================================================

===============================
Carrara-ADCBE Integration Notes
===============================

1. The Block
============

Carrara-ADCBE (``adcbe``) is the digital back end of one receive channel of a
32-ring time-interleaved VCO ADC, built in ASAP7 for a 1.0625 GHz core clock.
It is a hard top that holds eight hardened lanes (``adcbe_lane``, instances
``u_lane0`` to ``u_lane7``) and six SRAM macros. Its function, clocking and
floorplan are given in "Carrara-ADCBE Specification", and its ports,
registers and packets in "Carrara-ADCBE Interface". These notes describe
release 1.2.1. It keeps the RTL, constraints and lane of release 1.2 and
changes only the top's layout: the supply straps, the rows below the lanes
and the height of the lanes ("Carrara-ADCBE Specification", sections 6.6.9
and 6.6.10). Release 1.2 changed the top's outline and moved the
estimator's ck_div4 logic and the profile store into the shoulders beside
their macros (sections 6.6 and 6.6.8 of the same document), and it kept
the RTL and constraints of release 1.1 and the lane of release 1.0.

The lane is signed off (run lane-11s, on the layout of run lane-09, and
again in the release builds, runs lane-16s and lane-21s). The top is not
signed off. The final layout of release 1.2.1 is run top-68, built from a
clean clone of commit 861917f, whose layout inputs are those of commit
d352985. Its sign-off reads SIGNOFF OPEN with the static IR drop as its
only open check (run top-68s), as in releases 1.0 to 1.2 (section 5.3),
with +41.4 ps of setup slack at SS and +17.0 ps of hold slack. The
outline, pins, lane and macro positions, rows and supply straps in these
notes are read from the final DEF of run top-68. Figures that name runs
top-34 and top-34s were measured on release 1.1, and figures that name
runs top-54 and top-54s on release 1.2. Neither set has been measured
again on release 1.2.1 for these notes. The own checks named below ran on
the build of runs lane-09 and top-34 (release 1.1), and their misses stand
with the IR drop in section 9.

1.1 Outline
-----------

The outlines of both levels are listed below, the top's from the final DEF
of run top-68 and its sign-off (run top-68s), and the lane's from run
lane-11s and its final DEF. Coordinates are in um from the lower left
corner of the die.

=====================  ====================  ====================
Item                   Top                   Lane
=====================  ====================  ====================
Die                    486.864 x 151.740     48.006 x 121.770
Core                   484.704 x 149.580     45.954 x 119.610
Core origin            (1.080, 1.080)        (1.026, 1.080)
Site, row              0.054, 0.270          0.054, 0.270
Signal routing         M2 to M7              M2 to M5
Supply pins            M9                    M5
Placed cells           57,799                20,131
=====================  ====================  ====================

The top's core is 554 rows tall. Below the lanes it has two south rows.
The lower one (y = 1.080 um) runs across the whole core, and its part
under each lane holds that lane's 52 slice port buffers and no other logic
cell. The upper one (y = 1.350 um) stops at each lane. The row count is the
tallest that the specification's outline goal of 74,000 um2 allows at this
width, so the die measures 73,877 um2 ("Carrara-ADCBE Specification",
section 6.6.8). The top's cells, tap cells and macros (13,030.8 um2) fill
48.1% of the die less the lane outlines, against the specification's 52%.
This figure is read from the final DEF of run top-68 with the cells' LEF
sizes (release 1.2: 12,878.5 um2 and 47.5%).

1.2 Top pins
------------

The pins of the top are placed by interface, as listed below from the final
DEF of run top-68. Signal pins are 0.024 x 0.084 um on M5 along
the north and south edges and 0.084 x 0.024 um on M4 along the west and
east edges. The north pins stand at y = 151.698 um.

==============================================  =====  =====  ============================================
Pins                                            Edge   Layer  Position, um
==============================================  =====  =====  ============================================
``sliceL_data``, ``ck_smpL``, ``rst_smpL_n``    south  M5     below lane L, each within 2.3 um of the lane pin
                                                              that it feeds
``ck_core``, ``frame_sync``                     south  M5     x = 248.556 and 248.460, in the channel
                                                              between lanes 3 and 4
``out_data``                                    north  M5     x = 48.780 to 449.100, one word above each
                                                              lane (next table)
``ck_div2_out``                                 north  M5     x = 229.644
``scan_mode``, ``scan_en``                      north  M5     x = 241.740 and 241.836
``rst_core_n``                                  north  M5     x = 255.852
``cfg_in_*``                                    north  M5     x = 217.644 to 277.548, in no bit order, in
                                                              groups west and east of ``cfg_out_*``
``cfg_out_*``                                   north  M5     x = 257.964 to 275.340, in no bit order
``scan_clk``                                    north  M5     x = 264.396
``out_valid``                                   north  M5     x = 271.308
``scan_in``, ``scan_out``                       north  M5     x = 3.084 to 485.484
``ck_tx``, ``rst_tx_n``                         west   M4     y = 58.668 and 3.564
``tx_in_data``                                  west   M4     y = 3.660 to 43.884
``tx_out_data``                                 east   M4     y = 3.564 to 48.588
``VDD``, ``VSS``                                area   M9     39 straps a rail (section 5)
==============================================  =====  =====  ============================================

Filter unit L above lane L drives word (L+2) mod 8 of ``out_data``, so the
words stand as listed below, each with its bits ascending from west to east
("Carrara-ADCBE Interface", section 1).

======  ==============  ==========  ========================
Word    Bits            Above lane  Position, um
======  ==============  ==========  ========================
2       64 to 95        0           x = 48.780 to 51.756
3       96 to 127       1           x = 134.988 to 137.964
4       128 to 159      2           x = 159.948 to 162.924
5       160 to 191      3           x = 213.132 to 216.108
6       192 to 223      4           x = 272.268 to 275.244
7       224 to 255      5           x = 317.484 to 320.460
0       0 to 31         6           x = 375.660 to 378.636
1       32 to 63        7           x = 446.124 to 449.100
======  ==============  ==========  ========================

1.3 Lanes in the top
--------------------

The lanes stand along the south edge in slice order, all in orientation R0,
with their lower edge at y = 1.632 um, above the top's two south rows
(section 1.1). The pitch is the lane width plus a 3 um channel
(51.006 um), snapped to the site grid, so the channels measure 2.970 to
3.018 um against the specification's 10 um. Above the lanes the top's band
is 27.258 um tall, and the shoulders beside lanes 0 and 7 are 44.040 and
35.634 um wide. The through-bus strips in the shoulders start 2 um above
the lanes' lower edge, and the west strip also holds the ``tx_in_data``
port buffers ("Carrara-ADCBE Specification", section 6.6.9). The origins
are listed below, from the final DEF of run top-68.

==========  ============  ==========================
Instance    Origin x, um  Channel to the east, um
==========  ============  ==========================
u_lane0     45.120        3.018
u_lane1     96.144        2.970
u_lane2     147.120       3.018
u_lane3     198.144       2.970
u_lane4     249.120       3.018
u_lane5     300.144       2.970
u_lane6     351.120       3.018
u_lane7     402.144
==========  ============  ==========================

1.4 Lane outline and pins
-------------------------

The lane's outline is given in section 1.1. It routes on M1 to M5 only, so a
parent can route M6 and M7 across it, as the top does with the through-bus
and the lane 7 to lane 0 wrap. Its pins are placed as listed below, from the
final DEF of lane-09, with positions from the lane's origin. The lane's DEF
of the release 1.2 build gives the same positions, and release 1.2.1 keeps
that lane. The order of every pin is given in "Lane Pin Order".

=========================================  =====  =====  ============================================
Pins                                       Edge   Layer  Position, um
=========================================  =====  =====  ============================================
``ring_data``                              south  M5     x = 22.380 to 47.148
``ck_smp``, ``smp_rst_n``                  south  M5     x = 24.972 and 45.132
``ck_core``, ``core_rst``, ``div_sync``    north  M5     x = 22.572, 25.356 and 25.452
``coef_*``                                 north  M5     x = 29.484 to 46.956
``smp_out``, ``stat_*``, ``lane_index``    north  M5     x = 0.780 to 47.148
``scan_*``                                 north  M5     x = 1.548 to 45.516
``nbr_west_in``, ``nbr_west_out``          west   M4     y = 105.804 to 115.500, interleaved
``nbr_east_in``, ``nbr_east_out``          east   M4     y = 105.804 to 115.500, interleaved
``VDD``, ``VSS``                           area   M5     9 straps a rail (section 5)
=========================================  =====  =====  ============================================

Each east pin stands at the height of the west pin of the next lane that it
drives or reads, so lanes placed at one height get straight links across the
channels. The wrap from lane 7 to lane 0 crosses the whole row and must be
repeated in the channels ("Carrara-ADCBE Specification", section 6.4).

1.5 Changes from release 1.1 to 1.2
-----------------------------------

Release 1.2 changes the top's outline and placement but not its RTL,
constraints or lane, so the top's port list and the pins' names and
directions are those of release 1.1. What changed at the top's boundary is
listed below. The release 1.1 figures are those of these notes at release
1.1 (run top-34), and the release 1.2 figures are read from the final DEF of
run top-54. A range that moved as a whole has one change, and a range whose
ends moved apart has one for each end.

============================  ========================  ===========================  ====================
Item                          Release 1.1 (top-34)      Release 1.2 (top-54)         Change
============================  ========================  ===========================  ====================
Core rows                     531                       554                          +23
Die width, um                 502.254                   486.864                      -15.390
Die height, um                145.530                   151.740                      +6.210
Die area, um2                 73,093                    73,877                       +784
South rows below the lanes    8                         4                            -4
Lanes' lower edge, y, um      3.264                     2.160                        -1.104
Lane origins, x, um           45.120 to 409.200, pitch  45.120 to 402.144, pitch     lane L about -1.0 L
                              52.006 (4 um channels)    51.006 (3 um channels)
Channels, um                  3.978 to 4.074            2.970 to 3.018               about -1.0
East shoulder, um             43.968                    35.634                       -8.334
Band above the lanes, um      19.416                    26.730                       +7.314
North pins, y, um             145.488                   151.698                      +6.210
M9 straps, y, um              1.071 to 144.459          1.071 to 150.669             +6.210 at the top
M9 straps, VDD x, um          9.680 to 497.180, 40 a    9.680 to 484.680, 39 a rail  one strap fewer in
                              rail                                                   the east
``out_data`` word 2, lane 0   x = 52.428 to 55.404      x = 52.236 to 55.212         -0.192
``out_data`` word 3, lane 1   x = 124.620 to 127.596    x = 134.508 to 137.484       +9.888
``out_data`` word 4, lane 2   x = 163.596 to 166.572    x = 161.004 to 163.980       -2.592
``out_data`` word 5, lane 3   x = 241.836 to 244.812    x = 214.956 to 217.932       -26.880
``out_data`` word 6, lane 4   x = 279.180 to 282.156    x = 273.900 to 276.876       -5.280
``out_data`` word 7, lane 5   x = 337.356 to 340.332    x = 320.940 to 323.916       -16.416
``out_data`` word 0, lane 6   x = 382.188 to 385.164    x = 375.756 to 378.732       -6.432
``out_data`` word 1, lane 7   x = 451.308 to 454.284    x = 444.588 to 447.564       -6.720
``ck_div2_out``               x = 232.716               x = 229.644                  -3.072
``cfg_in_*``                  x = 221.196 to 224.364    x = 218.028 to 277.548,      -3.168 and +53.184
                                                        mixed with ``cfg_out_*``
``cfg_out_*``                 x = 224.460 to 227.628    x = 257.484 to 272.268       +33.024 and +44.640
``out_valid``                 x = 227.724               x = 271.596                  +43.872
``rst_core_n``                x = 227.916               x = 248.748                  +20.832
``scan_clk``                  x = 228.012               x = 271.500                  +43.488
``scan_mode``, ``scan_en``    x = 247.884 and 247.980   x = 241.740 and 241.836      -6.144
``scan_in``, ``scan_out``     x = 8.748 to 495.852      x = 6.540 to 480.204         -2.208 and -15.648
``ck_core``, ``frame_sync``   x = 250.188 and 250.284   x = 248.556 and 248.460      -1.632 and -1.824
``ck_tx``                     y = 52.428                y = 58.668                   +6.240
``rst_tx_n``                  y = 1.164                 y = 3.180                    +2.016
``tx_in_data``                y = 1.260 to 38.028       y = 1.164 to 39.948          -0.096 and +1.920
``tx_out_data``               y = 1.164 to 41.676       y = 1.164 to 44.460          +2.784 at the top
Macro origins, y, um          53.472 to 114.480         59.712 to 120.720            +6.240 for all six
East macros' origins, x, um   462.132 (capture B),      455.112 (capture B),         -7.020 and -6.966
                              483.840 (estimator)       476.874 (estimator)
============================  ========================  ===========================  ====================

Release 1.2 keeps the core's origin, lane 0's origin, the lanes'
orientation, the west shoulder and its macros' x positions, and the width
and pitch of the M9 straps. The macros keep their orientations and
shoulders, so the west shoulder still carries 12 mW and the east one 10 mW
at the specification's macro figures (section 7). Each lane still gets 198
M5 to M6 vias a rail (section 5.1). The slice pins lie within 2.3 um of
their lane pins in both releases (2.208 um at most in release 1.2). Their
single positions at release 1.1 are not given in these notes and no
release 1.1 DEF was read, so they were not compared pin by pin. The same
holds for the order of the bits within ``cfg_*``, ``scan_in`` and
``scan_out``. The lane's pins stand as in section 1.4 in the lane's DEF of
the release build, and its LEF agrees with "Lane Pin Order" (``make views``
of that build).

1.6 Changes from release 1.2 to 1.2.1
-------------------------------------

Release 1.2.1 changes the top's layout but not its RTL, constraints or
lane, so the top's port list and the pins' names and directions are those
of release 1.2. What changed at the top's boundary and in its supply
straps is listed below, with both columns read from the final DEFs of runs
top-54 and top-68. A range that moved as a whole has one change, and a
range whose ends moved apart has one for each end.

==============================  ============================  ==============================  ======================
Item                            Release 1.2 (top-54)          Release 1.2.1 (top-68)          Change
==============================  ============================  ==============================  ======================
South rows below the lanes      4, each stopping at the       2, the lower one across the     -2
                                lanes                         core
Cells under the lanes           none                          the lane's 52 slice port        +52 a lane
                                                              buffers, lower south row
Lanes' lower edge, y, um        2.160                         1.632                           -0.528
Band above the lanes, um        26.730                        27.258                          +0.528
``out_data`` word 2, lane 0     x = 52.236 to 55.212          x = 48.780 to 51.756            -3.456
``out_data`` word 3, lane 1     x = 134.508 to 137.484        x = 134.988 to 137.964          +0.480
``out_data`` word 4, lane 2     x = 161.004 to 163.980        x = 159.948 to 162.924          -1.056
``out_data`` word 5, lane 3     x = 214.956 to 217.932        x = 213.132 to 216.108          -1.824
``out_data`` word 6, lane 4     x = 273.900 to 276.876        x = 272.268 to 275.244          -1.632
``out_data`` word 7, lane 5     x = 320.940 to 323.916        x = 317.484 to 320.460          -3.456
``out_data`` word 0, lane 6     x = 375.756 to 378.732        x = 375.660 to 378.636          -0.096
``out_data`` word 1, lane 7     x = 444.588 to 447.564        x = 446.124 to 449.100          +1.536
``cfg_in_*``                    x = 218.028 to 277.548,       x = 217.644 to 277.548,         -0.384 at the west
                                mixed with ``cfg_out_*``      west and east of ``cfg_out_*``  end
``cfg_out_*``                   x = 257.484 to 272.268        x = 257.964 to 275.340          +0.480 and +3.072
``rst_core_n``                  x = 248.748                   x = 255.852                     +7.104
``scan_clk``                    x = 271.500                   x = 264.396                     -7.104
``out_valid``                   x = 271.596                   x = 271.308                     -0.288
``scan_in``, ``scan_out``       x = 6.540 to 480.204          x = 3.084 to 485.484            -3.456 and +5.280
``rst_tx_n``                    y = 3.180                     y = 3.564                       +0.384
``tx_in_data``                  y = 1.164 to 39.948           y = 3.660 to 43.884             +2.496 and +3.936
``tx_out_data``                 y = 1.164 to 44.460           y = 3.564 to 48.588             +2.400 and +4.128
M3 straps                       none, the rails reach M5      vertical, 0.162 um, pitch       added
                                through via stacks            5.4 um, VDD and VSS 2.7 um
                                                              apart
M5 straps                       vertical, 0.12 um, pitch      the same, over the SRAMs only,  removed outside the
                                5.4 um, 98 a rail over the    10 (VDD) and 14 (VSS)           SRAMs
                                top's own rows
Rail to M6 path                 rails to every M5 strap       rails to M3, and M3 to M6       M3 in place of M5
                                (7,603 VDD stacks), and M5    where they cross (795 VDD and
                                to M6                         814 VSS stacks)
SRAMs' M4 to M5 via, cut        58                            64                              +6
pitch, nm
Delay buffers on the ck_tx      5                             4                               -1
mux's scan_clk input
Placed cells                    57,533                        57,799                          +266
Top utilization, die less       47.5%                         48.1%                           +0.6 points
the lanes
==============================  ============================  ==============================  ======================

Release 1.2.1 keeps the die, the core and its 554 rows, the lanes' x
origins and orientation, the channels and shoulders, the origins and
orientations of all six macros, the slice, ``ck_smpL``, ``rst_smpL_n``,
``ck_core``, ``frame_sync``, ``ck_div2_out``, ``scan_mode``, ``scan_en`` and
``ck_tx`` pins, and the heights, widths and pitches of the 28 long M6
straps of each rail and of the M7, M8 and M9 straps (M9 pins included). Each lane still gets 198 M5 to M6 vias a rail.
The slice pins lie within 2.208 um of their lane pins in both releases.
In the groups that moved, every pin of ``out_data`` and ``cfg_out_*``
moved, with 27 of the 34 ``cfg_in_*`` pins, 13 of the 58 ``scan_in`` and
13 of the 58 ``scan_out`` pins, 380 of the 384 ``tx_in_data`` pins and 381
of the 384 ``tx_out_data`` pins. The ``tx_*`` pins now start above the
lanes' lower edge, as the bus strips do.

2. Clocks
=========

2.1 Clock table
---------------

The clocks are listed below. In shift mode ``scan_clk`` reaches every
register through the clock muxes, and the divider gates are held open.
Insertion delay is the latest arrival at a register at SS, and skew is the
spread of the registers' arrival (the mean of early and late) over the top
and all eight lanes, both from the crossing report of the own checks on
top-34 (release 1.1).

=================  ======================  ==========  ==================  =========  =======
Clock              Port                    Period, ns  Shift mode          Insertion  Skew
                                                                           ps         ps
=================  ======================  ==========  ==================  =========  =======
ck_core            ``ck_core``, south      0.94118     carries scan_clk    552.8      24.8
ck_div2            none, nine dividers     1.88236     carries scan_clk    546.9      17.3
ck_div4            none, top divider       3.76471     carries scan_clk    544.0      19.4
ck_smp0 to 7       ``ck_smpL``, south      1.88236     held at 0           133.0      1.8
ck_tx              ``ck_tx``, west         1.0         carries scan_clk    550.5      10.9
ck_div2_out        ``ck_div2_out``, north  1.88236     carries scan_clk    see 2.3
scan_clk           ``scan_clk``, north     not used    10.0                532.7      87.0
=================  ======================  ==========  ==================  =========  =======

The limits are 595 ps of insertion for ck_core, 714 ps for the divided clocks
and 100 ps of skew ("Carrara-ADCBE Specification", section 7.3). ck_tx has
no insertion limit. The ck_smp skew is that of one lane.

In release 1.1 the ck_tx tree has no delay buffers at its root in either
mode ("Carrara-ADCBE Specification", section 6.5). Release 1.2 put five
delay buffers on the scan_clk input of the ck_tx clock mux, and release
1.2.1 puts four there, the count that the trial on the final outline and
ck_core tree chose (section 6.6.5 of the same document). The figures of
this section were not measured again with either count. The scan_clk spread
covers both the ck_core and the ck_tx tree, and the flat timing report
holds it to the 100 ps at both corners. It reads 87.0 ps at SS and 47.4 ps
at FF (top-34, release 1.1), and the earliest registers in shift mode are
those of the through-bus. At the bus's port registers the sign-off command
reads the scan_clk arrival 59.2 ps ahead of the mean at SS and passes its
port skew check (top-34s). The sign-off command also gives its own clock
skew of the top, 77.0 ps (top-34s), over every clock of the top's registers
together, and its clock check passes.

2.2 Divided clocks
------------------

Each of the nine dividers (one in each lane, one at the top) enables an
integrated clock gate on ck_core, so ck_div2 and ck_div4 are gated branches
of the ck_core tree and their registers are balanced with ck_core's. ck_div2
is one generated clock over all nine gates (ck_core edges 1, 2 and 5) and
ck_div4 is generated at the top's gate only (edges 1, 2 and 9). The crossings
between ck_core, ck_div2 and ck_div4 are timed as single-cycle paths without
exceptions. The arrival spread over ck_core and ck_div2 registers is 27.3 ps
and over ck_core and ck_div4 registers 30.7 ps, at SS (own checks, top-34,
release 1.1).

2.3 Forwarded clock
-------------------

The top's ck_div2 leaves on ``ck_div2_out`` as the phase reference of
``out_*`` and ``cfg_*``, which launch and capture on its rising edges. It is
declared as a generated clock of ck_div2, divided by 1, on the port. Three
buffers ahead of its port buffer, added in the ECO, delay the forwarded edge
so that in shift mode it reaches the port after the mean scan_clk arrival at
the registers, lanes included. The final DEF of run top-68 holds these
three buffers. The own timing reports of top-34 (release 1.1) list the
port's shift-mode path at FF only. There the edge reaches the port 295.0 ps
after the scan_clk edge at its port on the early path, against a mean
arrival of 268.2 ps, and the port's flat shift-mode hold slack is 9.5 ps,
the worst shift-mode hold of the top. The figures of that path at SS are
not reported for top-34. The budgets of ``out_*`` and ``cfg_*`` count from
the mean ck_div2 arrival at their port registers, 500.5 ps at SS (top-34s).

2.4 Clocks inside a lane
------------------------

A parent that places lanes itself must allow for the lane's own tree, whose
mean arrival from the lane's clock pins is listed below (lane-11s, SS). The
specification gives 300 ps from the top's port to each lane pin and 250 ps
from the lane pin to the lane's registers. The lane's Liberty views carry
its tree as clock tree path arcs.

=========  ==============  =================
Clock      From pin        Mean arrival, ps
=========  ==============  =================
ck_core    ``ck_core``     200.8
ck_div2    ``ck_core``     207.1
ck_smp     ``ck_smp``      117.9
=========  ==============  =================

The clock skew inside the lane is 16.6 ps (lane-11s).


3. Frame Reference and Resets
=============================

``frame_sync`` is high in every ck_core cycle that starts on a frame reference
edge and low in the next, so it toggles at 531.25 MHz in phase with the
slices' frames. It must run without gaps whenever ck_core runs, reset
included, because the top chooses the restart cycle of its dividers from it.
Frame k's word must be captured on the ck_smpL rising edge that falls 0.2 ns
to 1.682 ns after frame k's reference edge, and no ck_smpL rising edge may
fall within 0.2 ns of a reference edge ("Carrara-ADCBE Interface", sections
2.2 and 2.3).

The three reset inputs are asynchronous, active low and independent, and
each is synchronized in its own domain ("Carrara-ADCBE Specification",
section 5). ``rst_core_n`` must stay low for at least 32 ck_core cycles, and
``rst_smpL_n`` for at least two ck_smpL cycles. The dividers keep running
through a core reset, so ``ck_div2_out`` never stops. ``cfg_in_ready``,
``cfg_out_valid`` and ``out_valid`` are low by the fourth ck_div2 edge after
``rst_core_n`` falls, and a packet may be sent in the first ck_div2 cycle
after ``cfg_in_ready`` rises again ("Carrara-ADCBE Interface", section 4.1).
``rst_smpL_n`` resets only the slice side of lane L, which locks again
without a resync. ``rst_tx_n`` clears both through-bus stages.

The dividers are restarted in phase with ``frame_sync`` at the assertion and
at the release of the core reset and on every RESYNC packet (opcode 0x8,
"Carrara-ADCBE Interface", section 4.3). After a resync two output frames are
dropped, and the stream carries zero samples with ``out_valid`` high until
the lanes lock again, in the frames that "Carrara-ADCBE Specification",
section 4.4, gives. The lock of each lane is read in STATUS[7:0].

``make divider-sim`` runs the top with its eight lanes at RTL in a
four-state simulation through a core reset, four RESYNC packets and a second
core reset. In run divider-sim all nine dividers were in one phase on each of
the 253 compared ck_core cycles, no ck_div2 or ck_div4 period was shorter
than nominal, and no control output was unknown from the fourth ck_div2 edge
of the first reset on. The own checks on the release 1.1 RTL repeated it
with the same result.


4. Port Budgets
===============

4.1 Top
-------

The top's budgets are those of "Carrara-ADCBE Specification", section 7.5,
listed below. The delays count from the mean clock arrival at the port
registers, and every minimum is 0 ns.

==================================  ============  ===================  ================
Ports                               Clock         Input delay          Output delay
==================================  ============  ===================  ================
``slice*``                          ck_smpL       0.75 ns max
``frame_sync``                      ck_core       0.47 ns max
``out_*``                           ck_div2                            0.94 ns max
``cfg_*``                           ck_div2       0.94 ns max          0.94 ns max
``tx_*``                            ck_tx         0.55 ns max          0.50 ns max
all synchronous ports, shift mode   scan_clk      3.0 ns max           3.0 ns max
==================================  ============  ===================  ================

The resets and ``lane_index`` carry no budget. The resets are bounded to one
ck_smp period (1.882 ns) in both modes, and their hold is not timed. The
constraints take a BUFx4 driver on every input and a 10 fF load on every
output.

4.2 Lane
--------

The lane's budgets are those of "Carrara-ADCBE Specification", section 7.6,
listed below. They are shares of the top's ck_core cycle less its setup
uncertainty (912.94 ps), and every minimum is 0 ps unless given.

======================================================  ========  ===========  ============
Ports                                                   Clock     Input, ps    Output, ps
======================================================  ========  ===========  ============
``ring_data``                                           ck_smp    -50 to 850
``core_rst``, ``div_sync``, ``lane_index``              ck_core   500
``coef_we``, ``coef_re``, ``coef_addr``, ``coef_data``  ck_core   500
``coef_rdata``, ``smp_out``, ``stat_*``                 ck_core                500
``nbr_*_in``                                            ck_core   680
``nbr_*_out``                                           ck_core                680
all synchronous ports, shift mode                       scan_clk  4,000        4,000
======================================================  ========  ===========  ============

The neighbour links leave 447 ps for the top's wire between two lanes,
including the wrap. The lane's constraints take a BUFx4 driver and a 5 fF
load. In the flat timing of the own checks (top-34, release 1.1) the worst
paths through the lane pins have 0.5 ps of setup slack at SS, from the
coefficient arbiter into lane 7, and 47.5 ps of hold slack at FF.


5. Power Grid
=============

5.1 Layers
----------

Both levels have one VDD and one VSS net. Their straps are listed below,
the top's from the final DEF of run top-68. A pitch is that of one rail,
and the other rail runs beside it.

=====  =======================================  ==========================================
Layer  Lane                                     Top
=====  =======================================  ==========================================
M1     rails on every row, 0.018 um             rails on every row, 0.018 um
M2     rails on every row, 0.018 um             rails on every row, 0.018 um
M3                                              vertical, 0.162 um, pitch 5.4 um, VDD and
                                                VSS 2.7 um apart, in the top's own rows
M5     vertical, 0.12 um, pitch 5.4 um, pins    vertical, 0.12 um, pitch 5.4 um, over the
                                                SRAMs only
M6                                              horizontal, 0.288 um, pitch 5.4 um, across
                                                the whole core, lanes included
M7                                              vertical, 0.544 um, pitch 21.6 um
M8                                              horizontal, 1.6 um, pitch 10.0 um
M9                                              vertical, 1.6 um, pitch 12.5 um, pins
=====  =======================================  ==========================================

The top's row rails join the M3 straps, and each M3 strap joins M6 through
a via stack where the two cross (795 stacks on VDD and 814 on VSS). Outside
the SRAMs the top has no M5 strap, so no via stack from the rails passes
M3 ("Carrara-ADCBE Specification", section 6.6.9). The lane's supply pins
are its M5 straps, nine a rail over the whole height, and it has no metal
above M5. A parent lands M6 straps across them at the lane's 5.4 um pitch
and connects them with M5 to M6 vias, as the top does (198 such vias a rail
in each lane, release 1.2.1). The SRAMs' M4 supply pins are picked up by
M5 through M4 to M5 vias with a 64 nm cut pitch (58 nm in release 1.2).
The pitch gives that via a name of its own, apart from the lane's own M4 to
M5 via, which the merged GDS also holds.

5.2 Connection of a parent
--------------------------

The top's supply pins are its 39 M9 straps a rail, 1.6 um wide at 12.5 um
pitch, running from y = 1.071 to 150.669 um, with VDD centred at x = 9.680 to
484.680 um and VSS 2.6 um west of each VDD strap. A parent connects on M9
only, through V9 from its pad layer or with its own M9 straps laid on these.
M8 is the top's own mesh under M9 and has no pins. The top routes no signal
above M7, and its mesh takes M8 and M9. Both IR analyses below feed the
rails as ideal supplies on these 39 straps, at 0.7 V, so the parent's own
drop comes on top of them.

5.3 IR drop
-----------

The 3% static IR limit of each rail is shared as 1% in each lane and 2% at
the top, because the drops of the levels add ("Carrara-ADCBE Specification",
section 7.4). The measured figures are listed below.

================================  ======  ======  ======  =======  ===================  ====================
Analysis                          Share   VDD     VSS     Release  Run                  State
================================  ======  ======  ======  =======  ===================  ====================
Lane alone                        1%      0.24%   0.23%   1.0      lane-11s             pass
Top alone, lanes as loads         2%      3.27%   3.42%   1.2.1    top-68s              open under sign-off
Sum of both sign-off figures      3%      3.66%           1.2.1    top-68s, lane-11s    open (section 9)
Lane and top flat                 3%      1.26%   1.32%   1.2.1    own checks top-68    pass
Lanes' cells in the flat run              0.86%   0.82%   1.2.1    own checks top-68
================================  ======  ======  ======  =======  ===================  ====================

The top's sign-off drop is listed in signoff/pending as a fault of the
sign-off command. It draws each lane's power on one row of nodes across the
lane's middle, so most of a lane's current enters the top grid through the
few M5 to M6 vias next to that row, and its worst points lie in lane 1's
middle row, at (119.3, 62.5) um for both rails. Release 1.2 read 3.41% and
3.52% at the lanes' middle rows (run top-54s). The sum of both sign-off
figures takes the lane's VDD figure and the top's VSS figure, the worst of
each level. The flat check (``make top-flat-ir``) puts every lane cell into
the top's layout with its own power and holds both levels together to the
3%. On release 1.2.1 its worst points are the estimator's SRAMs in the
east shoulder (release 1.2: 1.56% and 1.53%). The lane figures are those of the lane of
release 1.0, which every later release keeps. The power that these
analyses use rests on the SRAMs' typical models (section 7), so every drop
is an estimate.


6. Scan Chains
==============

The design has 58 chains, six in each lane and ten of the top's own. Top
``scan_in[6L+i]`` and ``scan_out[6L+i]`` belong to chain i of lane L, and
bits 48 to 57 to the top's chains. Every clock of the top has chains of its
own, while each lane keeps one chain family for ck_core and ck_div2. The
chains are listed below, from the routed netlists of lane-09 and top-34
(release 1.1), and have not been read again from a later netlist for these
notes. An inverted chain delivers the complement of the bit shifted in.

=====================  ==================  ===========================  ======  ==========
Chain                  Ports               Registers                    Flops   Polarity
=====================  ==================  ===========================  ======  ==========
lane L, chain 0        bit 6L              ck_smp write side            479     inverted
lane L, chain 1        bit 6L+1            ck_core, ck_div2             594     true
lane L, chains 2 to 5  bits 6L+2 to 6L+5   ck_core, ck_div2             595     inverted
top, chains 48 and 49  bits 48 and 49      ck_core                      977     inverted
top, chain 50          bit 50              ck_core                      978     true
top, chain 51          bit 51              ck_core                      977     inverted
top, chain 52          bit 52              ck_core                      978     true
top, chains 53 and 54  bits 53 and 54      ck_div2                      589     inverted
top, chain 55          bit 55              ck_div4                      790     true
top, chain 56          bit 56              ck_div4                      791     inverted
top, chain 57          bit 57              ck_tx                        773     inverted
=====================  ==================  ===========================  ======  ==========

Shift mode is set with ``scan_mode`` and ``scan_en`` high, and ``scan_clk``
runs at 100 MHz (10 ns). Each lane takes its shift clock on its ck_core pin,
so the lane has no scan clock pin. The shift constraints are
constraints/adcbe.shift.sdc and constraints/adcbe_lane.shift.sdc. Both put a
300 ps setup and an 8 ps hold uncertainty on scan_clk, and the top's holds
the ck_smp ports at 0. In shift mode the top's worst setup slack is
1,546.4 ps at SS and its worst hold slack 14.3 ps at FF (top-34s,
release 1.1), and the lane's are 1,774.3 ps and 13.2 ps (lane-11s).

``make top-scan-shift`` and ``make lane-scan-shift`` simulate the shift
through every chain of the routed netlists, the top's with its eight lanes.
The testbench holds the functional clocks at 0, releases the resets, clocks
``scan_clk`` at 10 ns, shifts a random pattern into every chain and compares
every bit that leaves, with the polarity above. The results are written to
build/own/scan_top and build/own/scan_lane, and a pass prints ``SCAN PASS``.
On the build of top-34 (release 1.1) the top passed with 24,451 bits over
58 chains in 1,042 cycles, and the lane, whose netlist is that of lane-09,
with 507 bits over 6 chains in 659 cycles.


7. Macros and Their Views
=========================

The six SRAMs stand upright in the shoulders with their pin edge towards the
lanes. Each capture macro takes the inner column of its shoulder. Both
profile macros stand in the outer column of the west shoulder and both
estimator macros in that of the east shoulder ("Carrara-ADCBE
Specification", sections 6.5 and 6.6). The macros are listed below, from the
final DEF of run top-68, with the origin of each in um. Release 1.2.1 keeps
the origins and orientations of release 1.2.

==========================================================  =================  ==================  ======  ===================
Instance                                                    Macro              Origin              Orient  Use
==========================================================  =================  ==================  ======  ===================
``u_capture.u_capture_west.u_ram``                          fakeram_256x128    (23.382, 64.560)    MY      capture, lanes 0 to 3
``u_capture.u_capture_east.u_ram``                          fakeram_256x128    (455.112, 64.560)   R0      capture, lanes 4 to 7
``u_control.u_profile_store.g_ram[0].u_profile_ram.u_ram``  fakeram_256x64     (1.674, 106.656)    MY      bands 0 to 7
``u_control.u_profile_store.g_ram[1].u_profile_ram.u_ram``  fakeram_256x64     (1.674, 59.712)     MY      bands 8 to 15
``u_control.u_estimator.u_ram0.u_ram``                      fakeregfile_64x64  (476.874, 120.720)  R0      estimator macro 0
``u_control.u_estimator.u_ram1.u_ram``                      fakeregfile_64x64  (476.874, 87.792)   R0      estimator macro 1
==========================================================  =================  ==================  ======  ===================

Their footprints are 16.72 x 84.0 um (256x128), 16.72 x 42.0 um (256x64) and
8.36 x 28.0 um (64x64). Their views are the platform's LEF and one Liberty
view each at typical conditions, which is used at both SS and FF with the
macros' cell delays derated by 10% each way. Simulation uses the project's
models in rtl/models. The SRAMs have no layout, so the top's GDS holds them
as empty cells, and DRC and LVS take them as their LEF pins (top-34s). Their
power in the IR analyses is the specification's 8, 2 and 1 mW.

Every figure that rests on these models is an estimate. This holds for the
top's worst setup slack, +41.4 ps at SS, its power, 190.43 mW at TT on the
testbench workload with each lane counted at 14.4 mW (top-68s and
lane-11s), and every IR drop of section 5. The split of that power was not
measured on release 1.2.1. Of release 1.2's 191.5 mW (top-54s) the eight
lanes take 115.0 mW, the top's own cells 42.3 mW and the six SRAMs the
remaining 34.2 mW (12.2 mW from their Liberty views and the specification's
22 mW).

The lane is placed as a hard macro with its own LEF, Liberty views and GDS
(section 8).


8. Hand-off Views
=================

``make views`` writes the views of both levels from their routed databases,
the lane's into build/views/lane and the top's into build/views/top. The set
is listed below.

============  ========  =========================================
View          Format    Corners or modes
============  ========  =========================================
Layout        GDS
Abstract      LEF
Timing        Liberty   SS and FF
Netlist       Verilog
Parasitics    SPEF      SS and FF, one file for each
Constraints   SDC       one file for each mode (func, shift)
============  ========  =========================================

The top's timing views rest on the SRAMs' typical models (section 7). The
lane's pin order is given in "Lane Pin Order", which ``make views`` and
``make lane-pins-check`` compare with the lane's LEF.


9. Open Items
=============

Every item of signoff/pending is listed below with the limit or target that
it misses. None is waived. The targets of the items named ``release_1_2``
are those of "Carrara-ADCBE Specification", section 6.6. The two IR items
stand in signoff/pending as faults of the sign-off command (tool rows).
The figures are those of release 1.2.1: the IR figures from its sign-off
(run top-68s), the utilization and the placed instances from its final
DEF, and the overflow and the added buffers from its build (runs top-68
and top-67, the same layout inputs, whose figures are equal).

============================  ======================  ================  ==========================================
Item                          Release 1.2.1           Limit             Cause
============================  ======================  ================  ==========================================
``adcbe:ir:drop/*``           3.27% and 3.42%         2%                fault of the sign-off command, which draws
                              (top-68s)                                 each lane's load on one row of nodes
                                                                        (section 5.3)
``ir_split_total``            3.66% (top-68s)         3%                the same fault, in the sum of the lane's
                                                                        0.24% and the top's 3.42%
``release_1_2:overflow``      58 tracks (top-68)      0                 36 tracks in the band above the lanes'
                                                                        coefficient pins and 21 in the south rows
                                                                        under lane 7; detailed routing started
                                                                        from it and left no violation
``release_1_2:die``           73,877 um2, 48.1%       smallest          no outline within 74,000 um2 routed
                              (final DEF)             without           without overflow
                                                      overflow, 52%
``release_1_2:buffers``       26,052 (top-68)         22,300            lane ports, the through-bus's repeaters
                                                                        and repair, scan, configuration,
                                                                        estimator and other classes over budget
``release_1_2:instances``     57,799 (top-68s)        53,200            the added buffers above
``release_1_2:port_budgets``  not in repairs          one reference     the flow's two-corner repairs cannot hold
                                                                        per-corner port budgets
============================  ======================  ================  ==========================================

The through-bus holds 1,482 hold buffers, within the target of 1,998 (the
delay-count trial's count at four buffers, run top-63), so that item is
no longer open. The port budgets item rests on the correlation, which
``make top-correlation`` repeated on the final database of run top-68:
every endpoint under 50 ps of sign-off slack agrees within 10 ps (worst
-8.3 ps).

..
   Figure sources, for a refresh after a new build. Every figure is listed
   once with its section, the file it is read from and the field or line.
   The run names come from runs/runs.csv. B is build/, SA is
   build/signoff/adcbe/report.json and SL is build/signoff/adcbe_lane/report.json.

   Sect  Figure                                File                                   Field or line
   1     top die, core (release build)         SA                                     figures.die_width_um, die_height_um, core_width_um, core_height_um
   1     lane die, core (lane-11s)             SL                                     the same fields
   1     core origins, top rows (554)          B/top/final/adcbe.def, B/lane/final/adcbe_lane.def  ROW lines
   1     placed cells                          SA, SL                                 figures.placed_cells
   1     top utilization (48.1%)               B/top/final/adcbe.def                  COMPONENTS other than the lanes, fill and decap, each at
                                                                                      its LEF size, over the die less eight lane outlines
   1     south rows, cells under the lanes     B/top/final/adcbe.def                  ROW lines below the lanes' lower edge; COMPONENTS in the
                                                                                      lower south row inside each lane's x range
   1     top and lane pin edges, positions     B/top/final/adcbe.def, B/lane/final/adcbe_lane.def  PINS
   1     slice pins below the lane pins (2.3)  both final DEFs                        x of sliceL_data, ck_smpL, rst_smpL_n less the lane origin and the lane pin's x
   1     out_data words                        B/top/final/adcbe.def                  PINS out_data, bit / 32 for the word
   1     lane origins, channels, band,         B/top/final/adcbe.def                  COMPONENTS u_lane0 to u_lane7, with the lane width
         shoulders                                                                    and the core of section 1.1 (the band is the core
                                                                                      top less the lane top edge)
   1.5   release 1.1 positions, die, macros    these notes at release 1.1 (top-34)    sections 1.1 to 1.3, 5.2 and 7
   1.5   shoulder macro power                  "Carrara-ADCBE Specification"          section 7.4
   1.5   release 1.2 south rows                flow/top/dimensions.tcl                south_rows
   1.5   lane pin order of the release build   output of make views                   "lane pin order" line
   1.6   release 1.2 and 1.2.1 figures         final DEFs of runs top-54 and top-68   the fields of sections 1, 2.1, 5.1 and 7; pins moved
                                                                                      counted bit by bit
   2.1   ck_tx delay buffers                   B/top/final/adcbe.def                  COMPONENTS tx_shift_delay*
   2.1   insertion delay                       B/own/top/crossing_report.txt          clock arrival table, SS, largest late_max of each clock
   2.1   skew                                  B/own/top/crossing_report.txt          clock arrival table, SS, largest mid_max less smallest mid_min
   2.1   scan_clk insertion and skew           B/own/top/shift_SS.txt, shift_FF.txt   arrival lines, the same rules
   2.1   bus registers ahead of the mean       SA                                     checks.clocks port_skew/shift/SS/scan_clk
   2.1   sign-off clock skew                   SA                                     figures.clock_skew_ns
   2.2   ck_core to ck_div2, ck_div4 spread    B/own/top/crossing_report.txt          rows ck_core+ck_div2 all, ck_core+ck_div4 all, SS
   2.3   ck_div2_out edge, hold slack          B/own/top/shift_FF.hold.rpt            path to ck_div2_out, data arrival time and slack
                                                                                      (shift_SS.hold.rpt lists no such path for top-34)
   2.3   mean scan_clk arrival (268.2 ps)      B/own/top/crossing_report.txt          mean clock arrival, shift FF scan_clk all
   2.3   mean ck_div2 arrival                  SA                                     figures.clock_arrival_ck_div2_func_SS_ns
   2.4   lane mean arrivals                    SL                                     figures.clock_arrival_{ck_core,ck_div2,ck_smp}_func_SS_ns
   2.4   lane clock skew                       SL                                     figures.clock_skew_ns
   3     divider simulation                    B/divider_sim/none/sim.log             PHASE, PERIOD and CONTROL lines
   4.2   paths through the lane pins           B/own/top/crossing_report.txt          "Worst paths through the lane pins", func SS setup, func FF hold
   5.1   M5 to M6 vias a lane (198)            B/top/final/adcbe.def                  SPECIALNETS, via5_6 vias of each rail inside each lane outline
   5.1   straps by layer, M3 to M6 stacks      B/top/final/adcbe.def                  SPECIALNETS wires by layer (width, direction, positions);
                                                                                      via5_6_162 vias for the stacks
   5.1   SRAM M4 to M5 via cut pitch           B/top/final/adcbe.def                  VIAS, VIA45 via used inside the macro outlines
   5.2   M9 strap positions                    B/top/final/adcbe.def                  PINS VDD and VSS
   5.3   lane drop                             SL                                     checks.ir.items drop/VDD, drop/VSS
   5.3   top drop, worst points                SA                                     checks.ir.items drop/VDD, drop/VSS (also in section 9)
   5.3   sum of both                           B/own/top/floorplan_figures.log        ir_split_total (also in section 9)
   5.3   flat drops                            B/own/flat_ir/flat_ir.log              "pass flat IR VDD", "pass flat IR VSS"
   5.3   lanes' cells in the flat run          B/own/flat_ir/flat_ir.log              "worst in the lanes' cells" lines
   6     chain clocks of the top               B/top/flow/reports/asap7/adcbe/base/scan_chains.rpt  domain column
   6     chain lengths and polarity            B/own/scan_top/chains.txt              one line a chain
   6     shift slack, top                      SA                                     figures.setup_slack_shift_SS_ns, hold_slack_shift_FF_ns
   6     shift slack, lane                     SL                                     figures.setup_slack_shift_SS_ns, hold_slack_shift_FF_ns
   6     scan shift results                    B/own/scan_top/sim.log, B/own/scan_lane/sim.log  SCAN PASS line
   7     macro origins, orientations           B/top/final/adcbe.def                  COMPONENTS of the fakeram and fakeregfile masters
   7     SRAM black boxes                      SA                                     checks.drc.notes, checks.lvs.notes
   7     top setup slack                       SA                                     figures.setup_slack_func_SS_ns
   7     top and lane power                    SA, SL                                 figures.power_mw
   7     power split                           B/signoff/adcbe/power/instances.tsv    total_w summed by cell (top cells, SRAMs), with the
                                                                                      lane's power_mw eight times, SRAMs as the rest
   9     open items and figures                signoff/pending                        every key, with B/own/top/*.txt for the own checks
   9     release 1.2.1 figures                 SA, B/top/final/adcbe.def, B/own       IR from SA, instances and utilization from the DEF;
                                                                                      overflow from the first global route's report, buffers
                                                                                      and bus hold buffers from make top-buffer-classes
