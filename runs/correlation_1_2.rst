.. ============================================================================
.. correlation_1_2.rst  Flow timer against sign-off on run top-34
.. ============================================================================

==========================================
Flow timer against sign-off on run top-34
==========================================

1. Method
=========

The final database of run top-34 (the ECO variant's ``6_final.odb``) was
timed by the layout tool with the flow's own libraries (the slow and fast
lists of ``flow/top/config.mk``, the SRAMs' typical views and the lane's
slow and fast views), the constraints of both modes read again after the
tree as the flow's hooks read them, and the sign-off's own parasitics of
run top-34s (``parasitics/SS.spef`` and ``FF.spef``, which are the same
file, since ASAP7 has one rule set). Each mode and corner had a session of
its own (``flow/signoff/correlate.tcl``). A second set of sessions loaded
both corners and read the written ``6_final.sdc``, as the ECO step does.
``flow/signoff/correlate.py`` then compared each endpoint's worst slack
with the sign-off's ``timing/MODE/CORNER/sta.tsv`` of the same database
(run top-34s read the DEF exported from it). The flow branch of the
functional SDC leaves ``scan_en`` free, which adds 8,427 setup endpoints
on scan enable pins that the sign-off does not time; they are left out.

2. Timer settings
=================

Derates, the SRAM views with the SDC's 10% derate, the lane views at each
corner, loads, driving cells and clock propagation all agree: after the
change below, no endpoint within 50 ps of its limit differs by 10 ps or
more. Loading both corners in one session and reading the written SDC
moved no such endpoint by more than 1.5 ps on this database.

Every larger difference was a port path whose budget counts from a
reference register (``at_mean_arrival``), and the flow was pessimistic on
each. For an output budget the sign-off's timer takes the reference
register's arrival on the data's own side, late for setup and early for
hold, so the reference path carries no derate split. The layout tool takes
the reference as the capturing side, early for setup and late for hold,
and credits only the clock path that it shares with the launching
register. The same ``tx_out_data[378]`` path at SS, with the same
reference register ``u_stage_east.data_q[90]``, ends so in the two
timers::

    sign-off    1550.6151  ^ u_through_bus.u_stage_east.data_q[90]$_DFF_P_/CLK
                   0.0000    clock reconvergence pessimism
                  38.6032    slack (MET)
    flow        1464.0227  ^ u_through_bus.u_stage_east.data_q[90]$_DFF_P_/CLK
                  70.4035    clock reconvergence pessimism
                  22.9966    slack (MET)

For ck_div2 the layout tool's branch of the sign-off helper also picks
another register nearest the mean (``u_link.in_entry_q[1][25]`` against
``u_link.header_q[4]`` at SS), and the two timers credit the shared path
differently on the input side of this generated clock. The differences
reached -15.6 ps on ``tx_out_data`` setup and -42.2 ps on the link inputs
(functional, SS), -50.5 ps on link hold, and -69.0 ps on ``tx_out_data``
in shift mode at SS, where the reference register stands in the estimator,
far from the bus.

The fix sets every referenced port budget again against its clock alone,
with the reference register's arrival added as a number, the late arrival
for ``-max`` and the early one for ``-min``, less the clock's arrival at
its own source for a generated clock (``flow/signoff/port_budgets.tcl``).
The flow needs it after each reading of the block SDC, in
``flow/common/post_cts.tcl``, ``flow/common/shift_hold.tcl`` (both modes)
and ``flow/top/eco.tcl``, which must also read the block SDC again in
place of the written ``5_route.sdc``. A port delay cannot differ by corner, so
a session with both corners needs one mode a corner (``define_scene``
with ``-mode``), each reading the SDC and the fix at its own corner. With
one number for both (the slow late arrival for ``-max`` and the fast early
arrival for ``-min``) every endpoint within 50 ps of its limit still agreed
within 10 ps, but the port checks of the other corner moved by up to
232 ps (``frame_sync`` hold at SS -198.1 ps and setup at FF -231.9 ps),
which the flow's hold repair at both corners would then pay
for.

The table gives the endpoints compared, the count within 10 ps and the
worst difference (flow less sign-off) before and after the fix, for the
endpoints with sign-off slack under 50 ps and for all of them.

=====  ======  =====  ===========================  ===========================
Mode   Corner  Check  Before: under 50 ps / all    After: under 50 ps / all
=====  ======  =====  ===========================  ===========================
func   SS      setup  539 of 663, -15.6            663 of 663, -6.9
                      19,020 of 19,577, -42.2      19,543 of 19,577, -20.2
