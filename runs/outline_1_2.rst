.. ============================================================================
.. outline_1_2.rst     Release 1.2 outline trial and routed outline
.. ============================================================================

=======================================================================
Runs top-37a to top-37d, top-37p and top-39 to top-41: 1.2 outline
=======================================================================

1. Method
=========

The outline of release 1.2 keeps the die width of 502.254 um and takes its
height from global routes of the top at several row counts. Each trial run
placed the top's synthesized netlist at a given row count (``TOP_ROWS``),
built the clock tree with no delay buffers on the ck_tx mux's scan_clk
input, and globally routed it at the release 1.0 layer adjustments (the
stock 0.25 on M2 to M7). The figure compared is the overflow at the end of
the first global route, the tracks by which gcell edges exceed the
adjusted capacity, before the global-route step repairs timing. Runs
top-37a and top-37b used the repair margins of release 1.1 (30 ps setup,
15 ps hold), runs top-37c and top-37d those of the correlation on run
top-34 (26 ps and 18 ps). The trials differ as listed below.

=========  ====================================================================
Run        Arrangement
=========  ====================================================================
top-37a    Shoulder regions seeded by hierarchy (``u_control.u_estimator``
           less ``u_sampler`` east, ``u_control.u_profile_store`` west), a
           centre region for the link, registers and arbiter, 8 south rows
top-37b    East region seeded by the estimator's ck_div4 registers alone,
           centre region, 8 south rows
top-37p    Placement and global route only, at 537 rows, with and without
           the centre region
top-37c    No centre region, 4 south rows
top-37d    As top-37c with 6 south rows, and the band's long nets kept to M6
           and M7 before global routing (a global-route hook, since removed)
=========  ====================================================================

2. Overflow by height
=====================

Run top-37a was stopped at global routing, after the review of the revised
specification ("Carrara-ADCBE Design Review", section 3, 1.2 review,
case 1) showed that its east
region took the estimator's ck_core sample word and ring select out of the
band (7,104 instances, 1,237 um2, where run top-37b moves 5,979 and
1,024 um2). Its first routes read 343,197 tracks over at 520 rows and
301,168 at 537 rows before the router's iterations. Its 508-row run was
stopped before global routing.

Run top-37b seeds the east region with the registers on the ck_div4 branch
of the top's divider gate, at 537 rows::

    [INFO FLW-0939] estimator: 1581 of 1583 ck_div4 registers go east
    [INFO FLW-0936] estimator_shoulder: 5979 instances, 1024 um2 in 3319 um2 (31%), 4 boxes
    [INFO FLW-0936] profile_shoulder: 1275 instances, 233 um2 in 727 um2 (32%), 2 boxes

The table gives the first global route's overflow of each trial height and
the tightest area that the router reported. At 508 rows the router stopped
with an error and the figure is the total of its final congestion
report (the last iteration of run top-37c read 68,275).

=========  ======  ==========  =========  =============  ==========================
Run        Rows    Die, um2    Band, um   Overflow       Tightest area, um
=========  ======  ==========  =========  =============  ==========================
top-37b    508     69,974      13.23      91,888         (282.7, 122.0), 201%
top-37b    520     71,601      16.47      24,382         (347.7, 114.0), 132%
top-37b    537     73,907      21.06      6,262          (347.7, 137.9), 111%
top-37c    508     69,974      14.31      69,555         (88.9, 120.8), 166%
top-37c    520     71,601      17.55      19,679         (240.5, 118.6), 121%
top-37c    537     73,907      22.14      1,292          (90.1, 0.0), 113%
top-37d    520     71,601      17.01      11,077         (347.7, 116.3), 123%
top-37d    530     72,957      19.71      1,540          (261.1, 132.2), 106%
top-37d    537     73,907      21.60      473            (408.1, 136.8), 109%
=========  ======  ==========  =========  =============  ==========================

