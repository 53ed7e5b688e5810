.. ============================================================================
.. release_1_2.rst     Release build from a clean checkout
.. ============================================================================

=====================================================
Runs lane-16s, top-54, top-54s and top-54r: release 1.2
=====================================================

1. Run
======

Commit 530f6a5 was cloned into an empty folder with an empty build folder,
and ``make signoff`` and then ``make views`` ran there at eight threads.
``make signoff`` built both levels from the RTL to GDS (runs lane-16 and
top-54), ran the sign-off command on each level (runs lane-16s and
top-54s) and then the own checks. It took 82 minutes, ``make views`` three
more. The clone has no copy of the locked limits beside it, so the lock
check was not applicable there.

The top's first global route ended 225 tracks over the adjusted capacity,
as in run top-53, and the ECO found no setup path under its 28 ps margin
and added 60 hold buffers, as in run top-53.

2. Verdicts
===========

The sign-off command's verdict lines were::

    SIGNOFF PASS adcbe_lane: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults
    SIGNOFF FAIL adcbe (not signed off): 27 passed; failed: record; open: ir;
    not applicable: lock, frozen, antenna, rebuilt, faults

The record check compares the run's main figures with runs/signoff.csv,
which held those of the first 1.2 top (run top-42s). The wire length moved
by more than its 2%::

    fail wire_length_um: 8.7782e+05, recorded as 9.0455e+05 (within 1.81e+04)

Run top-54r ran the sign-off command again on the same build with
``--record``, which wrote the final top's figures to runs/signoff.csv
(the record check is then not compared), and every other check read as in
run top-54s::

    SIGNOFF OPEN adcbe (not signed off): 27 passed; open: ir; not applicable:
    lock, frozen, antenna, rebuilt, faults, record

The top's only open check is the static IR drop, which stands in
signoff/pending as a fault of the command: 3.41% (VDD) and 3.52% (VSS)
against the top's 2% share. ``make signoff`` returned a failure for the
record check and one own check::

    MISS  ir_split_total 3.75  3.75 % static IR drop, lane and top together, limit 3 %

That figure adds the command's top IR drop to the lane's, so it follows
the open IR row. Every flat timing group passed, among them::

    pass  flat setup top func at SS: 22.7 ps
    pass  flat hold top shift at FF: 2.6 ps
    pass  skew top scan_clk at SS: 69.6 ps
    pass  utilization top: 47.5 % utilization (12878.5 um2 of cells in 27111.2 um2), limit 52 %
    pass  flat IR VDD: 1.56 % (10.9 mV) at u_control.u_estimator.u_ram1.u_ram VDD M1 481.0540 101.7120, limit 3 % for lane and top together

``make views`` passed, with the lane pin order (353 signal and 2 supply
pins) agreeing with the lane LEF.

3. Figures of the README
========================

The README's figures are those of this build: runs lane-16s, top-54 (own
checks, ``make top-buffer-classes``, ``make top-correlation``, ``make
top-band-demand``) and top-54s. The layout pictures, the congestion
picture of the first global route, the unit picture and the crossing
report (``make crossings RUN=top-54``) were made from this build.

==========================  ===========  ===========
Figure                      top-54s      top-54r
==========================  ===========  ===========
Setup slack, func SS        +40.1 ps     +40.1 ps
Hold slack                  +16.5 ps     +16.5 ps
Workload power              191.48 mW    191.48 mW
Cell area                   7,860.3 um2  7,860.3 um2
Die                         73,876.7     73,876.7
                            um2          um2
Static IR drop              3.52%        3.52%
==========================  ===========  ===========

4. Earlier build
================

The first 1.2 top (commit e189115, runs top-42 and top-42s) was rebuilt
from a clean checkout as runs lane-14s and top-43s, and again on a new
machine as runs lane-15s and top-44s, and both repeated its figures. Its
record is runs/top_42.rst.
