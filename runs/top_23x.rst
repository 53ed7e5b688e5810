.. ============================================================================
.. top_23x.rst         Placement without kept timing-driven buffers
.. ============================================================================

===================================================
Run top-23x: placement without kept repair buffers
===================================================

1. Cause
========

The top has 67,848 placed instances against a goal of about 20,000, while
synthesis gives 29,121 cells. Counted by name in the routed DEF, 20,332 of
them are ``rebuffer`` cells, 8,698 hold buffers, 3,790 slew buffers and 765
wire-length buffers, besides the 1,152 scripted bus repeaters. The 20,192
rebuffer cells of the placed DEF come from timing-driven global placement,
which keeps the buffers of its repair passes::

    [INFO GPL-1013] Total timing-driven delta area: 1761.44 (+36.08%)
    [INFO GPL-1014] Final placement area: 6644.09 (+36.08%)

The worst paths at placement run from single load-enable registers to
wide register banks spread over the band, such as ``u_decimator.load_q`` to
``u_decimator.frame_q`` (-550.3 ps through 25 buffers).

2. Change
=========

The same netlist was placed and routed in a separate work area with
``GPL_KEEP_OVERFLOW = 0``, so that placement repairs only in estimate and
keeps no buffer. Everything else stayed as in run top-22.

3. Result
=========

The table compares the flow's reports of both runs, setup at SS and hold
at FF on the extracted routed database, before the ECO stage.

=====================================  ============  ============
Figure                                 top-22        top-23x
=====================================  ============  ============
Cells after placement                  57,701        43,153
Worst setup after placement            -550.3 ps     -914.4 ps
Buffers added after the tree           4,216         11,376
Hold buffers after the tree            3,370         3,362
Cells, routed                          67,848        64,644
Cell area, routed                      9,065.2 um2   8,570.0 um2
Worst setup, routed                    -7.7 ps       -25.9 ps
Total negative slack, routed           -18.1 ps      -336.8 ps
Worst hold, routed                     +14.5 ps      +10.7 ps
=====================================  ============  ============

Repair after the tree put back most of the buffers that placement had not
kept, so the count fell by only 5% while setup lost 18 ps. The worst path
at placement became ``u_capture.west_load_q`` to ``west_word_q`` through a
chain of twelve slew buffers (-914.4 ps). The setting was not taken over.
Copies of the load-enable registers near their banks would shorten these
nets, but that is an RTL change after the freeze, and it was not made. The
size of the top stays a listed miss in the README.