No height within the outline goal of 74,000 um2 routed without overflow.
The best figure is 473 tracks at 537 rows (run top-37d), and 538 rows
would already exceed the goal (74,042 um2). Every over-capacity edge of
every trial height above 508 rows still had free tracks by the router's
report: at 537 rows 471 gcell edges were 473 tracks over the adjusted
capacity, and the tightest area, (408.1, 136.8) to (410.4, 139.1) um, asked
for 109% of what detailed routing fills.

3. Centre region
================

Run top-37b held the link, registers and arbiter in a region at the band
centre, 846 um2 at 54%. The placement-only global routes of run top-37p at
537 rows gave the figures below.

==============================================  =========
Placement at 537 rows (run top-37p)             Overflow
==============================================  =========
Centre region, as run top-37b                   3,745
No centre region                                2,146
Flatter centre region (1,329 um2, 34%)          4,951
No centre region, 2 south rows                  993
==============================================  =========

The region packed the control units' pins into a wall across the band.
Without it the placer still put the link and arbiter near the band centre,
beside their north-centre pins, so the region was dropped. With 2 south
rows the congestion moved to lane 0's south pins (tightest area at
(90.1, 0.0) um).

4. Cause
========

The congestion report of run top-37c at 537 rows was read net by net and
each congested edge counted against the unit that drives most of its nets.
The shares are decimator 36.8%, estimator sampler 16.9%, link and arbiter
14.3%, gathers 9.3%, flow buffers 7.1%, capture 6.1% and through-bus 5.6%.
The overflow stands in columns of horizontal overflow through the full
band height above lanes 3 to 6. Over the lanes, M6 and M7 belong to the top
alone, and the lanes' abstract blocks M1 to M5, so the band's long nets can
cross there instead.

5. Band nets on M6 and M7
=========================

The trial's fix kept every signal net that has a pin in the band and runs
more than 30 um from west to east to M6 and M7 before global routing, so
that such nets pass over the lanes. It was a global-route hook, since
removed (section 8). The variants were routed on the clock tree of run
top-37c at 537 rows, as listed below.

================================================  ===========  ================
Variant on run top-37c, 537 rows                  Nets         Overflow
================================================  ===========  ================
None                                              none         1,292
Band nets over 30 um on M6 and M7                 4,635        299
Band nets over 20 um on M6 and M7                 6,645        359 to 477
Band nets over 30 um on M4 to M7                  about 4,600  2,513 to 2,785
================================================  ===========  ================

Six south rows in place of four cut the overflow at lane 0's south pins
from about 100 tracks to about 21. Run top-37d carries both changes::

    [INFO FLW-0942] top outline: 9261 sites by 537 rows, band 21.60 um, die 0 0 502.254 147.150 (73907 um2)
    [INFO FLW-0991] 4671 band nets over 30 um kept to M6 and M7

Neither 100 router iterations nor routing without timing weights lowered
the 473 of run top-37d.

6. Outline of the trial
=======================

The trial took 537 rows, a die of 502.254 x 147.150 um (73,907 um2) with a
band of 21.60 um above the lanes and 6 south rows. The row count stands,
but the south rows and the band-net hook did not survive detailed routing
(section 8). The congestion of run top-37d at each height is shown below,
from the first global route.

.. image:: images/outline_1_2_520_rows.png

.. image:: images/outline_1_2_530_rows.png

.. image:: images/outline_1_2_537_rows.png

Of the 473 tracks at 537 rows, 264 lie in the band (163 of them above lanes
4 and 5), 138 over the north ends of the lanes, mostly vertical, 51 in the
bus strips and shoulder rows (31 in the west bus strip) and 11 in the south
rows. The macros' pin channels carry none.

The mean place of the link, registers and arbiter registers and the
farthest lane coefficient pin from it are given below (``FLW-0967``, after
placement).

=======  ==========================  ==========================
Rows     Centre, um                  Farthest coefficient pin
=======  ==========================  ==========================
520      (217.3, 118.1)              245.3 um
530      (227.0, 126.4)              231.1 um
537      (230.1, 128.9)              230.4 um
=======  ==========================  ==========================

