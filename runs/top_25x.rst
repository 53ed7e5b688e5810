.. ============================================================================
.. top_25x.rst         Hold buffers at their causes
.. ============================================================================

=================================================
Runs lane-10x and top-25x: hold buffers at cause
=================================================

1. Causes
=========

The buffer count of ``make top-buffer-classes`` on run top-22 put 4,156 of
the top's 8,698 hold buffers on through-bus paths and 3,395 on scan links.
Every hold-buffered path was timed again on the ECO database, in both modes
at SS and FF, with and without the hold buffers on it. Two causes carried
most of them.

Scan links between the branches of the divider's clock gates (1,304 links
between ck_core, ck_div2 and ck_div4 registers) carried 3,079 buffers. The
registers' clock arrivals differ by 4 ps in the median, but below each gate
the branches are derated apart (37.8 ps) against 11.0 ps of common-path
credit. The scan stitch grouped the whole ck_core family into one set of
chains.

In shift mode scan_clk reaches the through-bus registers over the ck_tx tree.
On the database of run top-24 their mean arrival was 220.8 ps (FF) and
402.3 ps (SS) against 257.5 ps and 481.0 ps over the top's other 7,276
registers, so every shift path out of the bus ran early against the port
budgets and the scan flops beside it. The flat timing report read 123.4 ps
of scan_clk skew at SS, over the 100 ps limit.

2. Fixes
========

The top's scan stitch gives ck_div2 and ck_div4 chains of their own
(``SCAN_CHAIN_CLOCKS`` in the top's settings): five ck_core chains of 903
and 904 flops, two of ck_div2 (589), two of ck_div4 (790, 791) and one of
ck_tx (773). Three BUFx2 at the root of the ck_tx tree, behind its clock
mux, move the bus registers' arrival by 33.6 ps (FF) and 66.9 ps (SS), which
a trial insertion on the top-24 database measured before the change.

The trial ran both changes on a lane with the split as well (lane-10x).

3. Results
==========

The table compares run top-24 with the trial.

===================================  ==============  ==============
Figure                               top-24          top-25x
===================================  ==============  ==============
Hold buffers, top                    8,428           3,823
Rebuffers / slew buffers             18,875 / 1,419  20,666 / 1,852
Cells, routed                        62,475          60,830
Cell area, routed                    8,363.7 um2     8,279.1 um2
Worst setup / hold, routed           +49.1 / +0.1    +43.8 / +13.4
Global-route overflow                783 tracks      2,665 tracks
Flat hold, func SS / FF              +9.2 / +0.0     +34.0 / +13.4
Flat hold, shift SS / FF             +9.2 / +0.0     +28.5 / +12.7
Flat setup, func SS                  +18.5           +14.9
scan_clk skew, SS / FF               123.4 / 79.0    61.2 / 35.8
===================================  ==============  ==============

Every gcell edge over the global router's adjusted capacity still had free
tracks, and detailed routing ended with no violation in both runs.

At the lane the split gave the opposite result: 823 hold buffers against
782, 20,323 cells against 20,131 and +14.9 ps of setup at the route stage.
The lane keeps one chain family for ck_core and ck_div2, so its layout stays
that of run lane-09. The trial's top was built on the lane-10x views, so its
figures differ slightly from the build that followed (run top-26).

4. Not checked
==============

The trial was not signed off. The ck_tx delay was sized on the top-24
database; the arrival gap of the final build is taken from its own flat
timing.
