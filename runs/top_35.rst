.. ============================================================================
.. top_35.rst          Outline at the later repair share (not taken)
.. ============================================================================

==============================================================
Run top-35: outline at run top-34's repair share (not taken)
==============================================================

1. Change
=========

Run top-34 passed the sign-off command's slack and electrical groups, but
the floorplan check read its cells and macros at 52.5% of the core less the
lanes, over the 52% it then held the top to: taking the regions off after
placement had raised the repair share from 55.5% to 58.7%. Run top-35 took
the outline from that share, 533 rows and a die of 502.254 x 146.070 um
(73,364 um2)::

    [INFO FLW-0942] top outline: region 25176 um2, 9261 sites by 533 rows, die 0 0 502.254 146.070

2. Results
==========

The routed top filled 51.6% of its region, global routing ended 6,876
tracks over the adjusted capacity, and detailed routing left no violation.
The sign-off command's quick groups then failed by a few ps after each of
six ECO variants, listed below.

===============================================  =============================  ==========
ECO variant                                      Worst setup at sign-off, SS    Electrical
===============================================  =============================  ==========
As run top-34                                    -3.3 ps, lane 7 coef_addr      1 pin over
Repeater at each lane's scan_mode pin, setup     -3.5 ps, lane 7 coef_addr      pass
repair margin 25 ps, then 50 ps
Buffers of every coefficient port of lanes 5     -18.4 ps, arbiter read-back    pass
to 7 sized up
Buffers of lane 7's coef_addr sized up           -9.4 ps, arbiter read-back     pass
Buffers of lane 7's coef_addr swapped to SLVT    -7.4 ps, arbiter read-back     pass
===============================================  =============================  ==========

The flow's own extraction read the coefficient address to lane 7 at
+97.6 ps and the arbiter's read-back (``lane_q[2]`` to ``value_q[1][0]``)
at -18.8 ps, where sign-off read -3.5 ps and -9.4 ps. The address runs
about 400 um from the arbiter in the west of the band through eight slew
buffers, and the two extractions differ most on such long wires, so no
repair in the flow sees that miss, and every edit of that chain moved the
arbiter's read-back. The run was not taken. The specification counts its
region over the die less the lanes, where run top-34 reads 49.7%, so the
floorplan check was corrected to count so, and release 1.1 takes run
top-34.
