.. ============================================================================
.. top_65.rst          Runs top-55 to top-65: the first global route by cause
.. ============================================================================

=====================================================================
Runs top-55 to top-65: the first global route's overflow by cause
=====================================================================

1. Starting point
=================

Run top-55 rebuilt the final top of release 1.2 (commit fa74cae, run
top-54) to the end of its global-route step, at four threads in place of
eight. Its first global route ended 225 tracks over the adjusted capacity,
as in run top-54, so the layout steps repeat at either thread count. Every
run below changes one thing or a few against a named run, is judged at the
end of the first global route of the global-route step, which follows the
router's pin access and weighs nets by their slack, and was stopped there.
The overflow is read from the router's congestion report and split by
place: the band above the lanes, the south rows below them, the lanes, and
the shoulders.

The 225 tracks of run top-55 stood in three places:

- Band, 94: in two columns above lane 5, x = 324.9 to 325.5 um and 330.0
  to 331.2 um, over the whole band height, where the gcells held 11 to 22
  tracks against 25 or so beside them. These are the columns of the M5
  power straps (x = 1.38 + 5.4 k um, VDD and VSS 0.19 um apart), whose via
  stack on every rail, M2 to M5, blocks M3 and M4 there. The band's demand
  peaks above lanes 3 to 6 (``make top-band-demand``), so the columns there
  overflowed first.
- South rows, 92: at lane 0's east end (x = 90 to 93 um) and under lane 7.
  There is no cell row under a lane, since the tap inserter cuts every
  south row there. Each of the 416 slice data bits has one buffer between
  its port and the lane's pin (a port buffer, or a hold buffer where the
  port is not buffered), and those buffers stood in the channels, so the
  slice nets ran along the south rows to them. The lowest through-bus bits,
  whose strips reached the core's bottom edge, ran west to east along the
  same rows.
- West shoulder, 33: in the stage 1 strip (x = 6.3 to 8.6 um), where each
  tx_in_data bit ran from its port to a port buffer and back to its
  register.

2. Runs
=======

The table lists each run, its change against the run named, and its first
global route. Runs top-56 to top-59 keep the rails on M5; top-60 and later
join them through M3 (section 3).

==========  ==================================================  ======  =====  =====  =====
Run         Change                                              Total   Band   South  Other
==========  ==================================================  ======  =====  =====  =====
top-55      release 1.2 (run top-54) at four threads            225     94     92     39
top-56a     top-55, no input port buffered                      208     115    68     25
top-56b     top-55, M5 VDD and VSS straps half a pitch apart    171     75     66     30
top-56c     both                                                188     81     87     20
top-57a     top-56b, bus strips from 2 um above the lanes'      118     26     41     51
            bottom edge
top-57b     top-57a, no input port buffered                     103     45     55     3
top-57c     top-57a, 2 south rows                               161     9      105    47
top-58a     top-57b, a row under each lane (4 south rows)       71      68     0      3
top-58b     top-58a, 3 south rows                               66      62     2      2
top-58c     top-58a, 3 south rows and a 0.54 um core margin     68      41     22     5
            below, 556 rows
top-58d     top-58a, 2 south rows, row clearance 0.27 um        61      56     1      4
            below the lanes
top-59a     top-58d, only tx_in_data left out of port buffering 74      66     6      2
top-59b     top-58d, every input port buffered                  120     68     2      50
top-59c     top-59a, M6 VDD and VSS straps half a pitch apart   75      71     0      4
top-59d     top-59a, 0.54 um core margin below, 556 rows        84      46     33     5
top-59x     top-59a, channels of 2.5 um                         failed: a wrap repeater found
                                                                no slot
top-60      top-59a, rails joined through M3 straps             29      22     7      0
top-60b     top-60 with 4 south rows                            95      90     0      5
top-61      top-60, M6 pairs 10.8 um apart over the band and    24      19     0      5
            shoulders, 5.4 um over the lanes