func   SS      hold   41 of 41, -0.1               41 of 41, -0.1
                      18,296 of 19,451, -50.5      18,731 of 19,451, -30.1
func   FF      setup  none under 50 ps             none under 50 ps
                      19,221 of 19,577, -24.2      19,577 of 19,577, -9.7
func   FF      hold   11,602 of 11,602, -9.2       11,602 of 11,602, -9.2
                      19,124 of 19,451, -27.6      19,434 of 19,451, -15.3
shift  SS      setup  none under 50 ps             none under 50 ps
                      18,386 of 19,146, -69.0      19,112 of 19,146, -20.2
shift  SS      hold   41 of 41, -0.1               41 of 41, -0.1
                      17,711 of 19,096, -69.0      18,405 of 19,096, -30.1
shift  FF      setup  none under 50 ps             none under 50 ps
                      18,422 of 19,146, -37.5      19,146 of 19,146, -9.7
shift  FF      hold   10,885 of 10,886, -29.1      10,886 of 10,886, -9.2
                      18,355 of 19,096, -37.6      19,079 of 19,096, -15.3
=====  ======  =====  ===========================  ===========================

The differences left over all endpoints (-20.2 ps setup into
``u_coef_arbiter.coef_data[3]`` from the core reset register, -30.1 ps
hold into ``u_coef_arbiter.base_q[2]`` from ``u_link.coef_address[2]``)
cross between ck_div2 and ck_core through the divider's clock gate, where
the two timers credit the shared path differently. None of these endpoints
is within 200 ps of its limit on this database.

3. Extraction
=============

Run top-35 reported these lines for lane 7's coefficient paths (its
database no longer exists, and ``/var/cache/top35*.log`` hold only the make
commands and the quick sign-off summary)::

    The flow's own extraction read the coefficient address to lane 7 at
    +97.6 ps and the arbiter's read-back (lane_q[2] to value_q[1][0])
    at -18.8 ps, where sign-off read -3.5 ps and -9.4 ps.
    fail setup/func/SS: -0.007359 ns (at least 0), u_control.u_coef_arbiter.lane_q[2]$_DFFE_PP_/QN
         to u_control.u_coef_arbiter.value_q[1][0]$_DFFE_PP_/D; 2 of 18844 endpoints miss

The same nets of run top-34 were timed with the same settings on three
sets of parasitics: the sign-off's, the flow's own extraction
(``6_final.spef``) and the global-route estimate on ``5_1_grt.odb``. The
table gives the path slack at SS and the sum of stage delays (driver and
wire) of the data path.

===================================  ==============================  ==============================
Path (run top-34, SS)                Slack: sign-off / own / route   Stages: sign-off / own / route
===================================  ==============================  ==============================
Arbiter to lane 7 ``coef_addr[1]``   +52.2 / +31.0 / +10.7           454.6 / 472.1 / 455.0
Arbiter to lane 7 ``coef_data[7]``   +4.9 / +0.5 / -120.6            584.1 / 585.9 / 670.6
Lane 7 ``coef_rdata[0]`` read-back   +145.5 / +116.4 / +133.7        909.4 / 939.8 / 951.7
``lane_q[2]`` to ``value_q[1][0]``   +97.9 / +92.2 / +60.2           765.1 / 767.6 / 790.5
Bus to ``u_stage_east.data_q[6]``    +288.2 / +282.9 / +167.3        597.0 / 606.8 / 724.8
Bus to ``tx_out_data[332]``          +6.8 / -25.2 / -0.8             451.1 / 455.2 / 461.4
Wrap into ``tail_q[1][6]``           +42.4 / +52.5 / -43.0           1,012.5 / 1,004.4 / 1,125.0
Wrap into ``tail_q[0][11]``          +34.5 / +31.4 / -61.2           1,009.9 / 1,014.5 / 1,119.4
Wrap into ``head_q[0][15]``          +39.0 / +26.7 / +21.2           1,004.5 / 1,017.3 / 1,034.7
===================================  ==============================  ==============================

Net by net, the flow's extraction gives 1 to 2% less resistance than the
sign-off's on every net and from 5% less to 19% more capacitance, with
either sign on neighbouring nets of one chain. The global-route estimate
gives 20 to 40% more capacitance and from 40% less to 190% more
resistance, because the estimate prices each net by the layers of its
global route. Neither view of run top-34 is optimistic by anything near
100 ps on lane 7's address. The global-route view is pessimistic by up to
125 ps on the same chains. Of the -32.0 ps on ``tx_out_data[332]`` in the
flow's extraction only 4.1 ps lie in the data path. The rest is on the
clock side, where the port budget counts from its reference register.

