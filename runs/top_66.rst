.. ============================================================================
.. top_66.rst          Runs top-66 to top-67: the rows under the lanes
.. ============================================================================

=================================================================
Runs top-66 to top-67: the south rows' supply and the scan_mode slew
=================================================================

1. Starting point
=================

The build of commit 2ab761e (runs lane-18s, top-65, top-65s and top-65r,
runs/top_65.rst) missed two sign-off items that release 1.2 met:

- electrical: the scan_mode pin of lane 3 saw 0.2545 ns of slew against
  its limit of 0.2518 ns.
- ir: 3.79% (VDD) and 3.69% (VSS) against the top's 2%, at a ck_core tree
  buffer in the south row under lane 1. The project's flat check read
  4.51% there.

The flat check's node voltages of run top-65 showed the row under lane 1
holding the tree buffer and about 40 slew repair buffers of nets that run
along the die's south edge, between 0.668 and 0.674 V. The rows of lanes 3
and 4, whose worst cell was a slice buffer, read at most 0.8%.

2. The rows under the lanes (runs top-66a and top-66b)
=======================================================

The slice port buffers are now made before global placement, as the
tx_in_data buffers are, and each lane's 52 buffers join a group whose
region is the row under that lane (flow/top/port_buffers.tcl).

==========  ==================================================  ======  =====  =====  =====
Run         Change                                              Total   Band   South  Other
==========  ==================================================  ======  =====  =====  =====
top-66a     top-65, slice buffers in a region a lane, regions   63      48     11     4
            taken off before the tree as the others
top-66b     top-66a, the slice regions kept until the ECO's     43      37     4      2
            fill
==========  ==================================================  ======  =====  =====  =====

In run top-66a the regions were taken off before the clock tree with the
other placement regions, and the tree's and the repairs' buffers entered
the rows again: 29 load_slew and 7 rebuffer cells stood in them at the
global route. With the slice regions kept through the tree and every
repair (flow/top/pre_cts.tcl), and taken off by the ECO before fill, the
rows held the 416 slice buffers and no other cell (run top-66b, commit
fb0c1e7).

The scan_mode nets are now repaired first on their own, every other net
held, with a 10% slew margin, and then with the rest (flow/top/post_cts.tcl,
21 nets). The repair of case-analysis port nets is a layout hook of the
team tools (commits a949f77 and b345f3f); run top-66b repeated exactly at
commit b345f3f.

3. Build of commit b345f3f (runs lane-19s, top-66, top-66s)
===========================================================

Commit b345f3f was cloned into an empty folder with an empty build folder
and built with ``make signoff`` (NUM_CORES=8). Its first global route
equals run top-66b's (43 tracks), and detailed routing ended with no
violation.

