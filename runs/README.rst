.. ============================================================================
.. README.rst          Run table and run records
.. ============================================================================

====
Runs
====

runs.csv holds one row for each layout or sign-off run of either level, and
signoff.csv the figures that the sign-off command recorded with
``--record``. A run that decided something has a record of its own
(LEVEL_NN.rst), failed runs included.

The columns of runs.csv are listed below.

==========  =====================================================================
Column      Meaning
==========  =====================================================================
run         Run name, level and number (a suffix s marks a sign-off run, x an
            experiment that was not taken over)
stage       Last stage of the run
wns_ps      Worst negative setup slack in ps (0.0 when every path meets), from
            the flow's report at that stage, or the sign-off command's worst
            setup slack for a sign-off run
tns_ps      Total negative setup slack in ps
hold_ps     Worst hold slack in ps
overflow    Placement rows: the global placer's final overflow. Routed rows:
            the tracks by which gcell edges exceed the global router's adjusted
            capacity at the end of global routing (every such edge still had
            free tracks in the runs listed). n/r where the run's log was not
            kept
drc         Violations left by detailed routing
area_um2    Standard-cell area in um2, without taps, fill and macros
cells       Placed instances, without taps, fill and macros
==========  =====================================================================
