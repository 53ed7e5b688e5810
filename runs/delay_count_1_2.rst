.. ============================================================================
.. delay_count_1_2.rst  ck_tx shift-mode delay count trials
.. ============================================================================

===================================================================
Runs top-38 and top-63: delay count on the ck_tx scan_clk input
===================================================================

Run top-38 (sections 1 to 4) chose five buffers on an earlier outline and
tree. Run top-63 (section 5) repeated the trial on the final outline and
ck_core tree of release 1.2 and chose four.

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

5. Run top-63: the trial on the final outline
=============================================

Run top-63 ran ``make top-delay-trial`` on the placed top of commit
42f936b, whose outline and tree are those of the release (run top-62): for
each count of 0 to 6 BUFx2 buffers, held with set_dont_touch, the clock
tree and the global-route step with its repairs ran in a flow variant of
their own, three counts at a time at four threads each. Each variant was
then timed on its global routes, one session a mode and corner:

- the scan_clk arrival in shift mode at every through-bus register (773)
  and every other top register, midway between early and late, as the
  flat check takes it; the table gives the bus registers' mean against the
  other registers' mean, and the spread over both sets;
- the worst setup slack at SS in the functional mode over the bus
  registers' data pins and the tx_out_data ports;
- the hold buffers of the through-bus class (``buffer_classes.py`` on the
  global-route DEF);
- the first global route's overflow, read from the step's congestion table.

=====  ==============  ==============  ==========  ==========  =========  ===========  ========
Count  Bus against     Bus against     Spread, SS  Spread, FF  Bus hold   Bus setup,   Overflow
       top mean, SS    top mean, FF    (ps)        (ps)        buffers    SS (ps)
=====  ==============  ==============  ==========  ==========  =========  ===========  ========
0      -104.6          -44.6           124.2       58.7        3,679      +34.2        9
1      -81.5           -32.8           100.2       50.7        2,544      +67.9        10
2      -58.7           -22.1           79.1        43.3        2,845      +63.2        15
3      -26.1           -3.6            48.1        25.8        2,164      +72.6        8
4      -10.6           +1.9            34.0        27.5        1,998      +78.6        5
5      +14.5           +15.9           37.9        27.9        2,536      -4.0         7
6      +40.2           +28.1           62.9        43.2        2,566      +32.8        8
=====  ==============  ==============  ==========  ==========  =========  ===========  ========

Four buffers were taken: the fewest bus hold buffers (1,998, the bus hold
target of the release), the best bus setup slack at SS, and a spread of
34.0 ps (SS) and 27.5 ps (FF), well under 100 ps, with the bus registers
10.6 ps before (SS) and 1.9 ps after (FF) the other registers' mean. Five
buffers, the count of run top-38, clock the bus 14.5 ps (SS) and 15.9 ps
(FF) after the mean on this tree, and its bus setup slack at SS read
-4.0 ps at the global route (into a stage 1 register), which the
ECO would have had to repair.

The spread here is taken over every top register on global-route
parasitics, without the lanes' registers, and differs in that from the
skew of the flat check on the routed top, which the release records. The
bus setup column is the functional mode at SS only; the shift mode's
setup at a 10 ns period is not binding.