top-61a     top-61, placement's routability target 0.9          45      41     0      4
top-61b     top-61, filter strips filled to 45% (55%)           39      33     1      5
top-61c     top-61, placement density 0.55 (0.60)              15      10     0      5
top-61d     top-61b and top-61c                                 failed: detailed placement
top-61e     top-61, placement density 0.50                      18      13     0      5
top-62      top-61c, M5 straps only over the SRAMs              7       4      1      2
top-62a     top-62 at placement density 0.60                    21      16     0      5
top-62b     top-62, filter strips widened to meet over the      13      9      0      4
            channels
top-62c     top-62, placement density 0.52                      19      16     0      3
top-62d     top-62, row halo of 0.81 um round the macros        29      25     0      4
==========  ==================================================  ======  =====  =====  =====

Runs top-57a, top-58a and top-59a remove the causes found in run top-55:
with the strips above the lanes' bottom edge, no bus bit runs in the south
rows, with a row under each lane the slice buffers stand under the lanes'
pins, and with the tx_in_data nets held through port buffering the west
strip clears. Leaving every input unbuffered (top-57b, top-58a) cleared
the west strip too, but the band read 20 to 40 tracks more in each pair
of runs. Two south rows give the band 0.54 um (top-57c, 9 tracks in the
band), but without rows under the lanes the south rows then overflowed
by 105; with a row under each lane at a clearance of 0.27 um, two south
rows hold them (top-58d). A core margin of 0.54 um below the south rows
(top-58c, top-59d) left the south rows short of tracks again at lane 0's
east end.

3. Power grid
=============

The power grid was judged first on fixed placements, by building it again
in a session on a run's clock-tree database and routing that globally, so
that the placement does not move between the variants. On the placement
of run top-59a, without the router's pin access and slack weights:

==============================================  ======  =====
Grid                                            Total   Band
==============================================  ======  =====
as run top-59a (rails to M5, M5 pitch 5.4)      71      60
M7 pitch 43.2 um                                55      43
M6 pitch 10.8 um                                40      38
M5 pitch 10.8 um (rails fed half as often)      23      13
rails to M3 straps, M3 to M6 where they cross   13      4
==============================================  ======  =====

Joining the rails through M3 keeps every rail fed every 5.4 um for each
supply, and the only stacks past M3 stand where an M3 strap crosses an M6
strap. In channels a pitch of 5.4 um with VDD and VSS half a pitch apart
leaves room for one strap, and the grid generator adds the other supply's
strap in each channel (both supplies stand in all seven channels of run
top-60). On the placement of run top-60:

===================================================  ======  =====
Grid                                                 Total   Band
===================================================  ======  =====
as run top-60                                        32      25
M6 VDD and VSS half a pitch apart                    50      36
M6 straps 0.16 um wide                               23      21
M6 pitch 10.8 um everywhere                          9       8
M6 pitch 10.8 um, the lanes' own M6 at 5.4 um        10      9
===================================================  ======  =====

The last row is the grid of run top-61. A lane's own grid keeps 198 M5 to
M6 vias a rail and 44 M6 to M7 vias a rail over each lane, as in release
1.2, so the lanes are fed as before, while the band and shoulders have
half the M6 pairs. On the placement of run top-61c, with pin access and
slack weights as in the flow:

===================================================  ======
Grid or router setting                               Total
===================================================  ======
as run top-61c                                       15
M5 straps only over the SRAMs                        6
the router without slack weights                     2
===================================================  ======

The router without slack weights was tried on three more placements and
read 18, 17 and 29 tracks against 24, 18 and 29 with them, so it was not
taken. M5 straps only over the SRAMs became run top-62.

4. Run top-62
=============

