.. ============================================================================
.. release_1_2.rst     Release build from a clean checkout
.. ============================================================================

======================================
Runs lane-14s and top-43s: release 1.2
======================================

1. Run
======

Commit e189115 was cloned into an empty folder with an empty build folder,
and ``make signoff`` and then ``make views`` ran there at eight threads.
``make signoff`` built both levels from the RTL to GDS, ran the sign-off
command on each level (runs lane-14s and top-43s) and then the own checks.
It took 36 minutes, ``make views`` one more. The clone has no copy of the
locked limits beside it, so the lock check was not applicable there.

The top's first global route ended with the same 1,445 tracks of overflow
as run top-41, the ECO started from the same -21.5 ps, and the added
buffers by class equal those of run top-42 (26,760), so the layout is the
one that the README describes.

2. Verdicts
===========

The sign-off command's verdict lines were::

    SIGNOFF PASS adcbe_lane: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF OPEN adcbe (not signed off): 28 passed; open: ir; not applicable:
    lock, frozen, antenna, rebuilt, faults

With the lane signed off again, the levels check that run top-42s had
failed passes. The top's only open check is the static IR drop, which
stands in signoff/pending as a fault of the command. ``make signoff``
returned a failure because one own check missed::

    MISS  ir_split_total 3.78  3.78 % static IR drop, lane and top together, limit 3 %

That figure adds the command's top IR drop to the lane's, so it follows
the open IR row. Every flat timing group passed, among them::

    pass  flat setup top func at SS: 22.7 ps
    pass  flat hold top func at FF: 5.7 ps
    pass  skew top scan_clk at FF: 46.9 ps
    pass  utilization top: 47.6 % utilization (12915.2 um2 of cells in 27141.2 um2), limit 52 %
    pass  flat IR VDD: 1.65 % (11.6 mV)

``make views`` passed, with the lane pin order (353 signal and 2 supply
pins) agreeing with the lane LEF.

3. Figures against the README
=============================

The README's figures come from runs top-42 and top-42s. The release build
repeated them.

==========================  ==========  ===========
Figure                      top-42s     top-43s
==========================  ==========  ===========
Setup slack, func SS        +33.9 ps    +33.9 ps
Hold slack                  +16.3 ps    +16.3 ps
Workload power              191.61 mW   191.61 mW
Cell area                   7,889.4 um2 7,889.4 um2
Die                         73,906.7    73,906.7
                            um2         um2
Static IR drop              3.54%       3.54%
==========================  ==========  ===========
