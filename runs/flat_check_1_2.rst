.. ============================================================================
.. flat_check_1_2.rst  Flat timing check on the sign-off outputs
.. ============================================================================

=====================================================
Flat timing check on the levels' sign-off outputs
=====================================================

1. Change
=========

The own flat timing (``make top-flat-timing`` and ``make lane-flat-timing``)
times the top with all eight lanes as netlists, in both modes at SS and FF.
Up to release 1.1 it read the flow's own netlists and parasitics (the ECO
variant's ``6_final.v`` and ``6_final.spef``). On run top-34 it missed setup
at SS in the functional mode by -39.1 ps (ck_tx to ``tx_out_data``) and by
-17.6 ps (ck_core to ck_div2, filter unit 7's sum registers to the output
stage), where the sign-off command (run top-34s) passed with +0.9 ps.

The check now reads, for each level, the netlist and the parasitics that the
sign-off command wrote: ``layout/final.v`` and ``parasitics/SS.spef`` or
``FF.spef`` of ``build/signoff/adcbe`` and ``build/signoff/adcbe_lane``. The
lane's netlist is linked under the top, and the lane's parasitics are read
once for each of ``u_lane0`` to ``u_lane7``. A missing file fails the
session, and so the check.

2. Causes
=========

Three causes and two smaller differences were found, by timing the same
paths in sessions of both timers and comparing them with the sign-off's
reports of run top-34s.

2.1 Parasitics
--------------

The flow's extraction differs from the sign-off's. On the ck_core to ck_div2
path the flow's parasitics made the ck_div2 branch from the top's divider
gate 12 ps early at the capture register and the data path 5 ps late:

==============================================  ==========  ==========  ==========
Point on u_decimator.g_unit[7] ... outer_q[8]   Old check   Sign-off    New check
to u_output_stage.out_data_q[52], SS, ps
==============================================  ==========  ==========  ==========
Data arrival at ``out_data_q[52]/D``            2,310.56    2,305.2     2,304.58
Capture clock at ``out_data_q[52]/CLK``         2,338.20    2,350.1     2,350.63
Slack                                           -17.57      +0.9        +0.74
==============================================  ==========  ==========  ==========

On the sign-off's parasitics the clock arrival of every top register agrees
with the sign-off's within 0.3 ps.

2.2 Reference register of the ck_tx budgets
-------------------------------------------

The SDC counts each port budget from the register nearest the mean clock
arrival (``at_mean_arrival``). The 773 ck_tx registers all arrive between
500 and 520 ps (midway between early and late) in the two bus stages, so a
shift of the mean by a few ps moves the reference from one stage to the
other. On the flow's parasitics the mean was 504.2 ps and the reference a
stage 1 register (``u_stage_west.data_q[328]``), on the sign-off's it is
508.2 ps and a stage 2 register (``u_stage_east.data_q[90]``), as in the
sign-off. Both are within 3 ps of the mean.

2.3 Timer
---------

The layout tool's timer, which ran the old sessions, counts an output budget
from the reference register's early clock arrival and credits the clock path
that the reference shares with the launching register. The sign-off's timer
(OpenSTA) counts it from the reference register's late arrival, with no such
credit. At the ck_tx reference the early and late arrivals lie 86.6 ps apart
at SS. With a stage 1 reference the shared path ends three buffers below the
root (42.9 ps of credit), which gave the -39.1 ps::

     1460.87 ^ clkbuf_leaf_3__10166_/Y (BUFx24_ASAP7_75t_R)
     1461.48 ^ u_through_bus.u_stage_west.data_q[328]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       42.87   clock reconvergence pessimism
      -39.05   slack (VIOLATED)

With the top alone and the same inputs, the two timers agree within 0.06 ps
on every port path without a reference register, and differ by up to
55.8 ps on those with one (``cfg_in_*`` hold, for example). The sessions
therefore run in OpenSTA (``sta``), as the sign-off's recipe for a flat run
of one's own describes.

2.4 Smaller differences
-----------------------

The sign-off reads the parasitics again after the SDC, because the timer
keeps each net's reduced model from the SDC's first arrival query, and the
check now does the same. The sign-off also times the clock gates from its
copies of the kit's sequential views, without the arcs' enable conditions.
With the kit's own views OpenSTA passes no edge through a divider gate whose
enable is held in shift mode, which left 419 of each lane's 3,453 shift
registers untimed. The check reads those copies from the level's sign-off
output.

3. Port budget reference
========================

The check takes the reference register of each clock from the SDC itself
(the register that ``at_mean_arrival`` named), writes it with the mean
arrival, and fails a session whose SDC named none, because its budgets then
count from the clock port and not from the tree. At the top the SDC counts
every register of the clock, the lanes' included. The register nearest the
mean of the top's own registers, which the top's sign-off takes, is written
beside it.