Run top-62 ends its first global route 7 tracks over the adjusted capacity
on 7 gcell edges, each one track over and all with free tracks: 4 in the
band (x = 246.8, 312.9 and 400.1 um, at the meeting of two filter strips
or in one, near the band's top), 2 over lane 0's east end at y = 22.8 um
(three through-bus hops at the height of a lane grid M6 pair, where an
edge holds 2 tracks) and 1 in the south rows under lane 7. Runs top-62a to
top-62d, each a change that should have lowered the local density or
demand there, read 13 to 29. The delay count trial (run top-63,
runs/delay_count_1_2.rst) then ran on this outline and took four buffers,
whose first global route read 5 tracks.

5. The first release build of this grid (runs top-64 and top-64s)
==================================================================

The release build of commit 2caa3ec (lane-17s and top-64, sign-off run
top-64s) signed the lane off, but the top's sign-off failed four checks:

- electrical, port_buffers: 334 tx_in_data ports met their registers with
  no buffer between. Holding the ports out of port buffering had cleared
  the west strip, but the sign-off asks for a buffer there.
- lvs and drc, gds/cells: the SRAMs' M4 to M5 vias, at the default cut
  pitch of 58 nm, took the name VIA45_1_2_58_58 of the lane's own via,
  with an M4 pad of 120 x 96 nm in place of the lane's 104 x 24 nm, and
  the merged GDS drew each lane with the top's via. The same clash gave
  the drc markers of M4.AUX.3, M4.S.1 and M4.W.3 inside the lanes. The
  lanes' own M6 grid's M6 to M7 vias, at their default cut pitch, broke
  V6.S.1-2-3 (3,628 markers).
- ir: 8.39% (VDD) and 8.52% (VSS) against 2%, at top cells in the south
  rows of the shoulders, where release 1.2 read 3.41% and 3.52% at the
  lanes' middle rows. That is no fault of the command: the rails' path to
  M6 through 0.090 um M3 straps, up to 10.8 um long where the M6 pairs
  stood 10.8 um apart, is the cause.
- record: the wire length differs from the recorded one (expected).

The grid was then judged by the layout tool's static analysis of the top's
cells (analyze_power_grid on VDD, with the cells' own power and M8 and M9
set to the extraction rules' resistance), on the clock-tree database of
run top-64b (run top-64a with the SRAM via pitch below), with each grid
built again in the session:

==============================================  ==========  ==========  =============
Grid                                            Worst drop  Mean drop   First global
                                                                        route
==============================================  ==========  ==========  =============
release 1.2 (rails to M5, south row halo 0.27)  3.59%       2.16 mV     349
run top-64 (M3 0.090 um, M6 10.8 um over band)  8.88%       8.81 mV     4
M3 0.162 um, M6 10.8 um over band               6.18%       6.30 mV     not routed
M3 0.090 um, M6 5.4 um everywhere               3.90%       2.83 mV     22
M3 0.162 um, M6 5.4 um everywhere               2.98%       2.16 mV     18
==============================================  ==========  ==========  =============

The global routes of the table are on run top-64b's placement, which was
made for its own grid; a grid judged on another grid's placement reads
high. The last row was taken: its mean drop equals release 1.2's and its
worst is lower. The tx_in_data ports are buffered before global placement
and their buffers join the west strip's group (run top-64a: 4 tracks, west
strip clear), the SRAMs' M4 to M5 vias take a cut pitch of 64 nm, which
gives them a name of their own, and the lanes' own M6 grid is gone (commit
2ab761e).

6. Build of the final inputs (runs lane-18s, top-65, top-65s)
==============================================================

Commit 2ab761e was cloned into an empty folder with an empty build folder
and built with ``make signoff`` (runs lane-18s, top-65 and top-65s). Run
top-65e, the same inputs routed to the end of the global-route step in a
worktree, had read the same first global route.

==========================================  ===============  ===============
Figure                                      top-54(s), 1.2   top-65(s)
==========================================  ===============  ===============
First global route, tracks over             225              26
  of them in the band, south rows, other    94, 92, 39       24, 0, 2
