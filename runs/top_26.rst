.. ============================================================================
.. top_26.rst          Final build and sign-off of both levels
.. ============================================================================

=====================================================
Runs lane-11s, top-26 and top-26s: final build
=====================================================

1. Build
========

The lane's inputs equal those of run lane-09, and the rebuilt lane has the
same DEF. Its sign-off ran again as run lane-11s, with the limits that now
hold the outline goal of 5,900 um2, and passes (SIGNOFF PASS, 27 checks).

The top (run top-26) carries every change of runs top-24 and top-25x: the
replicated load enables, the band at the outline goal, ``frame_sync`` at the
south centre, chains of their own for ck_div2 and ck_div4, the delayed ck_tx
tree and the delayed forwarded ``ck_div2_out``. Its sign-off (run top-26s,
with ``--record``) passes 28 checks and leaves the static IR drop open::

    SIGNOFF OPEN adcbe (not signed off): 28 passed; open: ir; not applicable:
    frozen, antenna, rebuilt, faults, record

2. Buffers
==========

``make top-buffer-classes`` counts the buffers and inverters that layout
added at the top, by the nets that they serve. The table compares the final
databases of runs top-22 and top-26.

==============  =========  =========  ==========  ==========  ==========
Class           Rebuffer   Hold       Slew        Total       Total
                top-26     top-26     top-26      top-22      top-26
==============  =========  =========  ==========  ==========  ==========
Scan            1,477      773        144         5,086       2,545
Through-bus     1,095      2,391      1,095       8,014       6,374
Lane ports      1,097      228        102         2,171       2,143
Capture         2,125      397        80          2,677       2,613
Decimator       6,182      34         267         6,879       6,655
Output stage    782        426        6           1,545       1,436
Configuration   1,104      369        38          1,359       1,580
Estimator       6,886      538        115         8,930       7,982
Other classes   129        4          7           908         1,098
**Total**       20,877     5,160      1,854       37,569      32,426
==============  =========  =========  ==========  ==========  ==========

The hold buffers fell from 8,698 to 5,160, most of them on the scan links
between clock branches (3,395 to 773) and on the through-bus (4,156 to
2,391). The bus buffers that are left sit on the functional input paths of
the ck_tx domain, where the clock path of the reference register and that of
the capturing register are derated apart, and no block change removes them.
The repair buffers on long data nets stay at about 21,000, most of them in
the estimator and the decimator, whose registers spread over the 500 um band
and reach macros in both shoulders.

3. Results
==========

The table compares the final top with run top-22.

====================================  ===============  ===============
Figure                                top-22s          top-26s
====================================  ===============  ===============
Placed instances                      67,845           62,839
Cell area                             9,064.9 um2      8,435.0 um2
Utilization of the top's region       56.1%            49.6%
Die                                   71,872 um2       73,907 um2
Worst setup, SS                       +17.1 ps         +38.0 ps
Worst hold, FF                        +4.9 ps          +13.8 ps
Static IR drop, VDD / VSS             3.46% / 3.53%    3.51% / 3.55%
Top's own cells, worst drop           1.87%            1.86%
Flat IR drop, VDD / VSS               2.03% / 1.85%    1.61% / 1.60%
Flat hold, shift, SS / FF             -37.6 / -19.1    +32.3 / +13.9
scan_clk skew, SS                     not judged       82.9 ps
Insertion delay, ck_core, SS          481.0 ps         544.8 ps
Power (workload)                      199.9 mW         195.4 mW
====================================  ===============  ===============

The ck_core insertion delay grew by 64 ps over run top-22 and stays under
the 595 ps limit.

4. Static IR drop
=================

The sign-off command's drop stays where it was, at the node row across the
middle of a lane::

    fail drop/VDD: 3.5084 % (at most 2), 24.6 mV at u_lane1 (120.222, 64.156)
    fail drop/VSS: 3.5511 % (at most 2), 24.9 mV at u_lane4 (276.03, 64.142)

Its current file shows where lane 1's current enters the top grid. Of the
lane's 198 M5 to M6 vias on VDD, which carry 20.72 mA in all, the 18 beside
that row carry 14.05 mA (68%), and no via more than 40 um from it carries
more than 9.5 uA. The largest lines of the file::

    M5,131.0220,66.7770,M6,131.0220,66.7770,1.217e-03
    M5,109.4220,66.7770,M6,109.4220,66.7770,1.164e-03
    M5,136.4220,66.7770,M6,136.4220,66.7770,1.130e-03
    M5,114.8220,66.7770,M6,114.8220,66.7770,1.049e-03

The top's own cells read at most 13.0 mV (1.86%) on VDD and 12.9 mV (1.85%)
on VSS, inside the top's 2% share. The project's flat check (``make
top-flat-ir``), with every lane cell drawing its own sign-off power, reads::

    pass  flat IR VDD: 1.61 % (11.3 mV) at u_control.u_estimator.u_ram1.u_ram
    pass  flat IR VSS: 1.60 % (11.2 mV) at u_control.u_estimator.u_ram1.u_ram
    flat_ir: VDD worst in the lanes' cells 0.90 % (6.3 mV)

The row ``adcbe:ir:drop/*`` stays in signoff/pending as a fault of the
sign-off command. The command's version 1.6d read the same 3.46% on the
database of run top-22, so the retry changed nothing.

5. Own checks
=============

Every own check passes on this build but the IR split, whose sum of the two
sign-off figures (3.79%) rests on the same lane load at one row and stands
in signoff/pending as ``ir_split_total``. The flat timing passes in both
modes at both corners (func hold +34.2 ps SS, +13.9 ps FF), the skew and
insertion limits hold, all 58 chains shift, and the divider simulation
passes.

6. Placement of the decimator and the gathers
=============================================

The unit picture (doc/images/adcbe_units.png) shows where each unit's cells
stand. Each lane's gather sits along the lane's north edge, where the lane's
``smp_out`` pins are. The decimator's eight filter units fill the west half
of the band and the west shoulder, the estimator the east half and the east
shoulder. A filter unit's window spans the rings of four neighbouring lanes,
and its outputs go to the output stage beside the ``out_data`` pins, which
stand on the north edge from x = 64.5 to 219.1 um. Units placed above their
lanes would shorten the input nets of lanes 4 to 7 by as much as they would
lengthen the output nets to those pins, so the floorplan guides neither the
filter units nor the gathers.

7. Sign-off report excerpts
===========================

The lane's run lane-11s::

    PASS  slack        30 of 30 items passed, 206 s
    PASS  clocks       16 of 16 items passed, 541 s
    PASS  drc          3 of 3 items passed, 832 s
    PASS  ir           2 of 2 items passed, 1034 s
    PASS  mutants      2 of 2 items passed, 1345 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS adcbe_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

The top's run top-26s::

    PASS  slack        36 of 36 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 1036 s
    OPEN  ir           0 of 2 items passed, 1117 s
    PASS  mutants      2 of 2 items passed, 1942 s
    PASS  clocks       16 of 16 items passed, 2159 s
    PASS  sdc          32 of 32 items passed, 2165 s
    PASS  drc          3 of 3 items passed, 2537 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN adcbe (not signed off): 28 passed; open: ir; not
    applicable: frozen, antenna, rebuilt, faults, record

8. Not checked
==============

The SRAM macros have typical views only, so the top's slack, power and IR
drop are estimates. Current density is not judged.
