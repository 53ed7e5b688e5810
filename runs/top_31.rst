.. ============================================================================
.. top_31.rst          Sign-off misses of runs top-31 to top-33
.. ============================================================================

=====================================================
Runs top-31 to top-33: closing the top for sign-off
=====================================================

1. Runs
=======

Runs top-31 to top-33 took run top-30's floorplan to the sign-off
command's quick groups (``--only slack,electrical``). Each fixed what the
one before had shown, and none was taken over. The table gives the sign-off
figures of each routed top after its ECO.

=======  ===================================  ============  ============  ==========
Run      Change                               Setup, SS     Hold          Slew
=======  ===================================  ============  ============  ==========
top-30   outline at 531 rows                  +8.8 ps       -7.3 ps       9 pins
                                                            (shift, FF)   over
top-31   scan_mode net repaired after the     -29.5 ps      +14.1 ps      pass
         tree; shift-mode hold repaired in
         the ECO (5 ps)
top-32   wrap registers held in the end       +7.8 ps       -7.2 ps       3 pins
         units' strips; ECO without hold                    (shift, FF)   over
         repair
top-33   regions taken off after placement;   -196.1 ps     +3.1 ps       pass
         shift-mode hold repaired in the
         ECO (8 ps)
=======  ===================================  ============  ============  ==========

2. Causes
=========

In run top-31 the tail registers of the frame wraps stood beside lanes 6
and 7, next to their source, so the path from them into unit 0's adders
ran the width of the die through a chain of seven slew buffers and missed
setup by 29.5 ps. They and the head registers were then held in the strips
of units 0 and 7, so that the long hop is the wrap from the lane output
register, which has the lane's 500 ps output budget.

The regions keep every cell that joins later out of their boxes. In run
top-32 the repair and hold buffers of the bus inputs and of the filter
units were legalized outside the strips, and the ECO's hold buffers up to
tens of um away, so that one bus input missed setup by 353 ps once the ECO
had repaired hold. From run top-33 on the regions are taken off after
placement, when their members are placed.

The bus inputs' shift-mode hold misses had one cause. The six delay
buffers on the scan_clk input of the ck_tx mux, the count that trial run
top-27x found on release 1.0's shorter tree, clocked the bus registers
107 ps (FF) after the reference of the shift budgets in run top-32. Each
bus input then needed about 100 ps of hold delay in shift mode, which the
functional setup of the same input could not spare once the ECO added it
(run top-33, tx_in_data[75] to its stage 1 register, nine hold cells). Run
top-34 adds no delay.

3. ECO attempts that were dropped
=================================

A slew repair of the whole routed top in the ECO added 1,338 buffers on
long wires and left the parasitics stale. A shift-mode hold repair with a
15 ps margin put 989 buffers on 374 ends, which detailed routing could not
wire again (4,269 violations after two calls). The ECO keeps a hold repair
with an 8 ps margin, after the forwarded clock's delay.
