.. ============================================================================
.. release_1_1.rst     Release build from a clean checkout
.. ============================================================================

======================================
Runs lane-13s and top-36s: release 1.1
======================================

1. Run
======

Commit 9f38211 was cloned into an empty folder with an empty build folder,
and ``make signoff`` and then ``make views`` ran there at eight threads.
``make signoff`` built both levels from the RTL to GDS (runs lane-13 and
top-36), ran the sign-off command on each level (runs lane-13s and top-36s)
and then the own checks. Both commands took 66 minutes, while the
continuous integration ran beside them at low priority. The sign-off runs judged the
record check against runs/signoff.csv. The clone has no copy of the locked
limits beside it, so the lock check was not applicable there. It passed on
run top-34s in the working checkout.

The final DEFs of both levels are equal byte for byte to those of runs
lane-11s and top-34, so the layouts are those that the README describes.

2. Verdicts
===========

The sign-off command's verdict lines were::

    SIGNOFF PASS adcbe_lane: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF OPEN adcbe (not signed off): 28 passed; open: ir; not applicable:
    lock, frozen, antenna, rebuilt, faults

With the lane signed off again, the levels check that run top-34s had
failed passes. The top's only open check is the static IR drop, which
stands in signoff/pending as a fault of the command. The own checks ended
with::

    MISS  flat_setup_top_func_SS -39.1  ps flat setup slack, func at SS
    MISS  group_setup_top_func_SS_ck_core_ck_div2 -17.6  ps setup slack from ck_core to ck_div2
    MISS  group_setup_top_func_SS_ck_tx_ck_tx -39.1  ps setup slack from ck_tx to ck_tx
    FAIL  utilization: 52.5% (target 52%, window 46 to 52)
    MISS  ir_split_total 3.77  3.77 % static IR drop, lane and top together, limit 3 %
    own checks: 2 of 8 failed

The flat timing misses and the IR split stand in signoff/pending. The
utilization line is the floorplan check of commit 9f38211, which counted the
region over the core. Commit 52762f0 counts it over the die less the lanes,
as the specification does, and on this build's final DEF it reads 49.7%,
as the own floorplan figures of the same run do. ``make views`` passed with
the lane pin order check.

::

    pass  lane pin order: 353 signal and 2 supply pins of build/views/lane/adcbe_lane.lef agree with doc/lane_pins.rst

3. README figures
=================

Every figure of the README's targets tables was compared with this run.
The table lists those that the run measures, and none differs.

==================================  =====================  =====================
Figure                              README                 Release run
==================================  =====================  =====================
Setup slack, lane / top, SS         +18.5 / +0.9 ps        +18.5 / +0.9 ps
Hold slack, lane / top              +13.2 / +14.3 ps       +13.2 / +14.3 ps
Flat setup slack, top, SS           -39.1 ps               -39.1 ps
Placed instances, lane / top        20,131 / 59,987        20,131 / 59,987
Die, top                            73,093.0 um2           73,093.0 um2
Static IR drop, lane / top          0.24% / 3.53%          0.24% / 3.53%
Flat IR drop                        1.65%                  1.65%
Workload power                      193.6 mW               193.6 mW
Coverage, top, lines / branches     99.1% / 97.8%          99.1% / 97.8%
Mutants, top, all / control         29/30, 15/20           29/30, 15/20
Scan chains                         58 pass                58 pass
==================================  =====================  =====================

4. Continuous integration
=========================

``.ci/run`` ran in a fresh clone of commit 6c5c0d6 with an empty HOME and
passed 13 of 13 steps (58 minutes at low priority beside this run, about
21 minutes alone in earlier runs).
