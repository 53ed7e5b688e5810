.. ============================================================================
.. delay_count_1_2.rst  ck_tx shift-mode delay count trial
.. ============================================================================

====================================================
Run top-38: delay count on the ck_tx scan_clk input
====================================================

1. Trial
========

In shift mode scan_clk reaches the through-bus registers over the ck_tx
tree, which is built for the two bus stages alone, so the bus registers
are clocked before the other top registers and the shift repair puts hold
buffers on the bus outputs. Buffers on the scan_clk input of the ck_tx
clock mux delay shift mode alone. The count was chosen last, on the final
outline of 537 rows (run top-37d), as the plan asks: the placement of run
top-37d was copied seven times, and each copy built its clock tree with 0
to 6 BUFx2 buffers on the mux input, held with set_dont_touch, and ran to
the end of the global-route step with its setup and hold repair. Each run
used two threads, and run top-37d itself is the count of 0 (four threads).

A first pass of the trial named the buffers by the name given to the
insert command, which appends a number, so the hold on them did not take
and the repair removed all but two buffers of every count. That pass was
discarded, and the script now holds the instance that the command returns.

The clock arrivals were read at the end of the global-route step in shift
mode on global-route parasitics, over every fourth top register (1,912)
and every bus register (773). The skew in the table is the spread over
both sets. The bus hold buffers are the hold kind of the through-bus class
of ``make top-buffer-classes`` on the same database.

2. Results
==========

The table gives each count's figures.

=====  ==============  ==============  ===========  =========  ===========  ===========
Count  Bus against     Bus against     Skew, SS /   Bus hold   Bus setup,   Overflow,
       top mean, SS    top mean, FF    FF (ps)      buffers    SS (ps)      first route
=====  ==============  ==============  ===========  =========  ===========  ===========
0      -145.8          -70.7           176 / 119    3,407      +30.9        473
1      -121.3          -57.1           160 / 114    3,118      +15.4        500
2      -96.8           -45.7           137 / 103    3,037      +46.8        635
3      -67.6           -29.1           105 / 81     2,032      +57.5        499
4      -54.3           -26.2           109 / 96     1,479      +117.2       604
5      -19.1           -5.6            64 / 81      2,100      +57.0        583
6      +0.1            +0.5            52 / 77      2,052      +125.1       1,106
=====  ==============  ==============  ===========  =========  ===========  ===========

Five buffers were taken. Counts 5 and 6 are the only ones whose skew
stays under 100 ps at SS and FF. Of the two, 5 holds the bus within 20 ps
of the mean at both corners, and its global route ended with 583 tracks
of overflow against 1,106 for 6. The bus hold counts of 5 and 6 differ by
48, which is within the spread between neighbouring counts. Count 4 needed
the fewest bus hold buffers (1,479), below the 2,067 of release 1.0's
trial, but its skew at SS was 109 ps.

The bus setup at SS differs between counts only through the hold buffers
that shift-mode repair puts on the output paths, since the delay acts on
scan_clk alone. The overflow varies by a few hundred tracks from count to
count on one placement, because the repair after the tree differs.

3. Band-net hook and the final top
==================================

Every global route of the trial kept the band's long nets to M6 and M7, as
run top-37d did, through a global-route hook that was removed after
detailed routing failed with it (run top-39). The overflow column and the
global-route hold counts of the table therefore include the hook. The hook
acted only in the global-route step, so the placement and clock tree of
each count do not depend on it. Run top-39, with the same south rows,
reports the same control register centre as run top-37d (FLW-0967).

The final top went back to 4 south rows (run top-41), so its placement and
ck_core tree are new. The tree builder's ck_core pass made 414 buffers,
against 264 in run top-39, and five delay buffers were kept without a new
trial. On the routed top of run top-42 the through-bus class holds 1,724
hold buffers (``make top-buffer-classes``), against 2,100 at the global
route of the trial's count of five.

4. Not checked
==============

The skew here is taken on global-route parasitics over a sample of the top
registers and without the lanes' registers. The release's skew figure is
the flat check's on the routed top. Run top-39 repeated the placement at
eight threads, and the final top was placed at 4 south rows, so the final
tree is not the trial's. The scan_clk skew of the final top was not read
for this record.