The plan expected about 205 um from a centre at the channel between lanes
3 and 4, and release 1.1 ran about 400 um.

7. Buffers
==========

The buffers and inverters that layout had added by the end of the global
route of run top-37d at 537 rows (``make top-buffer-classes`` on its
``5_1_grt.def``) are given below against run top-34, whose figures are
from the routed top.

==============  ==========  ==========  ==========
Class           top-34      top-37d     Hold kind
                                        top-37d
==============  ==========  ==========  ==========
Clock           none        310         0
Scan            2,698       2,212       715
Neighbour       none        513         0
Through-bus     8,408       7,805       3,407
Lane ports      1,983       1,787       331
Capture         2,056       1,924       326
Decimator       4,963       4,878       60
Output stage    1,153       1,551       866
Configuration   1,613       2,089       256
Estimator       5,345       5,103       149
Other classes   930         33          0
**Total**       29,149      28,205      6,110
==============  ==========  ==========  ==========

Run top-34's record gives no clock or neighbour class, so the two columns
do not match row for row.

8. Detailed routing, runs top-39 to top-41
==========================================

Run top-39 built the final top on the trial's outline: 537 rows, 6 south
rows, the band-net hook and five delay buffers on the ck_tx mux's scan_clk
input (the record of run top-38). Its placement is that of run top-37d::

    [INFO FLW-0942] top outline: 9261 sites by 537 rows, band 21.60 um, die 0 0 502.254 147.150 (73907 um2)
    [INFO FLW-0991] 4670 band nets over 30 um kept to M6 and M7
    [INFO FLW-0967] control registers centred at (230.1, 128.9) um, farthest coefficient pin 230.4 um

Its first global route ended 583 tracks over the adjusted capacity and the
last global route of the step 542. Detailed routing did not converge. After
two calls 93,722 violations were left, 48,185 of them shorts on M6 and
10,682 cut spacing faults on V6, and the router reported that the layout
would not close::

    [INFO FLW-0971] 93723 routing violations left, second routing call

The final extraction refused the layout (9,840 faults), so run top-39 has no
parasitics and no sign-off figure. The faults stood on the two layers to
which the hook had held the band's long nets, so a low global-route
overflow on M6 and M7 did not mean that they could be detail-routed. The
hook was removed, and run top-40 repeated run top-39 without it. Run top-41
then went back from 6 south rows to 4. The three runs are compared below.

=======  ==========  ===========  ============  ============  ==================
Run      South       Band-net     First global  Last global   Detailed routing
         rows        hook         route         route of the  violations
                                                step
=======  ==========  ===========  ============  ============  ==================
top-39   6           4,670 nets   583           542           93,722 after two
                                                              calls
top-40   6           none         2,341         2,553         0
top-41   4           none         1,445         1,571         0
=======  ==========  ===========  ============  ============  ==================

Without the hook the first global route rose to 2,341 tracks, but detailed
routing finished without a violation. Four south rows give the band
22.14 um in place of 21.60 um and took the first global route down to
1,445 tracks, again routed without a violation. Run top-37c, with the
same south rows and no hook or delay buffers, had read 1,292. The tightest area of run
top-41's first global route is at lane 0's south pins, (90.1, 0.0) um at
115%, the congestion that the trial's two extra south rows had eased.

The quick groups of sign-off were run on each routed top and read as
follows. Run top-41's figures are after its ECO, and run top-42 is a second
ECO on run top-41's routed top.

=======  ==========  ==========  ==============================================
Run      Setup, ps   Hold, ps    Electrical group
=======  ==========  ==========  ==============================================
top-40   +4.7        +11.6       failed, 337 ps of slew at SS against 320 ps on
                                 ``u_clock_reset.u_divider.g_div4.u_gate_div4.
                                 u_icg/SE``
