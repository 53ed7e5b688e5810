.. ============================================================================
.. lane_06.rst         First lane to GDS at 12 taps and its sign-off
.. ============================================================================

=========================================================
Runs lane-06 and lane-07: the 12-tap lane to routed GDS
=========================================================

1. Flow
=======

Both runs synthesize and place the 12-tap lane with the settings of run
lane-04 (17,983 synthesized cells, 3,453 scan flops) and take it on through
clock tree, repair, global and detailed routing, filler cells and the GDS
merge. The settings after placement are as follows.

============================  ================================================
Step                          Setting
============================  ================================================
Clock tree                    ``-max_skew 30`` ps, clock wires estimated on M5
Constraints after the tree    SDC read again with the tree built
Repair                        slow and fast corners, hold margin 15 ps
Global route                  stock layer adjustments, incremental repair
Filler and fill               filler cells only, no metal fill
============================  ================================================

The platform has no metal density rules, and the first attempt of lane-06
stopped in the flow's fill step for want of them. Metal fill is therefore
left out, and only filler cells close the rows.

2. Clock tree
=============

One tree serves ck_core and the gated ck_div2 branch, which the tree
builder balances against ck_core's own sinks. The ck_smp registers hang
behind the lane's clock mux on a subtree of their own.

.. code-block:: text

   [INFO CTS-0901]  Latency 210.4 - 221.0 ps, skew 10.6 ps, largest slew at a register 37.6 ps
   [WARNING CTS-0928] By the timer the registers of ck_core lie 44.3 ps apart
   [WARNING CTS-0928] By the timer the registers of ck_div2 lie 38.9 ps apart

Sign-off measured 198 ps of mean ck_core arrival and 204 ps for ck_div2 at
the slow corner, against the 250 ps that the plan gives the inside of the
lane. Repair after the tree found 367 hold misses, the worst (-55.6 ps) on
the slice inputs, whose input delay may be as low as -50 ps, and added 698
hold buffers.

3. Global route
===============

The lane was judged at global route before it was routed in detail.
Global routing ended with no overflow: two gcell edges stand two tracks
over the derated capacity, with real tracks free on both, and the tightest
area is at 97% of what detailed routing can fill. Repair on global-route
parasitics left setup at +13.4 ps and hold at +15.0 ps. Detailed routing
then ended with no violation.

4. Sign-off of lane-06
======================

The full sign-off of lane-06 ended with SIGNOFF FAIL. Its failing items
are listed in this table.

==========  =============================================================
Check       Figure
==========  =============================================================
slack       hold/shift/SS -2.4 ps, ``scan_in[0]`` to
            ``u_buffer.input_q[3]/SI``, 1 of 6,910 endpoints
coverage    test bands fails on RTL (reply status 2, expected 0)
gatesim     24 of 24 runs fail with random and all-ones start states
mutants     control mutants 65% caught, at least 70% required
record      no row for the lane in ``runs/signoff.csv``
==========  =============================================================

The hold miss is a chain head. The functional constraints cut hold from
the scan inputs, so the flow never repaired these paths. In shift mode the
scan inputs count from the mean clock arrival (178 ps at the reference
register), and ``u_buffer.input_q[3]`` sits on a late leaf of the slice
clock subtree (217 ps) with only its input buffer in front of it.

.. code-block:: text

   0.1785   input external delay
   0.2092 v input190/Y (BUFx12f_ASAP7_75t_R)
   0.2288 v u_buffer.input_q[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   0.2312   data required time
  -0.0024   slack (VIOLATED)

5. Fix in lane-07
=================

A hook after global routing reads the shift constraints as a second mode,
with a slow and a fast scene, and repairs hold in both modes on
global-route parasitics. Placement estimates had shown the chain heads at
+15 ps, the global routes at +4.3 ps, and the routed lane at -2.4 ps, so
the repair has to see the routes. It added 12 hold buffers on five chain
heads. The later stages and the written SDC stay functional.

The two runs compare as follows. Slack, skew and drop are sign-off's
figures.

===============================  ============  ============
Figure                           lane-06       lane-07
===============================  ============  ============
Cells (placed, no filler)        20,223        20,235
Cell area                        3,153.9 um2   3,154.6 um2
Utilization                      57.8%         57.9%
SLVT share                       12.8%         12.8%
Worst setup (func, SS)           +20.6 ps      +20.7 ps
Worst hold (all modes)           -2.4 ps       +12.7 ps
Clock skew                       not recorded  16.7 ps
ck_core mean arrival (SS)        not recorded  198 ps
Router violations                0             0
Wire length                      117,030 um    116,997 um
Power (TT, workload)             14.45 mW      14.46 mW
Static drop (VSS)                not recorded  0.25%
Sign-off verdict                 FAIL          FAIL
===============================  ============  ============

6. Sign-off of lane-07
======================

Run lane-07 passed every sign-off check but one, and its figures stand in
``runs/signoff.csv``. Slack, clocks, electrical, DRC, LVS, routing, power
and drop passed. Coverage and mutants passed too, after the RTL and
testbench in the working tree had changed between the two runs. The
remaining failure is
``gatesim``: all twelve tests fail on both the synthesized and the routed
netlist when the simulation starts from random or all-ones state.

.. code-block:: text

   ERROR workload at 37692.588 ns: reply df8520d2: 2 of 133 data words
   ERROR workload at 37692.588 ns: READ ID after power-on: reply header df8520d2, expected 20010200

The RTL testbench fails in the same way, at the same time, when it is run
with ``+verilator+rand+reset+2 +verilator+seed+2``. The cause is therefore
a register of the configuration reply path that a core reset does not
clear, and neither the lane netlist nor its layout.

7. Not checked
==============

The lane abstract (LEF and one Liberty view per corner, each from its own
session) was written from lane-07, but no top was built on it, so hold
across the lane boundary is unchecked. The DRC deck ran on 36 of the 65
windows of the die, and its 11,866 markers in the rules that stock blocks
break were not judged.
