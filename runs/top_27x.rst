.. ============================================================================
.. top_27x.rst         Through-bus hold floor on the 1.0 database
.. ============================================================================

==============================================
Run top-27x: through-bus hold floor (trial)
==============================================

1. Purpose
==========

Run top-26 carries 2,391 hold buffers on the through-bus. Release 1.1
planned two changes to the ck_tx tree: the shift-mode delay of the bus
registers moves from the root of the tree to the scan_clk input of the ck_tx
clock mux, and stage 1's branch splits close to its registers, so that the
stage 1 registers and the port budgets' reference register share a long
clock path. The trial ran both on the placed database of run top-26, from
the clock tree to global routing with the hold repair of both modes, in
flow variants of its own. The best variant was routed to the end for the
flat timing.

Each variant was measured at two points: after the tree with placement
parasitics, before any repair, and after the shift-mode hold repair on the
global routes. A variant took 30 to 50 s for the tree and 60 to 130 s for
global routing on four threads. Buffers were counted with ``buffer_classes.py`` on a DEF of
the global-routed database, the through-bus hold kind split by the port at
its root or sink. Run top-26 was rerun the same way as the reference and
gave exactly its recorded count (2,391).

2. The reference register gets no common-path credit
====================================================

Neither the flow's timer nor the sign-off timer credits common clock path
between an input delay's ``-reference_pin`` and the capturing register. The
sign-off report of run top-26s (func, FF) shows it on a bus input whose
reference, ``u_stage_west.data_q[59]``, shares the whole ck_tx path down to
``clkbuf_7_0_0`` with the capturing register (launch, then capture)::

    2    6.8216    0.0114    0.0194    0.2644 ^ clkbuf_7_0_0__09796_/Y (BUFx8_ASAP7_75t_R)
                   0.0146    0.0012    0.3043 ^ u_through_bus.u_stage_west.data_q[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    2    8.0233    0.0126    0.0224    0.3102 ^ clkbuf_7_0_0__09796_/Y (BUFx8_ASAP7_75t_R)
                   0.0174    0.0031    0.3586 ^ u_through_bus.u_stage_west.data_q[360]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             0.0000    0.3666   clock reconvergence pessimism
                                       0.0170   slack (MET)

The 45.8 ps between the early and late arrivals at that common buffer stay
in the check, and the path carries three hold buffers. Register to register
the same timer does give credit (45 to 77 ps on the first paths of the
shift-mode hold report), so the derate counts over the
whole tree only for the port budgets. The input hold gap is therefore about
a tenth of the full ck_tx insertion delay, wherever the tree splits, and the
three root buffers of release 1.0 did cost hold.

3. Trials
=========

The variants differ only in the post-CTS and pre-CTS hooks.

=====  =====================================================================
Name   Change
=====  =====================================================================
A0     Three BUFx2 on the mux's scan_clk input (pin A2), not held. The
       setup repair after the tree, in which scan_clk is no clock, removed
       one and resized another, so shift mode lost most of the delay.
A      Three BUFx2 on pin A2, held with set_dont_touch
A5     As A with five buffers
A6     As A with six buffers (A7, seven, in section 5)
B      A0, and a BUFx16f beside the west strip that drives all 385 stage 1
       ck_tx pins before the tree is built
=====  =====================================================================

In trial B the tree builder took the new buffer as a leaf driver. It split
it into nine drivers (the buffer and eight copies) of 38 to 47 registers
each beside the strip, and built the tree above them as before, so stage 1 still shares the path down
to ``clkbuf_7_0_0`` beside the strip and the split is unchanged. Holding the
buffer with set_dont_touch gave the same tree. The extra level lengthened
the insertion delay by 42 ps (SS) and 28 ps (FF).

4. Results
==========

The table gives the ck_tx tree and the bus hold figures. Insertion delay is
the latest late arrival at a ck_tx register and skew the spread of the
arrivals midway between early and late, after the tree (tree) and after the
global-route repair (route). Hold slacks are the worst before any repair.
The shift offset is the mean scan_clk arrival of the stage 2 registers
against that of the top's other registers, at global route.

===================================  =========  =========  =========  =========  =========  =========
Figure                               top-26     A0         A          A5         A6         B
===================================  =========  =========  =========  =========  =========  =========
ck_tx insertion SS, tree / route     648 / 678  578 / 603  578 / 610  578 / 610  578 / 609  629 / 649
ck_tx insertion FF, tree / route     384 / 398  349 / 361  349 / 368  349 / 368  349 / 367  383 / 394
ck_tx skew SS / FF, route            20 / 15    24 / 17    22 / 16    27 / 21    24 / 18    11 / 10
Reference after the tree             stage 2    stage 2    stage 2    stage 2    stage 2    stage 2
Reference at global route            stage 1    stage 1    stage 1    stage 1    stage 1    stage 2
tx_in hold SS / FF, before repair    -51 / -44  -43 / -40  -43 / -40  -43 / -40  -43 / -40  -62 / -53
tx_out hold SS / FF, before repair   109 / 45   109 / 45   109 / 45   109 / 45   109 / 45   120 / 52
Shift offset SS / FF                 -51 / -29  -61 / -34  -54 / -30  -2 / -3    +21 / +9   -14 / -3
Bus hold buffers, inputs             1,754      1,722      1,718      1,910      1,986      2,091
Bus hold buffers, outputs            637        1,023      710        188        81         309
Bus hold buffers, others             0          2          2          8          0          17
**Bus hold buffers, total**          2,391      2,747      2,430      2,106      2,067      2,417
Hold buffers, whole top              5,160      5,255      5,205      4,729      4,362      5,308
Global-route overflow (tracks)       3,016      2,984      3,011      2,712      3,333      2,908
===================================  =========  =========  =========  =========  =========  =========

The reference after the tree is the register that the flow picked over both
corners, ``u_stage_east.data_q[369]`` in top-26 and every A variant and
``u_stage_east.data_q[83]`` in B. At global route the flow picked
``u_stage_west.data_q[228]`` (top-26), ``data_q[306]`` (A0) and
``data_q[367]`` (A, A5, A6), and ``u_stage_east.data_q[40]`` in B. With
one corner loaded, as sign-off times, B's tree gives stage 1 registers at
SS and a stage 2 register at FF, and run top-26s already had stage 1
references at both corners (``data_q[367]`` SS, ``data_q[59]`` FF).

Moving the delay off functional ck_tx shortened the tree by 70 ps (SS) and
35 ps (FF), and the worst input hold gained 8.6 ps and 4.0 ps, a little
more than a tenth of it, as section 2 predicts. The inputs' functional repair after the tree
fell from 1,590 to 1,467 buffers. Splitting at the west strip gained
nothing and lengthened the tree, so B's functional inputs took 1,972.

5. Outputs and shift mode
=========================

No output hold buffer came from the functional mode in any variant: the
count after the tree's repair was 0 on tx_out_data every time, and the
worst functional tx_out hold at global route stayed at +31.8 ps (FF) or
more with the reference in stage 1. Without common-path credit the
reference's place changes only the stage-to-stage skew in that check, and
the clock-to-output and port path cover the derate.

The output buffers come from the shift mode, where both bus budgets count
from a ck_core-tree register at the mean scan_clk arrival. Bus registers
that arrive early fail the output hold, and late ones the input hold. The
three buffers of A on the mux input put the bus where the root buffers of
1.0 did, 30 ps early at FF, and leave 710 output buffers. Six put it 9 ps
late, with 81 output buffers, but the inputs then took 516 buffers in the
repair at global route, against 251 in A. Seven buffers (16 ps late at FF)
gave 62 output and 2,168 input buffers, 2,233 in all, so the total is
lowest at six.

6. Floor
========

The floor is 2,067 bus hold buffers (trial A6), 1,986 on the inputs and 81
on the outputs, against 2,391 in run top-26. The functional repair after
the tree alone puts about 1,470 on the inputs, nearly four an input,
because the 5% derates act on the whole 350 ps (FF) of ck_tx insertion.
Each 10 ps of insertion is worth about 1 ps of input hold, so neither the
mux delay nor a split near the registers comes near the planned 384, and
the target of one hold cell an input is out of reach with this tree and
the fixed budgets.

Routed to the end, A6 read in the flat timing (``make top-flat-timing`` on
its own final netlist and SPEF)::

    pass  skew top scan_clk at SS: 69.6 ps
    pass  skew top scan_clk at FF: 36.0 ps
    pass  skew top ck_tx at SS: 14.7 ps
    pass  skew top ck_tx at FF: 13.8 ps
    pass  flat hold top func at SS: 37.2 ps
    pass  flat hold top func at FF: 13.9 ps
    MISS  flat_hold_top_shift_SS -35.7  ps flat hold slack, shift at SS

The same check on run top-26's route, before its ECO, reads 82.9 ps and
41.7 ps of scan_clk skew and the same kind of shift-mode miss (-26.5 ps).
Both misses are at ``ck_div2_out``, which the ECO delays. The flat ck_tx
insertion delay is 531.5 ps (SS) and 316.7 ps (FF), against 610.9 ps and
356.0 ps. Detailed routing ended with no violation.

7. Not checked
==============

The trial was not signed off and the ECO was not run on A6, so its shift
hold at ``ck_div2_out`` stands as before the ECO. Only A6 was routed, the
other figures are from global routes. The top-level shift offsets above use
the flow's global-route estimates, and the flat scan_clk skew was measured
for run top-26 and A6 alone. The SRAM macros have typical views only.