top-41   +33.8       +16.3       failed, 387 ps at the input of the scan_mode
                                 buffer above lane 7
top-42   +33.9       +16.3       passed
=======  ==========  ==========  ==============================================

Two faults outside the outline showed in run top-40. The ECO's setup repair
had found nothing to repair, because its second (shift) mode dropped the
functional constraints, as it had since release 1.1. The ECO now reads the
functional constraints for their own mode, and in run top-41 it took the
flow's worst setup from -21.5 ps to +28.3 ps with 105 resized cells.
scan_mode, held by case analysis, runs about 300 um unbuffered from its
north pin to the ck_div4 gate, which now stands in the east shoulder. One
buffer above lane 7 (run top-41) still left 387 ps at its input, and two
buffers in the band (run top-42) pass.

9. Final outline
================

The final outline is 537 rows with 4 south rows (1.08 um), a band of
22.14 um above the lanes and a die of 502.254 x 147.150 um (73,907 um2).
The lanes stand at y = 2.160 um in the final DEF of run top-41::

    [INFO FLW-0942] top outline: 9261 sites by 537 rows, band 22.14 um, die 0 0 502.254 147.150 (73907 um2)
    [INFO FLW-0967] control registers centred at (226.3, 127.5) um, farthest coefficient pin 233.4 um

The first global route of the final top ended 1,445 tracks over the
adjusted capacity (run top-41). No height within 74,000 um2 routed without
overflow, and 1,445 is the lowest overflow from which detailed routing
could finish. Detailed routing of the final top started from that global
route, against the plan's rule that it start only from a global route
without overflow. The target of zero overflow is open.

The buffers and inverters of the routed top of run top-42
(``make top-buffer-classes``) are given below.

==============  ==========
Class           top-42
==============  ==========
Clock           469
Scan            2,083
Neighbour       516
Through-bus     6,186
Lane ports      2,012
Capture         1,981
Decimator       4,737
Output stage    1,681
Configuration   2,194
Estimator       4,874
Other classes   27
**Total**       26,760
==============  ==========

By kind the total is 10,868 rebuffer, 4,865 hold, 6,617 load and slew,
829 wire, 1,446 port, 1,458 repeater, 459 clock and 218 other buffers. The
through-bus holds 1,724 hold buffers.

10. Not checked
===============

No trial run was detail-routed, so the trial gave no DRC count, sign-off
slack or power for the 1.2 outline. The repair of the global-route step of
run top-37d raised the overflow again, to 1,291 and then 1,317 tracks,
after 3,929 hold buffers in shift mode, and left ``ck_div2_out`` 8.3 ps
short of hold (1,298 gcell edges 1,317 tracks over the adjusted capacity,
all with free tracks).

The floorplan check was not run on the trial databases. By the placer's
own figures run top-37d holds 49.1% of the die less the lanes (51.8% of the
core less the lanes) after the global route, but only about 42.7% after
placement, under the check's lower bound of 46%. The ck_tx delay count was
not tried on these runs. The placement of the estimator sampler beside the
gathers and the slew of the band nets that ran on M6 and M7 over the lanes
in run top-37d were not checked.

The congestion of the final top was not counted by unit as in section 4,
and no cut of the band's demand was made before its detailed route. The
floorplan figures and the full sign-off of the routed top (run top-42s)
are not part of this record.

11. Later outlines
==================

The outline of sections 6 to 9 was replaced. Counting the band's nets by
unit (``make top-band-demand``) showed the decimator's windows and the
estimator's sample frame crossing the overflowing cuts. A split of the
estimator's operand select by lane group overflowed more in each of its
layouts, and the width that the east shoulder's outer column and the
channels did not use went to the band: 546 rows at a 35.64 um east
shoulder (run top-47, 358 tracks) and 554 rows with 3 um channels as well
(run top-53, 225 tracks), each within the outline goal. Those runs and the
final top are recorded in runs/top_54.rst.