- Lane: SIGNOFF PASS (run lane-19s).
- Top (run top-66s): electrical now passes every slew item; its only
  failing item is the pending row adcbe:electrical:slew/*, which the
  command asks to remove because nothing fails under it. Setup slack at SS
  is +64.0 ps and hold +16.7 ps; power 190.67 mW; 56,883 placed cells;
  wire length 813,608 um.
- ir: 12.89% (VDD) at hold103731 (485.49, 1.35) um and 5.58% (VSS) at
  output3084 (485.51, 1.08) um, in the south-east corner.
- record: the wire length differs from the recorded one (expected).
- The own flat IR check read 13.08% (VDD) and 5.69% (VSS) at the same
  corner. Its other places read at most 1.52% (the rows under the lanes,
  slice buffers alone), 1.26% (shoulders), 1.23% (band) and 0.73%
  (channels). The flat timing passed every group (worst setup +22.7 ps,
  worst hold +12.1 ps, shift mode at FF), every skew and insertion delay
  was within its limit (ck_core insertion 498.5 ps at SS against 595 ps),
  and the scan shift and divider simulations passed.

The corner's drop was no new load alone. The south-east corner's lowest
rows held 90 through-bus output buffers and 104 hold buffers of the
tx_out_data paths (17 and 32 in run top-65), but the node voltages along
the VDD rail at y = 1.35 um fell evenly from x = 466 to 486 um while the
rail above it (y = 1.89 um) stayed within 0.7%: the rail drew its current
along M1. The layout tool's grid showed why: the rows given back under the
lanes (taps.tcl of commit 3201184) abutted the south row segments of the
shoulders and channels, and the grid generator then gave M1 to M2 vias to
the rails of the segments under the lanes alone. 27 rails had none, the
y = 1.08 and 1.35 um rails of the south rows in both shoulders and in all
seven channels. The same grid built on the tap-cell database without the
rows under the lanes, or with the south row made one row across the core,
gave every rail its vias. The fault was in run top-65 too, where the flat
check read 2.11% in the south-east corner behind the 4.51% under lane 1.

4. The south row as one row (run top-67a)
=========================================

taps.tcl now makes the south row that clears the lanes by 0.27 um one row
across the core, and each lane's slice region takes the part of it under
the lane. flow/common/check_rails.tcl runs after the grid and fails any
row rail without M1 to M2 vias along its whole length. On the grid of run
top-66 it failed with 27 of 9,684 rails; on the new grid it passes all
9,652 (commit d352985).

==========  ==================================================  ======  =====  =====  =====
Run         Change                                              Total   Band   South  Other
==========  ==================================================  ======  =====  =====  =====
top-67a     top-66b, the south row one row across the core      58      36     21     1
==========  ==================================================  ======  =====  =====  =====

The layout tool's static analysis of the top's cells (its own activity,
not the sign-off's power, section 5) on the clock-tree database of run
top-67a reads a worst drop of 3.61%, in the band's top row, 0.42% in the
south-east corner and 0.23% under the lanes; on run top-66's final
database it read 10.08% in the corner. The south rows' 21 tracks stand
under lane 7 (x = 413 to 436 um, y = 0 to 1.14 um), on through-bus bits
that run from the repeaters in the channel between lanes 5 and 6 to the
east strip below the lanes; runs top-66a and top-66b had 11 and 4 in the south rows.

5. M6 pairs of 0.160 um (runs top-66c and top-67b)
==================================================

The band's overflow stands on the horizontal layers (M2, M4, M6) just
above the lanes' coefficient pins and at the meeting of filter strips. On
the clock-tree placement of run top-66b, with each grid built again in a
session, routed globally and analysed by the layout tool:

================================================  ==========  ==========  ======
Grid                                              Worst drop  Band's      First
                                                              worst       global
                                                                          route
================================================  ==========  ==========  ======
as run top-66b (M3 0.162 um, M6 0.288 um, 5.4)    3.99%       3.31%       43
M6 pairs 10.8 um apart over the band, the lanes'  6.57%       6.57%       23
own M6 at 5.4 um
the same, M3 0.234 um                             5.73%       5.73%       27
the same, M3 0.306 um                             4.80%       4.80%       32
M3 0.306 um, M6 as run top-66b                    3.97%       2.71%       53
M6 pairs 0.160 um wide at 5.4 um                  4.13%       4.13%       23
================================================  ==========  ==========  ======

The worst drop of the first row and of the row with M3 0.306 um alone is
the south-east corner's rail fault of section 3; the others' worst stands
in the band. The layout tool's activity reads the band about
2.7 times higher than the flat check's sign-off power does (3.34% against
1.23% on run top-66's final database), and the corner's cluster 0.8 times
(10.08% against 13.08%), so these figures rank grids and are no sign-off
estimate.

==========  ==================================================  ======  =====  =====  =====
Run         Change                                              Total   Band   South  Other
==========  ==================================================  ======  =====  =====  =====
top-66c     top-66b, M6 pairs 0.160 um wide                     25      25     0      0
top-67b     top-67a, M6 pairs 0.160 um wide                     48      25     21     2
==========  ==================================================  ======  =====  =====  =====

Pairs of 0.160 um lowered the band's overflow by 11 to 12 tracks in both
placements and by 20 on the fixed placement, at about a quarter more
drop in the band (4.47% against 3.61% on run top-67a's placement, by the
layout tool). No grid of the table reaches zero, so the pairs stay 0.288
um wide, which keeps the band's margin to the top's 2% share.

6. Build of commit d352985 (runs lane-20s, top-67, top-67s)
===========================================================

Commit d352985 was cloned into an empty folder with an empty build folder
and built with ``make signoff`` (NUM_CORES=8). Its first global route
equals run top-67a's (58 tracks), and detailed routing ended with no
violation.

- Lane: SIGNOFF PASS (run lane-20s).
- Top (run top-67s): SIGNOFF FAIL on electrical and record, OPEN on ir.
  electrical failed only on the pending row adcbe:electrical:slew/*,
  under which nothing fails any more; every slew item passes. record
  failed on the wire length (829,856 um against the recorded 795,690 um).
  Setup slack at SS is +41.4 ps and hold +17.0 ps; power 190.43 mW;
  57,799 placed cells.
- ir: 3.27% (VDD) at u_lane1 (119.26, 62.52) um and 3.42% (VSS) at u_lane1
  (119.07, 62.51) um: lane 1's middle row, where the command draws each
  lane's load on one row of nodes, as release 1.2 read 3.41% and 3.52%
  (run top-54s). The south-east corner no longer stands out.
- Own checks: the lane's flat timing passed every group.
  ``make top-buffer-classes`` counts 26,052 added buffers and inverters,
  1,482 of them hold buffers on the through-bus.

The rest of this build's own checks did not finish on their own inputs: a
``make -B`` for the pictures, started in the same clone while the own
checks and a ``--record`` run of the top's sign-off were running, rebuilt
both levels' synthesis and placement and took the final DEF and GDS away
under them. The top's flat timing finished while that ran (it read all
groups as passing), so it is not taken. The floorplan figures, the flat IR
check and the top's scan shift failed on missing files (each check
reported the file it could not find, and none passed), and the
``--record`` run reported errors in its power and ir checks; it was
stopped and is not a run of this record. The build was therefore made again from a clean clone (runs
lane-21s, top-68, top-68s and top-68r, runs/release_1_2_1.rst).

7. Not checked
==============

The runs of sections 2, 4 and 5 are single placements; runs that differ
only in a setting have spread by 7 to 29 tracks before. The static drop of
section 5 is the layout tool's analysis of the top's cells with its own
activity, not the sign-off's; the grid of 0.160 um pairs was not built or
signed off. The through-bus bits under lane 7 (section 4) were not
studied further.
