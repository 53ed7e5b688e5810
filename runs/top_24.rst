.. ============================================================================
.. top_24.rst          Replicated load enables and a taller band
.. ============================================================================

=====================================================
Run top-24: replicated load enables, band at the goal
=====================================================

1. Changes
==========

Run top-23x had found the worst placement paths on single load-enable and
select registers that drive wide register banks over the band. The RTL of
commit 5b3ed39 gives each such register one copy a bank: a load enable for
the rings of each lane in the decimator, a load enable and slot for each byte
at both ends of the capture gather, a read strobe for each 32-bit slot or
half word in the capture, profile and estimator macro wrappers, an arbiter
strobe for each two lanes and a sweep strobe at each end of the die. The
synthesized netlist is proved equal to the RTL and the testbench passes every
run on it.

The top's outline took a repair share of 50% of the synthesized area, while
run top-22 routed 85%. With the measured share the band wants 548 rows, and
the outline is held to the specification's outline goal of 74,000 um2: 537
rows, die 502.254 x 147.150 um (73,907 um2). ``frame_sync`` moved to the
south centre beside ``ck_core``, where the specification places it. The ECO
stage delays the forwarded ``ck_div2_out`` by three buffers (section 3).

2. Results
==========

The table compares the top of run top-22 with this run. Setup and hold are
the flow's own report on the routed database, the flat figures come from the
project's flat timing after the ECO.

====================================  ===============  ===============
Figure                                top-22           top-24
====================================  ===============  ===============
Synthesized cells                     29,121           29,222
Cells after placement                 57,701           52,184
Worst setup after placement           -550.3 ps        -185.4 ps
Cells, routed                         67,845           62,475
Cell area, routed                     9,064.9 um2      8,363.7 um2
Rebuffer / hold / slew buffers        20,332 / 8,698   18,875 / 8,428
                                      / 3,790          / 1,419
Utilization of the top's region       56.1%            49.3%
Die                                   71,872 um2       73,907 um2
Worst setup, routed                   +17.1 ps (s/o)   +49.1 ps
Worst hold, routed                    +4.9 ps (s/o)    +0.1 ps
Global-route overflow                 not recorded     783 tracks
Flat hold, shift, SS / FF             -37.6 / -19.1    +9.2 / +0.0
====================================  ===============  ===============

3. Forwarded clock
==================

The flat shift-mode hold miss at ``ck_div2_out`` was traced in the crossing
report's sessions. The forwarded clock leaves the ck_div2 tree at a leaf and
reaches the port on its early path before the mean register arrival, while
the port's budget counts from the reference register's late arrival less
the common path. The reference is the specification's, so the miss was real.
Before the ECO's delay the flat timing read::

    MISS  flat_hold_top_shift_SS -36.2  ps flat hold slack, shift at SS
    MISS  flat_hold_top_shift_FF -25.8  ps flat hold slack, shift at FF

Three BUFx2 ahead of the port buffer moved the forwarded edge about 60 ps
later at SS, and the flat shift hold then read +9.2 ps (SS) and +0.0 ps
(FF), set by other paths.

4. Sign-off
===========

The sign-off run top-24s was stopped after 21 checks, once the next build
(run top-25) had shown far fewer hold buffers. Twenty checks had passed,
among them slack, electrical, corners, gatesim, power, routing,
rtl and lvs. The static IR drop stood open as in run top-22s::

    VDD  Worstcase IR drop: 2.44e-02 V  Percentage drop  : 3.49 %
    VSS  Worstcase IR drop: 2.49e-02 V  Percentage drop  : 3.55 %

mutants, drc, clocks, sdc, constrained, exceptions, antenna, goals, levels
and record were not run on this database.

5. Not taken over
=================

The hold buffers stayed at 8,428. Run top-25 treats their two main causes.