Detailed routing violations                 0                0
Die, um2                                    73,877           73,877
Band above the lanes, um                    26.73            27.26
Lanes' bottom edge, um                      2.160            1.632
Sign-off setup slack, SS                    +40.1 ps         +46.3 ps
Sign-off hold slack                         +16.5 ps         +16.2 ps
Workload power                              191.48 mW        189.45 mW
Cell area                                   7,860.3 um2      7,894.0 um2
Wire length                                 877,821 um       795,690 um
Buffers and inverters added by layout       26,710           26,377
Through-bus hold buffers                    2,255            2,037
Sign-off static IR drop, VDD and VSS        3.41%, 3.52%     3.79%, 3.69%
Own flat IR drop, VDD and VSS               1.56%, 1.53%     4.51%, 4.40%
Own flat timing, worst setup and hold       +22.7, +2.6 ps   +22.7, +13.2 ps
scan_clk skew, SS and FF                    69.6, 56.4 ps    35.1, 34.7 ps
SLVT share of the top's instances           14.6%            7.6%
Placed instances                            57,533           57,513
Sign-off verdict                            OPEN: ir (tool)  FAIL: electrical,
                                                             record; OPEN: ir
==========================================  ===============  ===============

The lane signed off (SIGNOFF PASS, run lane-18s). The top's sign-off (run
top-65s) passed drc, lvs and 24 other checks and failed three:

- electrical, slew/func/SS and slew/shift/SS: the pin u_lane3/scan_mode
  sees 0.2545 ns against its limit of 0.2518 ns, 2.7 ps over. The
  scan_mode net is held by case analysis, and its repair after the tree
  (the repair of case-analysis port nets) left the branch to lane 3 just over the
  limit at the sign-off's extraction. Not mended in this build.
- ir: 3.79% (VDD) and 3.69% (VSS) against the top's 2%, at
  clkbuf_4_0_0__10166_, a ck_core tree buffer at (114.4, 1.35) um, in the
  south row given back under lane 1. No strap reaches under a lane, so that
  row is fed only along its rails from the channels, 48 um apart, and the
  tree builder put a buffer of the 1.06 GHz clock in it. This is a place
  of the design, not the fault of the command that the pending row of
  release 1.2 describes (the lanes' current drawn at one row across their
  middles); the row was not changed before the run and reads as a tool
  row in its output.
- record: the wire length, 795,690 um against release 1.2's recorded
  877,821 um, as expected of a new layout. A second run of the top's
  sign-off with ``--record`` (run top-65r) wrote the new figures.

The own checks (``make own-checks``) pass six of eight: the flat timing
passes every group in both modes at SS and FF, every skew and insertion
delay is within its limit, and the scan shift and divider simulations
pass. The flat IR check reads 4.51% (VDD) and 4.40% (VSS) against 3% for
lane and top together, at the same clock buffer under lane 1, while the
lanes' own cells read at most 0.86%, and the IR split (lane's share plus
the sign-off's top figure) reads 4.03%. ``make views`` passed and the lane
pin order agrees with doc/lane_pins.rst.

The through-bus holds 2,037 hold buffers against the trial's 1,998 at the
global route of four delay buffers (run top-63); the difference is the
ECO's hold repair after detailed routing.

These inputs are therefore not a release: release 1.2 stays commit 70aafd1
(runs/release_1_2.rst). What the next build needs is the two mends above:
keep clock and other high-current cells out of the rows under the lanes,
or reach those rows with a strap, and repair the scan_mode branch's slew
with margin.

7. Not checked
==============

The static IR drop of each grid in section 5 is the layout tool's analysis
of the top's cells, not the sign-off's. The rows under the lanes were not
checked for drop before the build. The runs of section 2 are single
placements, and the spread between runs that differ only in a setting (7
to 29 tracks on run top-62's grid) is as large as the last figure itself.
