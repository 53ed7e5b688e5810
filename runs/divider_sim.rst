.. ============================================================================
.. divider_sim.rst     Four-state simulation of the nine dividers
.. ============================================================================

======================================================
Run divider-sim: four-state simulation of the dividers
======================================================

1. Design
=========

The top and each of the eight lanes hold one ``adcbe_divider``, which gates
ck_core into ck_div2 and, at the top, ck_div4. The 2:1 and 4:1 crossings are
timed as synchronous, so all nine dividers must restart on the same ck_core
edge at every ``div_sync`` and never give a divided period below nominal
("Carrara-ADCBE Specification", sections 4.3 and 4.4). The sign-off list
also asks for a four-state simulation in which no control output is unknown
after reset.

The testbench ``tb/adcbe_divider_tb.sv`` runs the whole top at RTL, lanes
and SRAM models included, in the simulator's four-state mode with seed 1.
The three kit cells that the RTL instantiates (clock gate, inverter,
AO22) are plain models written by ``tools/run_divider_sim.sh``. The
stimulus is a power-up core reset, its release, four RESYNC packets sent at
shifted phases of ck_div4, and a second core reset asserted and released off
the frame edge.

2. Properties and log lines
===========================

The next table lists the three properties, how the testbench checks them and
the log lines of the passing run that show them.

======================  =====================================  ==================================
Property                Check                                  Log line
======================  =====================================  ==================================
One phase               All nine phase counters equal on       ``PHASE nine dividers compared on
                        every ck_core cycle from 30 cycles     253 ck_core cycles ..., 0
                        after each release or resync to the    mismatches``
                        next stimulus. Every RESYNC packet
                        must restart each divider exactly
                        once, seen as one lengthened period.
                        The top's ck_div2 must rise on a
                        frame reference edge.
No short period         Every rising edge of the nine ck_div2  ``PERIOD ck_div2 of nine dividers:
                        and of ck_div4, once the phase is      2205 periods, shortest 1.884 ns``
                        known, against 2 and 4 ck_core         and ``PERIOD ck_div4: 124
                        periods.                               periods, shortest 3.768 ns``
No unknown control      ``cfg_in_ready``, ``cfg_out_valid``,   ``CONTROL ... watched for 512
                        ``out_valid`` and ``ck_div2_out``      ck_core cycles from 17.427 ns,
                        checked at every change, from the      reset released at 40.235 ns, 0
                        fourth ck_div2 edge of the power-up    unknown``
                        reset to the end of the run.
======================  =====================================  ==================================

The simulator rounds each half of ck_core to 1 ps, so a simulated ck_core
period is 0.942 ns and the nominal ck_div2 and ck_div4 periods are 1.884 ns
and 3.768 ns. Too few phase samples, periods or watched cycles fail the run.
The run script also fails when any of the ``PHASE``, ``PERIOD`` and
``CONTROL`` lines is missing from the log.

The passing run printed these lines::

    INFO 105.975 ns: after reset, phases 01 01 01 01 01 01 01 01 01
    INFO 175.683 ns: after resync 0, phases 11 11 11 11 11 11 11 11 11
    INFO 245.391 ns: after resync 1, phases 11 11 11 11 11 11 11 11 11
    INFO 316.983 ns: after resync 2, phases 11 11 11 11 11 11 11 11 11
    INFO 388.575 ns: after resync 3, phases 11 11 11 11 11 11 11 11 11
    INFO 499.731 ns: after second reset, phases 01 01 01 01 01 01 01 01 01
    PHASE   nine dividers compared on 253 ck_core cycles after reset, four resyncs and a second reset, 0 mismatches
    PHASE   top ck_div2 on a frame reference edge 128 times
    PERIOD  ck_div2 of nine dividers: 2205 periods, shortest 1.884 ns, longest 8.478 ns, 8 restarts each
    PERIOD  ck_div4: 124 periods, shortest 3.768 ns, longest 8.478 ns
    CONTROL cfg_in_ready cfg_out_valid out_valid ck_div2_out watched for 512 ck_core cycles from 17.427 ns, reset released at 40.235 ns, 0 unknown
    DIVIDERS PASS: one phase after reset and each resync, no short divided period, no unknown control output

The eight restarts of each divider are the power-up reset, its release, the
four resyncs and the assertion and release of the second reset.

3. Cause and fix
================

The earlier testbench checked the divided periods and the phases, but
compared the control outputs only in the windows in which the phases were
compared. An output that was unknown in the first 30 ck_core cycles after a
release or a resync went unseen. Its log had no line for the periods or the
control outputs, and a RESYNC packet that restarted no divider passed,
because the dividers then simply stayed in one phase.

The testbench now watches the control outputs on their own from the fourth
ck_div2 edge of the power-up reset, counts the restarts of every divider
around each RESYNC packet, and prints one summary line a property. The run
script takes each fault case from ``tests/cases/divider_sim/CASE.sed``,
applies it to a copy of the RTL file that the case names, and fails on a
missing summary line.

4. Fault cases
==============

Each fault is a sed script applied to a copy of one RTL file, run as
``tools/run_divider_sim.sh CASE``. The next table gives the outcome of each
case with the earlier testbench and with the current one.

================  =======================================  ==========  ================================
Case              Fault                                    Earlier     Current
================  =======================================  ==========  ================================
none              no fault (``make divider-sim``)          pass        pass
no_hold           no pulse suppression after ``div_sync``  fail, 14    fail, 50 errors (short periods,
                                                           errors      no restarts)
no_resync         RESYNC packet issues no ``div_sync``     pass        fail, 36 errors (no restart on
                                                                       any of the four resyncs)
no_fresh_reset    output stage frame flags not reset       pass        fail, 3 errors (``out_valid``
                                                                       unknown after release)
================  =======================================  ==========  ================================

The no_fresh_reset case printed::

    ERROR 45.687 ns: control output unknown, cfg_in_ready 1 cfg_out_valid 0 out_valid x ck_div2_out 1
    CONTROL cfg_in_ready cfg_out_valid out_valid ck_div2_out watched for 512 ck_core cycles from 17.427 ns, reset released at 40.235 ns, 3 unknown
    DIVIDERS FAIL: 3 errors

The no_resync case printed, for each resync and each divider, lines such
as::

    ERROR resync 0 restarted divider 0 0 times
    PERIOD  ck_div2 of nine dividers: 2277 periods, shortest 1.884 ns, longest 8.478 ns, 4 restarts each

5. Running it
=============

``make divider-sim`` runs the passing case. It is one of the own checks of
``make own-checks``, which ``make signoff`` runs after the sign-off command.
The log is ``build/divider_sim/none/sim.log``, and a fault case writes
``build/divider_sim/CASE/sim.log``. The run was made on commit 5b3ed39.

6. Not checked
==============

The run is at RTL only. Neither level's netlist was simulated, and the clock
gate is a plain model, not the kit's cell. Only one seed and one ck_smp phase
were run, and shift mode was not simulated. That the control outputs fall
low by the fourth ck_div2 edge after ``rst_core_n`` falls is not checked
here, only that they stay known.