The table gives the reference registers at SS and FF next to those of the
sign-off (run top-34s). Where the top's own registers alone are counted, the
check finds exactly the sign-off's register at every clock, mode and corner.
With the lanes counted, ck_core, ck_div2 and scan_clk count from another
register, and the mean moves by up to 6.1 ps.

=====  ======  ========  ========================================  ========================================  ===========================================
Mode   Corner  Clock     Sign-off (top-34s)                        Own registers, new check                  SDC, lanes counted, new check
=====  ======  ========  ========================================  ========================================  ===========================================
func   SS      ck_tx     ``u_stage_east.data_q[90]``               ``u_stage_east.data_q[90]``               ``u_stage_east.data_q[90]``
func   SS      ck_core   ``u_estimator.select0_b_q[1]``            ``u_estimator.select0_b_q[1]``            ``u_lane6/u_coef.gain_q[59]``
func   SS      ck_div2   ``u_link.header_q[4]``                    ``u_link.header_q[4]``                    ``u_lane3/u_buffer.frame_q[38]``
func   FF      ck_tx     ``u_stage_east.data_q[90]``               ``u_stage_east.data_q[90]``               ``u_stage_east.data_q[90]``
func   FF      ck_core   ``u_decimator.frame_q[8][14]``            ``u_decimator.frame_q[8][14]``            ``u_lane4/u_diff.g_sample[0].low_q[3][21]``
func   FF      ck_div2   ``u_profile_store.ram_write_data_q[54]``  ``u_profile_store.ram_write_data_q[54]``  ``u_output_stage.out_data_q[248]``
shift  SS      scan_clk  ``u_estimator.skew_down_q[29]``           ``u_estimator.skew_down_q[29]``           ``u_lane2/u_window.own_line[5][19]``
shift  FF      scan_clk  ``u_output_stage.out_data_q[145]``        ``u_output_stage.out_data_q[145]``        ``u_lane7/u_skew.x_q[51]``
=====  ======  ========  ========================================  ========================================  ===========================================

The mean arrivals behind them, in ps, are 497.7 (lanes counted) against
503.8 (own) for ck_core at SS, 501.6 against 500.5 for ck_div2 and 475.3
against 474.5 for scan_clk. The lane level's own sessions find the lane
sign-off's reference registers at every clock, mode and corner.

4. Results
==========

The corrected check was run on the sign-off outputs of runs top-34s and
lane-13s (``build/signoff/adcbe`` and ``build/signoff/adcbe_lane``). Its four
top sessions were started by hand, each with the define's command line, two
or three at a time; the lane ran as ``make lane-flat-timing``. A top session
takes 10 to 15 minutes with one thread, most of it in the SDC's reference
measurement. Both levels pass every check::

    pass  flat setup top func at SS: 0.9 ps
    pass  flat hold top func at SS: 34.3 ps
    pass  flat setup top func at FF: 214.2 ps
    pass  flat hold top func at FF: 13.2 ps
    pass  flat setup top shift at SS: 1547.4 ps
    pass  flat hold top shift at SS: 34.3 ps
    pass  flat setup top shift at FF: 1633.9 ps
    pass  flat hold top shift at FF: 13.2 ps
    timing_report top: all checks pass
    timing_report lane: all checks pass

The worst slacks of each session are compared below with the sign-off
command's, in ps. The top's hold at FF is a lane-internal path, whose
figure is the lane sign-off's.

======  ======  =============  ===============  =============  =============
Mode    Corner  Setup, check   Setup, sign-off  Hold, check    Hold, sign-off
======  ======  =============  ===============  =============  =============
func    SS      +0.9           +0.9             +34.3          +34.3
func    FF      +214.2         +214.2           +13.2          +14.3 (lane +13.2)
shift   SS      +1,547.4       +1,546.4         +34.3          +34.3
shift   FF      +1,633.9       +1,631.2         +13.2          +14.3 (lane +13.2)
lane    all     as sign-off    lane-13s         as sign-off    lane-13s
======  ======  =============  ===============  =============  =============

The table gives every path group of the top, worst setup and hold slack in
ps, before (run top-34 on the flow's outputs) and after (the corrected check
on top-34s). The eight slice clocks are given as one row, the worst over the
lanes, which lie within 0.5 ps of each other.

======  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========
Mode    Launch    Capture   Setup SS  Setup SS  Setup FF  Setup FF  Hold SS   Hold SS   Hold FF   Hold FF
                            before    after     before    after     before    after     before    after
