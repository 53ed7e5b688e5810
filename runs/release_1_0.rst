.. ============================================================================
.. release_1_0.rst     Release build from a clean checkout
.. ============================================================================

=========================================
Runs lane-12s and top-27s: release 1.0
=========================================

1. Run
======

Commit d91faa1 was cloned into an empty folder with an empty build folder,
and ``make signoff`` and then ``make views`` ran there at eight threads.
``make signoff`` built both levels from the RTL to GDS (runs lane-12 and
top-27), ran the sign-off command on each level (runs lane-12s and top-27s)
and then the own checks. It took 77 minutes and ``make views`` 2 minutes.
The sign-off runs judged the record check against runs/signoff.csv. The
clone has no copy of the locked limits beside it, so the lock check was not
applicable there. It passed on runs lane-11s and top-26s in the working
checkout.

The final DEFs of both levels are equal byte for byte to those of runs
lane-11s and top-26, so the layouts are those that the README describes.

2. Verdicts
===========

The sign-off command's verdict lines were::

    SIGNOFF PASS adcbe_lane: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF OPEN adcbe (not signed off): 28 passed; open: ir; not applicable:
    lock, frozen, antenna, rebuilt, faults

The top's only open check is the static IR drop, which stands in
signoff/pending as a fault of the command. The own checks ended with::

    MISS  ir_split_total 3.79  3.79 % static IR drop, lane and top together, limit 3 %
    own checks: 1 of 8 failed
    signoff: 1 steps failed

That miss is the second row of signoff/pending, the sum of the two sign-off
figures. Every other own check passed, and ``make views`` passed with the
lane pin order check::

    pass  lane pin order: 353 signal and 2 supply pins of build/views/lane/adcbe_lane.lef agree with doc/lane_pins.rst

3. README figures
=================

Every figure of the README's targets table was compared with this run. The
table lists those that the run measures, and none differs.

==================================  =====================  =====================
Figure                              README                 Release run
==================================  =====================  =====================
Setup slack, lane / top, SS         +18.5 / +38.0 ps       +18.5 / +38.0 ps
Hold slack, lane / top              +13.2 / +13.8 ps       +13.2 / +13.8 ps
Placed instances, lane / top        20,131 / 62,839        20,131 / 62,839
Static IR drop, lane / top          0.24% / 3.55%          0.24% / 3.55%
Flat IR drop                        1.61%                  1.61%
Skew ck_core / scan_clk, SS         39.2 / 82.9 ps         39.2 / 82.9 ps
Skew ck_core to ck_div4, SS         67.3 ps                67.3 ps
Insertion ck_core / ck_div4, SS     544.8 / 577.5 ps       544.8 / 577.5 ps
Utilization, lane / top             58.0% / 49.6%          58.0% / 49.6%
Die, lane / top                     5,845.7 / 73,906.7     5,845.7 / 73,906.7
Coverage, top, lines / branches     99.1% / 97.7%          99.1% / 97.7%
Mutants, top                        29/30, 15/20           29/30, 15/20
Scan shift                          58 chains pass         58 chains pass
==================================  =====================  =====================

4. Not checked
==============

The views were not read by a tool other than the place-and-route tool and
KLayout. The SRAM macros have typical views only, so the top's slack, power
and IR drop are estimates.