A per-layer correction is not justified. The two 400 um chains from the
arbiter to lane 7 differ by +0.4 ps and +86.5 ps in the global-route view,
and by +17.5 ps and +1.8 ps in the flow's extraction, so a factor that
closes one opens the other. In the flow's extraction the read-back is
30.4 ps pessimistic while the ``tail_q[1][6]`` wrap is 8.1 ps optimistic,
and a factor of about 9% on the read-back's wires would take the wrap
about 20 ps further the other way.

4. Repair margins
=================

The global-route database ``5_1_grt.odb`` was timed with
``estimate_parasitics -global_routing`` and both corners loaded, as the
hook sees it, and compared with the sign-off endpoint by endpoint. The
table gives how far the global-route slack lies above the sign-off's (a
positive figure is optimism that the margin must cover).

=================  ==========  ========  ========  ========  ========
Check              Endpoints   Maximum   99.9%     99%       Median
=================  ==========  ========  ========  ========  ========
Setup, SS, <50 ps  663         +25.4     +25.2     +22.1     -15.6
Setup, SS, all     19,577      +37.9     +32.2     +20.1     -5.6
Hold, SS, <50 ps   41          +18.0     +18.0     +18.0     +1.4
Hold, FF, <50 ps   11,602      +57.4     +13.2     +7.6      +0.7
Hold, FF, all      19,451      +67.9     +47.0     +20.4     +0.7
=================  ==========  ========  ========  ========  ========

A setup margin of 26 ps covers every endpoint within 50 ps of its limit,
and ``SETUP_SLACK_MARGIN`` is set to it. The release 1.2 target of +20 ps
at sign-off is not added at global route, where it would buy buffers on
paths that the estimate reads too slow. It is added in the ECO on the
routed top instead, whose sizes and swaps repair setup to 28 ps on the
flow's own extraction: the 20 ps of the target and the 8.1 ps by which
that extraction read the ``tail_q[1][6]`` wrap faster than sign-off did,
the largest such optimism of section 3. A hold margin of 18 ps covers the ends near the limit
at SS and the 99.9% point at FF, so ``HOLD_SLACK_MARGIN`` goes from 15 to
18 ps. The one FF outlier (``g_unit[2].u_halfband.outer_q[6]/SI``, +57.4
ps) and the east capture SRAM's address (+111.5 ps at SS, far from its
limit) are left to the routed ECO's hold pass on extracted wires. On the
long arbiter chains the estimate is pessimistic (``coef_data[7]`` at
-120.6 ps in the global-route view against +4.9 ps at sign-off), so no
margin buys anything there.

5. Not checked
==============

The flow's scripts were not changed, and the fix was applied only in the
correlation sessions. The one-mode-a-corner form for the flow's sessions
with both corners was not tried. Run top-35's figures could not be repeated. The global-route
database predates detailed routing and the ECO, so endpoints that the ECO
changed (44 buffers, 47 resized cells) compare unlike layouts. Paths
through the SRAMs rest on their typical-only views and are estimates.

6. Final top (run top-54)
=========================

``make top-correlation`` ran on the final database of run top-54 (the ECO
variant's ``6_final.odb``) with the sign-off's parasitics of run top-54s
and the port-budget settings of section 2, one session a mode and corner.
It passed. The endpoints with less than 50 ps of sign-off slack compare as
listed below (flow slack less sign-off slack, worst endpoint).

=====  ======  =====  ==========  ========  ==========  ====================================
Mode   Corner  Check  Sign-off    Compared  Worst       Endpoint
                      endpoints             difference
=====  ======  =====  ==========  ========  ==========  ====================================
func   SS      setup  60          60        +0.8 ps     ``u_through_bus.u_stage_west.
                                                        data_q[130]/D``
func   SS      hold   13          13        +0.0 ps     ``u_decimator.head_q[0][3]/SI``
func   FF      setup  0           0         none
func   FF      hold   11,995      11,995    -9.0 ps     ``u_clock_reset.sync_event_q/D``
shift  SS      setup  0           0         none
shift  SS      hold   13          13        +0.0 ps     ``u_decimator.head_q[0][3]/SI``
shift  FF      setup  0           0         none
shift  FF      hold   11,989      11,989    -9.0 ps     ``u_clock_reset.sync_event_q/D``
=====  ======  =====  ==========  ========  ==========  ====================================

Over all endpoints the largest differences were -13.5 ps of setup at SS
(``u_capture.west_word_q[5]/D``) and -25.4 ps of hold at SS
(``u_control.u_estimator.pair_total_q[52]/D``), on endpoints with more
than 50 ps of slack. The comparison without the settings was not run on
this database.