======  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========
func    ck_core   ck_core   0.5       10.5      279.9     279.3     34.5      34.3      13.9      13.2
func    ck_core   ck_div2   -17.6     0.9       412.8     421.9     49.7      48.0      14.5      13.6
func    ck_core   ck_div4   240.6     250.5     522.5     527.2     93.3      93.1      33.3      33.1
func    ck_div2   ck_core   62.6      74.9      486.7     491.9     88.9      88.8      35.0      34.7
func    ck_div2   ck_div2   171.0     189.8     537.3     557.6     43.9      49.3      15.5      14.9
func    ck_div2   ck_div4   818.0     848.2     1308.5    1318.2    174.2     169.7     63.5      61.7
func    ck_div4   ck_core   57.9      63.5      424.7     427.0     147.5     146.4     72.4      71.8
func    ck_div4   ck_div2   1157.8    1179.7    1494.2    1503.7    135.5     128.8     65.6      62.7
func    ck_div4   ck_div4   832.4     846.9     2140.1    2148.2    47.1      46.7      14.5      14.3
func    ck_smpN   ck_core   1711.5    1712.4    1801.7    1802.3    no path   no path   no path   no path
func    ck_smpN   ck_div2   863.1     871.2     1385.4    1388.7    no path   no path   no path   no path
func    ck_smpN   ck_smpN   754.5     754.0     923.9     923.6     43.2      43.1      16.4      16.3
func    ck_tx     ck_tx     -39.1     5.3       211.7     214.2     55.6      53.9      18.2      17.3
shift   scan_clk  scan_clk  1491.3    1547.4    1603.3    1633.9    34.5      34.3      9.5       13.2
======  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========

The three misses of run top-34 (``flat_setup_top_func_SS``,
``group_setup_top_func_SS_ck_tx_ck_tx`` and
``group_setup_top_func_SS_ck_core_ck_div2``) are gone. The worst ck_tx path
is now a bus input (``tx_in_data[332]``, +5.3 ps, as at sign-off), and every
``tx_out_data`` path has more than the fifth worst ck_tx slack, +9.8 ps. The
ck_core setup at SS is the coefficient data from the arbiter into lane 7
(``coef_data[7]`` to ``u_coef.gain_q[55]``, +10.5 ps, where the sign-off
reads +4.8 ps at the lane's pin on its timing view). The shift-mode hold at
FF of ``ck_div2_out``, 9.5 ps in run top-34, is no longer among the five
worst hold paths.

5. Bad inputs
=============

``make top-flat-timing-case`` runs the top check with a shift-mode SDC that
asks ``ck_div2_out`` to hold 1 ns past its reference register, and must fail
by about that budget. It was kept as it was, and the corrected check fails
it::

    MISS  flat_hold_top_shift_SS -896.1  ps flat hold slack, shift at SS
    MISS  flat_hold_top_shift_FF -959.3  ps flat hold slack, shift at FF
    MISS  group_hold_top_shift_SS_scan_clk_scan_clk -896.1  ps hold slack from scan_clk to scan_clk
    MISS  group_hold_top_shift_FF_scan_clk_scan_clk -959.3  ps hold slack from scan_clk to scan_clk
    timing_report top: 4 misses
    pass  the flat timing fails the bad hold budget

Its functional sessions pass as in section 4, so the four misses are the
bad budget's alone.

``make flat-timing-input-case`` (new) runs the lane check twice. With a
sign-off folder that holds the lane's netlist but no parasitics, every
session stops before timing and the check fails. With
``tests/cases/flat_timing/ideal_reference.sdc``, which reads the lane's
functional SDC as if no tree were built, the SDC names no reference
register, so both functional sessions are refused and the check fails::

    ERROR missing lane sign-off output .../flat_input_case/signoff/parasitics/SS.spef
    MISS  flat_timing_lane_shift_SS none  the session left no result (...)
    ERROR the SDC named no reference register for its port budgets
    MISS  flat_timing_lane_func_SS none  the session left no result (...)
    MISS  flat_timing_lane_func_FF none  the session left no result (...)
    pass  the flat timing fails without parasitics and on budgets that ignore the tree

6. Not checked
==============

The SRAM macros have typical views only, so every slack on a path through
them is an estimate. The SDC's reference measurement leaves macros out only
where a layout database names them, so in these sessions, linked from
netlists, the six macros' clock pins may count among their clocks'
registers (two pins in about 1,180 for ck_div2). This was not checked.
With the lanes counted as well, the SDC's reference registers of ck_core,
ck_div2 and scan_clk differ from the sign-off's (section 3), and the port
paths on those clocks were not compared path by path with the sign-off's. ``make own-checks`` and the
crossing document (``make crossings``) were not run again, the scan shift
simulation still reads the flow's netlists, and the README, the integration
notes and signoff/pending still cite the misses of run top-34.
