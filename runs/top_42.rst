.. ============================================================================
.. top_42.rst          Runs top-39 to top-42s: the routed 1.2 top
.. ============================================================================

===================================
Runs top-39 to top-42s: the 1.2 top
===================================

1. Runs
=======

Run top-39 routed the 537-row outline with the band's long nets held to M6
and M7. Detailed routing left 93,722 violations (48,185 shorts on M6), so
the hold was dropped. Run top-40 routed without it, with 6 south rows: its
first global route overflowed by 2,341, setup at SS was +4.7 ps and the
ck_div4 clock gate's scan enable broke the slew limit (337 ps). Run top-41
used 4 south rows (overflow 1,445) and made the ECO repair setup in its own
mode, which had been a no-op since release 1.1 because the ECO read the
wrong mode's SDC. Setup went from -21.5 ps to +28.3 ps in the flow's view
and +33.8 ps at sign-off, but a new buffer on the same enable broke the
slew limit (387 ps). Run top-42 drove the enable through two buffers and
passed the quick sign-off. Run top-42s failed only the levels check, since
the lane's sign-off record predated an RTL change, and the IR row.

Detailed routing of top-41 started from a global route with 1,445 tracks
of overflow, against the plan's rule. It ended without violations.

2. Buffers by class
===================

The added buffers of run top-42 are counted by ``make top-buffer-classes``
against release 1.1 (run top-34).

=============  =======  =======
Class          top-34   top-42
=============  =======  =======
through-bus    n/r      6,186
estimator      5,345    4,874
decimator      4,963    4,737
configuration  n/r      2,194
scan           n/r      2,083
lane ports     1,983    2,012
capture        2,056    1,981
output stage   1,153    1,681
neighbour      n/r      516
clock          n/r      469
other          n/r      27
total          29,149   26,760
=============  =======  =======

Classes marked n/r are not given in the release 1.1 records read here.
The through-bus holds 1,724 hold buffers (4,503 in run top-34).
