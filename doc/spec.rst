..
   ===========================================================================
   spec.rst           Carrara-ADCBE design specification
   ===========================================================================

===========================
Carrara-ADCBE Specification
===========================

1. Function
===========

Carrara-ADCBE is the digital back end of one receive channel of a 32-ring
time-interleaved VCO ADC for a direct-RF-sampling phased-array receiver. Each
of the four receive channels of the product has its own instance. The block is
built in ASAP7 at 1.0625 GHz as two levels: a hardened lane partition
(``adcbe_lane``), placed eight times, and the top (``adcbe``).

Eight analog slices each deliver four 13-bit ring words on every cycle of their
own sample clock. A lane turns the words of its four rings into samples,
removes each ring's offset and gain, and corrects its timing skew to first
order with a differentiator that runs on the interleaved stream. The top
decimates the 32-ring stream by two with a fixed halfband filter and sends 16
samples per ck_div2 cycle to the SoC on a 256-bit stream. Configuration and
read-back use in-band packets on a 32-bit valid/ready link.

Two calibration paths keep the coefficients current. A background estimator
accumulates per-ring mean, power and adjacent-ring cross-products on a sparse,
randomly spaced subset of frames and applies sign-step updates to offset, gain
and skew, after the blind method of "Coordinated blind calibration for time
interleaved ADCs", section 2. A capture buffer records 4,096 consecutive
corrected samples for the SoC firmware, which runs the training-based joint
channel and mismatch estimation of "On the convergence of joint channel and
mismatch estimation for time-interleaved data converters", section II, and
writes its results back through the link. A profile store keeps the
coefficients and taps of 16 bands.

The main figures of the block are listed below.

=================================  ===========================================
Figure                             Value
=================================  ===========================================
Rings                              32, four a lane
Input rate                         16 samples per ck_core cycle (17 GS/s)
Output rate                        8 samples per ck_core cycle (8.5 GS/s)
Output stream                      256 bits on ck_div2
Latency, reference edge to output  28 ck_core cycles at 12 taps (26 at 8)
Differentiator length              ``DIFF_TAPS`` = 12 (accepted 6 to 12)
Profile store                      16 bands
Capture                            4,096 samples (128 frames)
=================================  ===========================================

The ports, registers, packet formats and numerics are given in
"Carrara-ADCBE Interface".


2. Partitions and Parameters
============================

The design has one size constant, ``DIFF_TAPS``, set in ``adcbe_pkg`` as
``DIFF_TAPS_BUILD``. It is the default of ``adcbe_lane``, and the top
instantiates the hardened lanes without a parameter override, so both levels
always agree. The derived sizes below follow from it, with K = DIFF_TAPS/2
differentiator taps h_1 to h_K.

The build uses 12 taps. The plan named 8, but the first synthesis gave 13,804
cells a lane at 8 taps against the 22,000 instances that the floorplan was
drawn for, and 17,983 at 12 taps, which placed as 19,441 instances (run
lane-04). Twelve taps is therefore the size nearest 22,000 within the
accepted range, and it uses the two cycles of latency that the limit of 28
leaves.

==========================  ======================  ===========  ============
Item                        Rule                    6 or 8 taps  10 or 12 taps
==========================  ======================  ===========  ============
Taps a lane (K)             DIFF_TAPS/2             3 or 4       5 or 6
Neighbour link width        17 x ceil(K/2) bits     34           51
Lane latency                ``lane_latency()``      20           22
Profile words a band        (96 + K)/4 rounded up   25           26
==========================  ======================  ===========  ============

The hierarchy is shown in the next table.

=====================  ===================  =========  ======================
Module                 Instances            Clocks     Contents
=====================  ===================  =========  ======================
``adcbe``              one (top)            all        decimator, output
                                                       stage, configuration,
                                                       coefficient arbiter,
                                                       estimator, capture
                                                       buffer, profile store,
                                                       dividers, through-bus
``adcbe_lane``         ``u_lane0`` to       ck_smp,    elastic buffer,
                       ``u_lane7``          ck_core,   correction datapath,
                                            ck_div2    coefficients, divider
``adcbe_control``      one, in the top      ck_core,   link, registers,
                                            ck_div2,   arbiter, estimator,
                                            ck_div4    profile store
``adcbe_divider``      nine                 ck_core    phase counter and
                                                       clock gates
=====================  ===================  =========  ======================

Clock gates, clock muxes, synchronizers and SRAMs are used only through the
wrappers ``adcbe_clock_gate``, ``adcbe_clock_mux``, ``adcbe_sync``,
``adcbe_capture_ram``, ``adcbe_profile_ram`` and ``adcbe_estimator_ram``.


3. Pipeline
===========

3.1 Lane
--------

Lane L handles rings 4L to 4L+3, which are consecutive samples of the
interleaved stream. Its write side captures one slice word per ck_smp cycle
into an eight-entry elastic buffer. The read side takes frame k on a fixed
ck_div2 edge counted from ``div_sync``, the same edge in every lane, and the
serializer hands two ring words per ck_core cycle to the datapath: rings 4L
and 4L+1 in ck_div2 phase 0 and rings 4L+2 and 4L+3 in phase 1. Because every
divider runs in the same phase, all lanes carry the same ring pair in the same
cycle.

The differentiator of ring 4L needs K samples of lane L-1, and that of ring
4L+3 needs K samples of lane L+1. Each lane sends its two corrected samples
per cycle to both neighbours, flop to flop with no logic between lanes. Above
8 taps a lane also relays the samples it received, so a link word carries
ceil(K/2) samples. Lane 7's east neighbour is lane 0 one frame later and lane
0's west neighbour is lane 7 one frame earlier, so every lane computes frame k
once frame k+1 has arrived. The static ``lane_index`` tells each lane which of
its direct and relayed samples cross the wrap (lanes 0 and 7 at every length,
and lanes 1 and 6 above 8 taps).

3.2 Top
-------

The top gathers the eight lanes' ``smp_out`` into one 256-bit word per ck_core
cycle. The decimator turns every 16 input samples into 8. The output stage
collects two ck_core cycles of decimator output into one output frame of 16
samples and launches it on a ck_div2 edge. The same gathered word also feeds
the capture buffer on ck_core and the estimator on ck_div4.

3.3 Latency
-----------

Latency counts from frame k's reference edge (section 4.2) to the ck_div2 edge
that launches output frame k on ``out_data``. It is the same after every reset
and resync. The stages and their cycles are listed below. The split inside a
level is the planned allocation and the RTL may move cycles between stages,
but the lane total at ``smp_out`` and the total at ``out_data`` are exact.

==================================  =============  =========  ===============
Stage                               Clock          <= 8 taps  10 or 12 taps
==================================  =============  =========  ===============
Reference edge to buffer read       ck_div2        6          6
Serializer, word to sample          ck_core        2          2
Offset and gain                     ck_core        3          3
Neighbour exchange                  ck_core        1          2
Wrap alignment                      ck_core        2          2
Differentiator                      ck_core        3          4
Skew correction                     ck_core        2          2
Lane output register                ck_core        1          1
**Lane total** (``lane_latency``)                  **20**     **22**
Decimator                           ck_core        4          4
Output stage                        ck_core, div2  2          2
**Total**                                          **26**     **28**
Limit                                              28         28
==================================  =============  =========  ===============

Frame k's rings 4L and 4L+1 appear on ``smp_out`` in the ck_core cycle that
starts ``lane_latency`` cycles after the reference edge. Both totals are even,
so the first half of a frame always leaves the lane in ck_div2 phase 0 and the
output frame is launched on a ck_div2 rising edge.

The six cycles to the buffer read follow from the slice contract. Frame k's
word is in the lane's input register at most 1.682 ns after the reference edge
and in its buffer entry one ck_smp period later, at most 3.564 ns. A read at 6
cycles (5.647 ns) leaves 2.08 ns, more than one ck_smp period, between the
latest write and the read. The entry is next overwritten by frame k+8, about
15 ns later.


4. Clocking
===========

4.1 Clocks
----------

The clocks are listed in the next table. The crossings between ck_core,
ck_div2 and ck_div4 are synchronous and timed as single-cycle paths, with no
multicycle exceptions. ck_smp crosses into the lane's ck_div2 and ck_core
domains through the elastic buffer only, and ck_tx meets no other clock.

============  ==========  ===========  ===================  ==================
Clock         Period, ns  Frequency    Source               Use
============  ==========  ===========  ===================  ==================
ck_core       0.94118     1.0625 GHz   port                 lane datapath,
                                                            neighbour links,
                                                            decimator, capture
                                                            writes
ck_div2       1.88236     531.25 MHz   clock gate on        buffer read side,
                                       ck_core, nine        stream, link,
                                       dividers             profile store
ck_div4       3.76471     265.6 MHz    clock gate on        estimator and its
                                       ck_core, top         macros
ck_smp0..7    1.88236     531.25 MHz   port, asynchronous   buffer write side
ck_tx         1.0         1.0 GHz      port, asynchronous   through-bus
scan_clk      10.0        100 MHz      port                 shift mode only
ck_div2_out   1.88236     531.25 MHz   top ck_div2,         phase reference
                                       forwarded            for the SoC
============  ==========  ===========  ===================  ==================

ck_core enters at the south centre and runs up the channel between lanes 3 and
4 to a balanced tree in the top band, which drives each lane's ck_core pin and
the top's own sinks. A divided clock is a gated branch of that tree, so its
sinks are balanced with ck_core's by the tree builder and its insertion delay
is ck_core's plus one clock gate. A flop divider was rejected because its
clock-to-output delay and second tree would put ck_div2 about 300 ps after
ck_core at the crossings.

4.2 Frame reference
-------------------

The input ``frame_sync`` ties the dividers to the slices. It is high in every
ck_core cycle that starts on a frame reference edge and low in the next, so it
toggles at 531.25 MHz in phase with the slices' frames. Frame k's reference
edge is the ck_core rising edge that starts a cycle in which ``frame_sync`` is
high. Once the dividers are aligned, every ck_div2 rising edge is a frame
reference edge. The slice contract in "Carrara-ADCBE Interface" places every
slice's capture edge relative to this edge.

4.3 Dividers
------------

Each of the nine ``adcbe_divider`` instances (one in each lane, one at the top)
is a phase counter on ck_core that enables a clock gate. ck_div2 rises on the
ck_core edge that starts phase 0. The top's divider also makes ck_div4 from a
count of 0 to 3. The dividers are never held in reset, so the divided clocks
keep running through a core reset and the reset reaches every ck_div2 and
ck_div4 flop.

4.4 Divider alignment
---------------------

``div_sync`` is a one-cycle ck_core pulse generated in exactly one place at the
top. It reaches the top's divider and each lane's divider through the same
number of ck_core flops, so all nine see it on the same edge. The top issues
it at these events:

- in the first cycle after the synchronized core reset assertion is seen,
- when the core reset is released,
- on every RESYNC packet.

Each time, the issuing cycle is chosen from the registered ``frame_sync`` so
that the divider restart falls on a cycle in which ``frame_sync`` is high.

On ``div_sync`` every divider suppresses all divided-clock pulses for four
ck_core cycles and then restarts at phase 0 (count 0 of 0 to 1 for ck_div2, and
0 of 0 to 3 for ck_div4). Four cycles is the longest divided period, so a
restart can never come sooner than one full period after the last pulse. A
divided period can therefore only lengthen, and no ck_div2 or ck_div4 flop sees
a short cycle. After a resync the four suppressed cycles hold two ck_div2
edges, so two output frames are dropped, and the lanes lock again while
``out_valid`` stays high. The lanes' samples are zero in the 22 frames m-5 to
m+16, where the restart falls on frame m's reference edge: the lanes take 16
pointer samples to lock (section 4.5), and the first frame after lock gives 0
("Carrara-ADCBE Interface", section 7.1).

4.5 Elastic buffer and lock
---------------------------

The write side of lane L runs on ck_smp from the slice reset onwards. It has an
input register, eight 52-bit entries, a binary and Gray write pointer and a
toggle bit. It is never restarted by ``div_sync``.

The read side never starts from a synchronized write pointer, because the
outcome of that synchronizer moves by one ck_div2 cycle with the ck_smp phase
and with metastability. Instead the Gray write pointer is sampled through
``adcbe_sync`` on the reference edge (ck_div2 phase 0). The slice contract
keeps every ck_smp rising edge at least the guard band away from that edge, so
the sample is exact. It names the entry that frame m, the frame of the current
reference edge, will be written to. The entry of frame k is then the sample
plus (k - m) plus the lane's frame offset register, modulo 8.

Note that the pointer is sampled on the reference edge and not on the edge
farthest from the ck_smp edges. Two rising ck_core edges per ck_div2 period can
only tell in which half of the period the ck_smp edges fall, and the reference
edge is the one from which the slice contract keeps a guard band. The toggle
bit is sampled on both ck_core edges of the period for that half measurement,
which is a status bit only.

After ``div_sync``, or after a slice reset is released, the lane takes the
pointer sample on 16 consecutive frames. When the derived entry base is the
same for all 16, the lane locks (``stat_locked``). A later sample that
disagrees with the locked base sets the guard flag (``stat_guard``), which
stays set until the next ``div_sync``, and the lane keeps its locked base. A
lane whose slice sits in the guard band is corrected by the firmware through
its frame offset register.

4.6 Shift mode
--------------

With ``scan_mode`` high every flop is clocked from ``scan_clk``. A clock mux at
the top drives the ck_core net of the lanes and the top from ``scan_clk``, a
second mux does the same for ck_tx, and each lane muxes its ck_core pin onto
its ck_smp root, so a lane needs no scan clock pin. The divider clock gates are
held open by ``scan_mode``, so ck_div2 and ck_div4 carry ``scan_clk`` at both
levels without a further mux. ``scan_en`` selects shift. The design has 58
chains: six in each lane and ten of the top's own, each of at most 1,000
flops (section 8).


5. Resets
=========

5.1 Synchronization
-------------------

Every reset input passes through an ``adcbe_sync`` (two plain D flops without
reset) in its destination domain and then through two more flops of that
domain before any logic uses it. Assertion and release are therefore both
synchronous and timed. Every other flop has a synchronous reset, because the
ASAP7 scan flops have no asynchronous reset. An asynchronous assertion fed
straight into synchronous-reset flops would reach them on different edges and
violate their setup at the D pin.

5.2 Each reset alone
--------------------

The three reset inputs act independently. The next table gives what each one
clears and what it leaves running.

=================  =====================  ===================================  ============================
Reset              Synchronized in        Clears                               Leaves running
=================  =====================  ===================================  ============================
``rst_core_n``     ck_core at the top,    all ck_core, ck_div2 and ck_div4     the dividers, every ck_smp
                   then sent as           logic at both levels: coefficients   write side, the through-bus,
                   ``core_rst`` to the    to their reset values, lane lock     the contents of the SRAM
                   lanes and the top's    and guard flags, link, registers,    macros
                   logic with equal       ``BAND_VALID``, estimator (stopped,
                   depth                  LFSR at 0x7F), capture status,
                                          decimator, output stage
``rst_smpL_n``     ck_smp of lane L,      lane L's write pointer and input     lane L's coefficients and
                   and through an         register                             read side, all other lanes,
                   ``adcbe_sync`` into                                         the top
                   lane L's ck_core
``rst_tx_n``       ck_tx                  the two through-bus stages (to 0)    everything else
=================  =====================  ===================================  ============================

``rst_core_n`` is asynchronous and active low, with a minimum low pulse of 32
ck_core cycles. Because all lanes and the top get ``core_rst`` through the same
depth, they leave reset on the same ck_core edge. ck_div2 and ck_div4 flops
sample the ck_core reset signal directly, which is safe because it lasts at
least 32 ck_core cycles. ``div_sync`` is issued at assertion and at release
(section 4.4). ``cfg_in_ready``, ``cfg_out_valid`` and ``out_valid`` are low
no later than the fourth ck_div2 edge after ``rst_core_n`` falls and stay low
until the link logic has left reset. A packet may be sent in the first ck_div2
cycle after ``cfg_in_ready`` rises again. A packet in progress and any reply not
yet sent are lost. BAND_VALID is cleared, so every band reads as empty although
the profile macros keep their words.

``rst_smpL_n`` (lane port ``smp_rst_n``) resets only lane L's ck_smp side.
``rst_smpL_n`` must stay low for at least two ck_smpL cycles. The lane's lock
and read-valid flops on ck_div2 sample the ck_core copy of the slice reset
directly, and with that width the copy is asserted on at least three ck_core
edges, so a ck_div2 edge always sees it, and the write side sees it too. While
it lasts, and until lane L has locked again, lane L's samples are 0 and marked
invalid, and its status bit "slice in reset" is set. After release the lane
measures its pointer again (section 4.5) and rejoins the fixed schedule without
a resync packet. No other lane loses lock or coefficients. Samples of the
neighbouring lanes whose differentiator used one of lane L's rings are marked
invalid, and the estimator excludes those rings from the round.

``rst_tx_n`` clears the two through-bus stages, so ``tx_out_data`` is 0 from a
few ck_tx cycles after assertion until new data has passed both stages after
release.


6. Floorplan
============

6.1 Arrangement
---------------

The die is a strip about four times as wide as it is tall, set by the pitch of
the analog slices. The lanes stand in slice order along the south edge with a
channel between neighbours. The top region is a band north of the lanes across
the full width, a shoulder at each end beside lanes 0 and 7, the channels and a
few rows along the south edge for the top's port buffers. The placement of
each unit is given in the next table.

=================  ==========================================================
Region             Contents
=================  ==========================================================
Lanes              ``u_lane0`` (west) to ``u_lane7`` (east), slice pins on
                   their south edges, ck_core and coefficient pins at the
                   north centre, neighbour pins west and east at the north end
North band         ck_core tree, lane gathers, decimator, output stage,
                   configuration and arbiter, north-edge pins
West shoulder      capture macro A (lanes 0 to 3), both profile macros,
                   through-bus stage 1 (release 1.1, section 6.5)
East shoulder      capture macro B (lanes 4 to 7), both estimator macros,
                   through-bus stage 2 (release 1.1, section 6.5)
Channels           repeaters and hold buffers, ck_core spine between lanes 3
                   and 4
South rows         port buffers of the top's south pins
=================  ==========================================================

The six macros stand upright in the shoulders and are turned so that their
pins face the lanes, because their power pins are M4 stripes and their signal
pins sit on one vertical edge. The pin edges are given in "Carrara-ADCBE
Interface", section 1. ``frame_sync`` is placed at the south centre beside
``ck_core``. The arrangement of release 1.2, which moves the estimator's
ck_div4 logic and the profile store logic into the shoulders, is given in
section 6.6.

6.2 Sizes
---------

The sizes are estimates until the first synthesis. They assume 0.14 um2 a
placed instance, rows of 0.27 um and the LEF footprints of the macros. The
macro footprints are listed below.

=====================  =========  ===============  ===========  ============
Macro                  Count      Size, um         Area, um2    Power, mW
=====================  =========  ===============  ===========  ============
fakeram_256x128        2          16.72 x 84.0     2 x 1,404.5  2 x 8
fakeram_256x64         2          16.72 x 42.0     2 x 702.2    2 x 2
fakeregfile_64x64      2          8.36 x 28.0      2 x 234.1    2 x 1
**Total**              6                           4,681.6      22
=====================  =========  ===============  ===========  ============

A lane of 22,000 instances holds about 3,080 um2 of cells, which at 58%
utilization needs 5,310 um2. An outline of 48 x 111 um (411 rows, 5,328 um2)
gives that area at a width close to the slice pitch. Eight lanes and seven
channels of 4 um span 8 x 48 + 7 x 4 = 412 um.

A shoulder holds one column for the 84 um capture macro and one for a profile
macro stacked on an estimator macro (70 um). Two 16.72 um columns with halos
and a few rows for the macro-side logic give about 44 um, so the die is 412 +
2 x 44 = 500 um wide. Its height is the lane height plus a 10 um band and 2 um
of south rows, 123 um, or about 124 um with the core margin. Each shoulder
carries 11 mW of macro power.

The top region is the die less the lane outlines, 62,000 - 42,624 = 19,376
um2. It holds the top's 20,000 instances (2,800 um2) and 4,682 um2 of macros,
39% of the region, under the 52% limit. The width is fixed by the lanes and the
macro columns, not by the top's logic, so the top could grow to about 38,500
instances before the limit binds. A larger top is absorbed first by a taller
band. The planned sizes are summarized below.

=====================  ==================================================
Item                   Estimate
=====================  ==================================================
Lane                   22,000 instances, 48 x 111 um, 58%
Top                    20,000 instances plus six macros, 39% of 19,376 um2
Die                    500 x 124 um
Shoulders              44 um wide, lane height
Band                   10 um tall
South rows             2 um tall
Channels               4 um wide (limit 10 um)
=====================  ==================================================

6.3 Measured counts
-------------------

The table below is filled from the first synthesis and each later one that
changes the floorplan. Until then its figures are pending and the estimates of
section 6.2 apply.

=========================  =============  =================  ================
Item                       Estimate       Measured           Source
=========================  =============  =================  ================
Lane cells, 8 taps         22,000         13,804             first synthesis
Lane cells, 12 taps        22,000         17,983             synthesis
Lane instances, 12 taps    22,000         19,441             run lane-04
Lane flops, 12 taps        not estimated  3,453              synthesis
Lane SLVT share            <= 25%         17.6% (8 taps)     run lane-05
Lane outline, um           48 x 111       48.0 x 122.0       run lane-04
Top cells (own logic)      20,000         26,013             first synthesis
Top flops                  not estimated  6,248              first synthesis
Top SLVT share             <= 25%         16.0% (8 taps)     run top-10
Top utilization            39%            58.0% to 64.7%     runs top-09/10
Die, um                    500 x 124      502.3 x 136.6      run top-09
Top cells, synthesized     29,000         29,222             commit 5b3ed39
Top flops, synthesized     not estimated  8,049              commit 5b3ed39
Top placed instances       63,000         62,839             run top-26
Top utilization            52%            49.6%              run top-26
Die, um                    74,000 um2     502.3 x 147.2      run top-26
=========================  =============  =================  ================

The top's own logic is larger than planned, mostly because the decimator
computes eight outputs a cycle in eight filter units (about 11,200 cells)
and the estimator holds its 32 rings' statistics in registers beside its
macros. Repair then adds about one buffer for every synthesized cell,
because the top's logic lies in a band 500 um long and 21 um tall above the
lanes and in the two shoulders, so most of its nets run 100 to 500 um. The
top's planned size is therefore corrected to about 29,000 synthesized cells
and 63,000 placed instances, and its outline to the outline goal of
74,000 um2, which holds those instances and the macros at 52% of the region
outside the lanes.

The buffer count of run top-26 (``make top-buffer-classes``) puts 20,877
repair buffers on long data nets, most of them in the estimator (6,886) and
the decimator (6,182), 5,160 hold buffers, 2,391 of them on the
through-bus's port paths, where the clock path of the reference register and
that of the capturing register are derated apart, and 1,854 slew buffers.
The load enables of the wide banks were replicated, the scan chains follow
the divider's clock branches and the ck_tx tree is balanced to the ck_core
tree in shift mode, which took the count from 67,845 (run top-22) to the
figure above. The records of runs top-24 and top-25x give the steps.

6.4 Channels and long wires
---------------------------

A channel of 4 um holds about 14 standard-cell rows for repeaters and hold
buffers. Well taps in these rows are placed by script because the flow places
none in rows that short.

The lanes route on M1 to M5 only, so the top routes over them on M6 and M7, and
M8 and M9 carry the power mesh. The through-bus and the lane 7 to lane 0 wrap
run over the lanes, about 450 nets (384 bus bits and two wrap words). An
unrepeated M6 run of 400 um has about 4.7 kOhm and 70 fF, and its far-end slew
of about 360 ps breaks the 320 ps limit at SS. The wire's own delay falls with
the square of its length, so a 150 um run has about a seventh of that RC. No
run over the lanes may exceed 150 um. With a lane pitch of 52 um this places a
repeater in at least every second channel, and the wrap (about 412 um) needs
at least three repeaters within its one ck_core cycle.



6.5 Release 1.1 floorplan
-------------------------

Release 1.1 keeps the lane, the die width and the shoulders of release 1.0
and changes what the top places where, so that each unit stands beside the
data it reads. The changes are listed below.

=====================  ==========================================================
Item                   Release 1.1
=====================  ==========================================================
Decimator              grouped by centre ring: the filter unit above lane L
                       computes the two outputs of each frame centred on rings
                       4L+1 and 4L+3, which are samples 2L+4 and 2L+5 (modulo
                       16) of the output frame
Frame wraps            units 0 and 1 take rings 26, 28 and 30 of the previous
                       frame from the output registers of lanes 6 and 7, and
                       units 6 and 7 take rings 0, 2, 4 and 6 of the next frame
                       from those of lanes 0 and 1, flop to flop on repeated
                       wires
Output stage           each unit's slice stands above it and drives out_data
                       word (L+2) mod 8, so the north pins run words 2 to 7
                       and then 0 and 1 from west to east
West shoulder          capture macro A (inner column), both profile macros
                       (outer column), through-bus stage 1
East shoulder          capture macro B (inner column), both estimator macros
                       (outer column), through-bus stage 2
ck_tx                  no delay at the root: the functional tree is built for
                       the two bus stages alone, and no delay is added on the
                       mux's scan_clk input either, where six buffers made
                       the bus inputs' hold and setup conflict at sign-off
Repair                 placement keeps no buffer of its own repair passes, and
                       the repair after the tree gives spare slack back as
                       area and power
Band                   lowered until the top's region is at 52%
=====================  ==========================================================

A window of the halfband reaches two lanes either side of its centre ring, so
no filter net runs further than about 110 um except the two wraps, which are
32 bits wide each and run about 300 to 390 um through the band from the
output pins of lanes 0, 1, 6 and 7. The repair after the tree repeats them in
the band, and flat timing covers them as lane output paths. The regrouped decimator keeps the four cycles of section
3.3. Its first cycle of frame k reads the gathered rings of frame k, the
stored rings of frame k-1 and the wraps, and its second cycle the stored rings
of frame k and a second copy of the rings of frame k-1 that units 0, 1, 6 and
7 need. The extra copies add about 370 registers to release 1.0's 8,049.

The outline follows the method of section 6.3. The height is the south rows,
the lane height and a band that brings the top's region to 52% at the repair
share that run top-29 measured, the growth of the top's cell area, taps
included, from the scan netlist (5,299 um2) to the routed database (8,241
um2). Each filter unit, with its slice of the output stage, is placed in a
strip at the top of the band above its lane, 48 um wide and sized at 55%,
and the frame wraps end in the strips of units 0 and 7. The strips are
taken off after placement, so that later buffers stand beside their cells,
which raised the share to 58.7% in run top-34. The measured figures are
listed below.

=========================  ================  ================  ================
Item                       Release 1.0       Release 1.1       Source
=========================  ================  ================  ================
Top cells, synthesized     29,222            30,456            commit of the
                                                               regrouping
Top flops, synthesized     8,049             8,419             same
Repair share               0.85              0.555, 0.587      runs top-29, 34
Core rows                  537               531               run top-34
Die, um2                   73,907            73,093            run top-34
Top utilization            49.6%             49.7%             run top-34
Placed instances           62,839            59,987            run top-34
Added buffers              32,426            29,149            run top-34
=========================  ================  ================  ================


6.6 Release 1.2 floorplan
-------------------------

Release 1.2 keeps the lane, the macro columns, the through-bus strips and
the filter units' strips of release 1.1. The band keeps the logic that
must stand above the lanes or beside the north pins. The estimator's
ck_div4 logic moves to the east shoulder beside its register files, and
the profile store to the west shoulder beside its macros. The east
shoulder ends at its register files and the channels are 3 um wide, so the
die is 486.864 um wide, and the outline is 554 rows, the most that the
outline goal allows at that width, with 2 south rows and a row under each
lane (sections 6.6.8 to 6.6.10). The band's long nets are routed without a
layer range of their own (section 6.6.3). The placement of the units is
listed below.

=====================  ==========================================================
Item                   Release 1.2
=====================  ==========================================================
Band                   lane gathers, decimator with its frame wraps, output
                       stage, the estimator's ck_core stages (sample word, ring
                       select and ``u_control.u_estimator.u_sampler``), link,
                       registers and coefficient arbiter
East shoulder          the estimator's ck_div4 logic in a region beside both
                       estimator macros, capture macro B, through-bus stage 2
                       in its strip below the macros, from 2 um above the
                       lanes' bottom edge
West shoulder          profile store logic (``u_control.u_profile_store``) in
                       a region beside both profile macros, capture macro A,
                       through-bus stage 1 and the tx_in_data port buffers in
                       its strip below the macros, from 2 um above the lanes'
                       bottom edge
South rows             2 rows (0.54 um), lanes at y = 1.632 um, one row under
                       each lane for the slice buffers
Outline                554 rows, die 486.864 x 151.740 um (73,877 um2), band
                       27.26 um above the lanes, channels 3 um, east shoulder
                       35.64 um
=====================  ==========================================================

The die is 15.39 um narrower and 6.21 um taller than in release 1.1. The
lanes stand 1.632 um lower, lane k 1.0 k um further west, and the macros,
which hang from the core's top edge, about 6.2 um higher; the east
shoulder's macros stand 7.0 um further west. These positions are those of
the final DEF of run top-65. The integration notes give the die and pin
positions of release 1.2 (commit 70aafd1, run top-54), whose lanes stood at
y = 2.160 um on 4 south rows, and the change from release 1.1. The static IR drop of section
7.4 is measured again on this outline (``make top-flat-ir``) against the
same 3% per rail for both levels together.

6.6.1 Shoulder regions
~~~~~~~~~~~~~~~~~~~~~~

The floorplan script holds each moved unit in a placement region, which is
removed before the clock tree, as for the filter units of release 1.1. A
region holds its seed registers and their input cones down to other
registers, ports and macros. The east region is seeded by the registers
on the ck_div4 branch of the top's divider gate, found by tracing that
gate's output through the clock buffers. The estimator's ck_core stages
(``smp_q``, ``frame_phase_q``, the ``select*_q`` registers and their 33-way
ring select) stay in the band with the sampler. Only the ck_core to ck_div4
crossing from the four 16-bit select registers into the ``factor*_q``
registers (64 nets), the 6-bit ring index that returns from the shoulder
and a few control nets cross between the band and the shoulder. A path into ck_div4 has one
ck_core period less the ck_div4 setup uncertainty, 828 ps.
The west region is seeded by every register of the profile store.

Each region takes every free box of its shoulder, and the script fails when
the region's cells exceed 60% of its boxes. The boxes at 537 rows, from the
placed DEF of run top-37d, are listed below (x0, y0, x1, y1 in um).

==============================  ========================================  =========
Box                             Corners, um                               Area, um2
==============================  ========================================  =========
East, register files' pins       479.352   83.184  483.340  146.070       250.8
East, beside register files      492.700   82.184  501.174  146.070       541.4
East, below register files       479.352   58.952  501.174   82.184       507.0
East, below capture B            458.206    1.080  493.114   58.952       2,020.2
West, profile macros' pins        18.894   55.104   22.882  146.070       362.8
West, below profile macros         9.788   42.104   40.102   54.104       363.8
==============================  ========================================  =========

The macros and bus strips around them stand as listed below at 537 rows.

=========================  =========================================
Object                     Box, um
=========================  =========================================
Capture A                  23.382   59.952   40.102   143.952
Capture B                  462.132  59.952   478.852  143.952
Estimator macros           483.840  116.112  492.200  144.112
                           483.840  83.184   492.200  111.184
Profile macros             1.674    102.096  18.394   144.096
                           1.674    55.104   18.394   97.104
Bus strip, stage 1         1.080    1.080    9.288    54.104
Bus strip, stage 2         493.614  1.080    501.174  58.952
=========================  =========================================

Runs top-37d and top-41 report the regions alike::

    [INFO FLW-0939] estimator: 1581 of 1583 ck_div4 registers go east
    [INFO FLW-0936] estimator_shoulder: 5979 instances, 1024 um2 in 3319 um2 (31%), 4 boxes
    [INFO FLW-0936] profile_shoulder: 1275 instances, 233 um2 in 727 um2 (32%), 2 boxes

The link, registers and arbiter have no region. A region at the band
centre packed their pins into a wall across the band, and the placed top
of run top-37p then overflowed by 3,745 tracks at 537 rows, against 2,146
without the region and 4,951 with a flatter one. Without a region the
placer still puts them near the band centre, beside their north-centre
pins.

6.6.2 Coefficient arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes are 48.006 um wide and 121.77 um tall. Their x positions, from
the DEF of run top-37d, are 45.120, 97.104, 149.136, 201.120, 253.104,
305.136, 357.120 and 409.200 um, with channels of 3.978 to 4.074 um. Every
lane's coefficient pins lie on its north edge between offsets 29.484 um
(``coef_data[6]``) and 46.956 um (``coef_rdata[10]``), given in "Lane Pin
Order", section 1. The pre-tree hook reports the mean place of the link,
registers and arbiter registers and the farthest coefficient pin from it.
In run top-37d it reads::

    [INFO FLW-0967] control registers centred at (230.1, 128.9) um, farthest coefficient pin 230.4 um

On the final outline of 4 south rows (run top-41) the centre is at
(226.3, 127.5) um and the farthest coefficient pin 233.4 um from it. The
distance from that centre to each lane's pins, along x and up from the
lane's north edge, is listed below.

======  =============  ==============================  ======================
Lane    Lane x0, um    Inputs (``coef_we`` to          Read-back
                       ``coef_data``), um              (``coef_rdata``), um
======  =============  ==============================  ======================
0       45.120         159.9 to 153.2                  147.2 to 142.4
1       97.104         107.9 to 101.2                  95.2 to 90.4
2       149.136        55.9 to 49.2                    43.2 to 38.4
3       201.120        4.9 to 11.6                     17.6 to 22.4
4       253.104        56.9 to 63.6                    69.6 to 74.4
5       305.136        108.9 to 115.6                  121.6 to 126.4
6       357.120        160.9 to 167.6                  173.6 to 178.4
7       409.200        213.0 to 219.7                  225.7 to 230.5
======  =============  ==============================  ======================

The farthest pin is lane 7's read-back at about 230 um, against about
205 um from a centre between lanes 3 and 4 and about 400 um from the west
of the band in release 1.1 (run top-35). If the arbiter's paths still fail,
its lane ports get a register stage for each group of lanes, as an RTL
change with its report and a proof of the read-back.

6.6.3 Outline
~~~~~~~~~~~~~

The height was to be the smallest row count whose first global route of
the release 1.2 placement ends without overflow at the release 1.0 layer
adjustments, within the outline goal of 74,000 um2. The core height is the
rows times 0.27 um, and the band is the core height less the south rows and
the lane height. The trial heights of run top-37d, with 6 south rows and
the band-net layer range described below, give the figures below.

======  ===========  ==========  =========  ==============  ==========
Rows    Core height  Die, um2    Band, um   Region, um2     Overflow
        um                                  (die less
                                            lanes)
======  ===========  ==========  =========  ==============  ==========
520     140.40       71,601      17.01      24,836          11,077
530     143.10       72,957      19.71      26,192          1,540
537     144.99       73,907      21.60      27,141          473
======  ===========  ==========  =========  ==============  ==========

No height within the goal routed without overflow. Three attempts were
made, each with its own runs: the plan's regions (run top-37b, 6,262 at
537 rows), no centre region and more band rows (run top-37c, 1,292), and
the band's long nets on M6 and M7 (run top-37d, 473). The outline is 537
rows, the tallest that the goal allows, since 538 rows make 74,042 um2.

The long nets of run top-37d were those with a pin in the band and a west
to east run over 30 um. A global-route hook, since removed, held them to
M6 and M7, which the lanes leave free, so that they passed over the lanes.
On the final top it failed in detailed routing. Run top-39 held 4,670 such
nets, and its first global route ended 583 tracks over, but detailed
routing left 93,722 violations after two calls (48,185 of them shorts on
M6), and the final extraction refused the layout. The detailed routes of
the final outline are listed below.

=======  ==========  ===========  ============  ============  ==================
Run      South       Band-net     First global  Last global   Detailed routing
         rows        hook         route         route of the  violations
                                                step
=======  ==========  ===========  ============  ============  ==================
top-39   6           4,670 nets   583           542           93,722 after two
                                                              calls
top-40   6           none         2,341         2,553         0
top-41   4           none         1,445         1,571         0
=======  ==========  ===========  ============  ============  ==================

The hook was dropped and the south rows went back from 6 to 4, which gives
the band 22.14 um. The final top's first global route ended 1,445 tracks
over the adjusted capacity (run top-41), and that is the lowest overflow
from which detailed routing finished. Detailed routing of the final top
started from that global route, against the rule of section 6.6.7 that it
start only from a global route without overflow, and no further cut of the
band's demand was made. The overflow target stays open. The final top
replaced this outline with a narrower and taller one (section 6.6.8).

The top's region (its cells and macros over the die less the lanes) must be
at 52% or less on the routed top. After the global route of run top-37d at
537 rows it held 13,338 um2, which is 49.1% of the die less the lanes and
51.8% of the core less the lanes.

6.6.4 Buffer budget
~~~~~~~~~~~~~~~~~~~

The buffer, instance and die targets of release 1.2 come from a budget by
class (``make top-buffer-classes``). The band classes keep their top-34
counts, the through-bus keeps its repeaters and repair buffers at its hold
floor, and the classes of the units that move to the shoulders, with scan
and the other classes, are cut to about 6,200. The budget is listed below
against run top-34, the global route of run top-37d at 537 rows, which had
no ck_tx delay, the routed top of run top-42 and the final top of run
top-54.

=================================  ==========  =============  ============  ============  ============
Class                              top-34      Budget 1.2     top-37d       top-42        top-54
=================================  ==========  =============  ============  ============  ============
Lane ports                         1,983       1,983          1,787         2,012         2,436
Capture                            2,056       2,056          1,924         1,981         1,907
Decimator                          4,963       4,963          4,878         4,737         4,785
Output stage                       1,153       1,153          1,551         1,681         1,069
Through-bus, hold                  4,503       2,067          3,407         1,724         2,255
Through-bus, repeaters and repair  3,905       3,905          4,398         4,462         4,673
Scan, configuration, estimator     10,586      about 6,200    9,437         9,178         8,668
and other
Clock and neighbour                none        none           823           985           917
**Buffers and inverters**          29,149      about 22,300   28,205        26,760        26,710
**Placed instances**               59,987      about 53,200   not counted   not counted   57,533
=================================  ==========  =============  ============  ============  ============

The shoulder classes fell by 1,149 at the global route of run top-37d,
by 1,408 on the routed top of run top-42 and by 1,918 on the final top of
run top-54, not by the 4,386 of the budget, so the buffer target is
missed. Closure, setup margin and a global route
without overflow rank ahead of these counts.

6.6.5 ck_tx delay count
~~~~~~~~~~~~~~~~~~~~~~~

The scan_clk input of the ck_tx clock mux gets a chain of delay buffers
(``TX_SHIFT_DELAY_BUFFERS``), held with set_dont_touch, so that in shift
mode the bus registers meet the port budgets' reference, the mean scan_clk
arrival at the port registers. The count is chosen on the final outline and
ck_core tree, because that tree sets the reference and a count does not
carry from one tree to another (six buffers were 9 ps late at FF in run
top-27x and 107 ps late in run top-32). It is chosen over counts from 0 to
6 by the bus hold count, the bus setup at SS and a scan_clk skew under 100
ps at SS and FF (``make top-delay-trial``).

A first trial (run top-38) chose five buffers on an earlier outline and
tree. Run top-63 repeated it on the final outline and ck_core tree (run
top-62's placement): four buffers gave the fewest through-bus hold buffers
at the global route (1,998, against 2,536 for five), the best bus setup at
SS (+78.6 ps) and a spread of the scan_clk arrivals of 34.0 ps (SS) and
27.5 ps (FF), with the bus 10.6 ps before (SS) and 1.9 ps after (FF) the
other registers' mean. Four are taken (runs/delay_count_1_2.rst), and the
bus hold target of the release is 1,998.

6.6.6 Flow correlation and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's timer was compared with the sign-off's, endpoint by endpoint in
both modes at SS and FF, on the final database of run top-34 with the
sign-off's own parasitics (``make top-correlation``). The comparison fails
when an endpoint within 50 ps of its limit differs by more than 10 ps, or
when an input is missing. Every such endpoint agrees within 10 ps once each
port budget that counts from a reference register is set against its clock
alone, with the reference register's arrival added as a number. This
conversion is made in the comparison and not yet in the flow's repairs,
because those sessions hold both corners in one mode and a port delay
cannot differ by corner. One number for both corners moved the other
corner's port checks by up to 232 ps.

The flow's extraction and the sign-off's differ by either sign on the long
nets, so no per-layer factor is applied. On the two 400 um chains from the
arbiter to lane 7 a factor that closes one opens the other. The project's
flat timing reads each level's sign-off netlist and parasitics and counts
each port budget from its reference register's late arrival, as the
sign-off does.

The repair margins follow from that comparison and are listed below.

==================================  ========  ===================================================
Margin                              Value     Source
==================================  ========  ===================================================
Setup, placement to global route    26 ps     largest optimism of the global-route estimate
(``SETUP_SLACK_MARGIN``)                      against sign-off, 25.4 ps, over the endpoints within
                                              50 ps of their limit
Hold, placement to global route     18 ps     largest hold optimism near the limit, 18.0 ps at
(``HOLD_SLACK_MARGIN``)                       SS, which also covers the 99.9% point at FF
                                              (13.2 ps)
Setup, routed ECO (sizes and        38 ps     the release's 20 ps of sign-off setup slack plus
swaps only)                                   17.5 ps, the largest difference in stage delay
                                              between the flow's extraction and the sign-off's
                                              on a long path (the coefficient address to lane 7)
==================================  ========  ===================================================

6.6.7 Targets
~~~~~~~~~~~~~

The targets of release 1.2 are measured on the routed top by the project's
own scripts and the sign-off command, against run top-34, as listed below.

================================  ===============  ================================  ============================
Figure                            Run top-34       Target                            Measured by
================================  ===============  ================================  ============================
Own flat timing, both modes,      -39.1 ps setup   every group at 0 or more          ``make top-flat-timing``
SS and FF, sign-off parasitics    (func, SS)
Sign-off setup slack at SS        +0.9 ps          +20 ps or more (1.0: +38.0)       sign-off command
Flow against sign-off, every      up to 100 ps     within 10 ps, setup and hold      ``make top-correlation``
endpoint under 50 ps of slack
Global-route overflow before      13,485           0                                 first global route of the
detailed routing, 1.0 layer                                                          routed top
adjustments
Die                               73,093 um2       smallest outline without          floorplan check
                                                   overflow within 74,000 um2, top
                                                   region at 52% or less
Hold buffers on the through-bus   4,503            best count of the trial of run    ``make top-buffer-classes``
                                                   top-38 (section 6.6.5)
Buffers and inverters added by    29,149           22,300 or fewer                   ``make top-buffer-classes``
layout
Placed instances                  59,987           53,200 or fewer                   ``make top-buffer-classes``
Workload power of the block       193.6 mW         no higher, split into lanes,      sign-off power report
                                                   top cells and macros
================================  ===============  ================================  ============================

Every target of releases 1.0 and 1.1 that was met still holds, and detailed
routing starts only from a global route without overflow. A target that
three different, well-founded attempts miss stays in the pending list and
the README with its best figure and cause, each attempt named with its run.

The overflow target is missed. The final top's first global route ended
225 tracks over (run top-54, section 6.6.8), and its detailed routing
started from that route against the rule above. The measured figures of
the other targets are given in the README from runs top-54 and top-54s.

6.6.8 Outline of the final top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first 1.2 top (runs top-41 and top-42) kept the die width of 502.254
um. Its band overflowed above lanes 3 to 7, where ``make top-band-demand``
counts 770 to 860 nets with a pin in the band across each cut, led by the
decimator's frame registers (66 to 150 a cut), whose windows reach two
lanes either side, and the estimator's 528-bit sample frame (56 to 96
above lanes 3 to 5). A split of the estimator's operand select into one
stage a lane group kept the frame beside its lanes but added OR trees and
select lines across the band, and each of its layouts overflowed more
(runs top-45 to top-48). The width was then taken back where the shoulders
and channels did not use it:

- The east shoulder's outer column holds the two estimator register files,
  8.36 um wide, in a column sized for the 16.72 um profile macros. It now
  ends at the macros (shoulder 35.64 um, west 44.0 um). The estimator's
  east region keeps 2,184 um2 for its 1,018 um2 of cells (47%).
- At 4 um each channel held 3 to 92 um2 of cells in 484 um2 (taps and fill
  not counted); the three with repeaters held 86 to 92 um2, 71 um2 of it
  the bus and wrap repeaters. On the final top the channels hold 4 to 82
  um2 each in 362 to 368 um2. A 3 um channel's rows, 1.92 um long
  between the lanes' row halos, hold three repeaters beside a tap, where
  the bus and wraps need about two a row; a 2 um channel holds one and
  left bus bits without a slot (run top-52x).

Each outline takes the most rows that the goal of 74,000 um2 allows:

=========  ==========  ======  ==========  ========  =============  =====
Run        Width, um   Rows    Die, um2    Band, um  First global   Band
                                                     route          share
=========  ==========  ======  ==========  ========  =============  =====
top-44     502.254     537     73,907      22.14     1,445          1,213
top-47     493.884     546     73,875      24.57     358            197
top-53     486.864     554     73,877      26.73     225            94
=========  ==========  ======  ==========  ========  =============  =====

Of the 225 tracks of the final outline, 94 lie in the band (72 of them at
x = 300 to 350 um), 92 in the south rows at x = 50 to 100 um and 400 to
450 um and 39 over the lanes, all with free tracks. On run top-53 the
south rows' congested nets at lane 0 were through-bus bits from buffers at
the west shoulder's edge to their repeaters in the channel between lanes 0
and 1; on run
top-44 those near lane 7 were the bits' last hops to the east stage. Six south rows in
place of four cleared the south rows but took 0.54 um from the band, which
overflowed 250 tracks more (run top-49), and the slice ports placed under
the lane's south pins left the south rows as they were (run top-50). No
outline within the goal routed without overflow. The 225 tracks were then
traced to their causes on this outline (section 6.6.9), which brought the
first global route to 26 tracks (run top-65).

6.6.9 Power grid, south rows and the first global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs top-55 to top-65 (runs/top_65.rst) took the 225 tracks of the 554-row
outline apart by place and removed each cause:

- **Band, rail vias.** The band's overflow stood in the columns of the M5
  power straps, whose via stack from every M2 rail blocked M3 and M4 in
  the column. The rails now join M3 straps, 0.162 um wide, VDD and VSS half
  a pitch (2.7 um) apart, and M3 joins M6 only where the two cross; M5
  straps stand only over the SRAMs. On one placement the band's overflow
  fell from 60 to 4 tracks with the rails on M3 (runs top-59a, top-60).
- **South rows.** The tap inserter leaves no row under a lane. Each of the
  416 slice data bits needs one buffer between its port and the lane's pin,
  and those buffers stood in the channels, with their nets along the south
  rows; the lowest through-bus bits ran there too. The bus strips now start
  2 um above the lanes' bottom edge, and the south row clear of the lanes
  by 0.27 um is given back under each lane, where the slice buffers stand
  below the lanes' pins. With that, two south rows serve in place of four,
  and the band gains 0.53 um (27.26 um).
- **West strip.** The tx_in_data port buffers stood outside the strip,
  whose region fences out other cells, so each bit crossed the strip three
  times. The ports are buffered before global placement and their buffers
  join the strip.
- **Density.** The placement density target is 0.55 in place of 0.60,
  which lowered the last overflow among the band's densest cells (24 to 15
  and 21 to 7 tracks on two grids).

A grid with the M6 pairs 10.8 um apart over the band gave the band back
half of those tracks and reached 4 tracks (run top-64a), but its rails'
path to M6 raised the static drop of the top's cells to 8.39% at sign-off
(run top-64s). With the M6 pairs at 5.4 um, as in release 1.2, and the
wider M3 straps, the layout tool's analysis of the top's cells reads a
worst drop of 2.98% and a mean of 2.16 mV, against 3.59% and 2.16 mV for
release 1.2's grid on the same placement. Lanes, macros, channels, shoulders
and die are those of section 6.6.8; the lanes stand 0.528 um lower.

The first global route of this top ends 26 tracks over the adjusted
capacity, 24 of them in the band, all with free tracks (run top-65). It is
not zero, so its detailed routing again started from a global route with
overflow, against the rule of section 6.6.7; the attempts are listed in the
pending list. Its sign-off (run top-65s) passed drc and lvs with +46.3 ps
of setup slack and 189.45 mW, but missed two items that the layout of
release 1.2 met: the slew at the scan_mode pin of lane 3 (2.7 ps over) and
the static IR drop of a ck_core tree buffer in the row under lane 1 (3.79%
against 2%), a row that no strap reaches. This top is therefore not
released; release 1.2 stays the layout of section 6.6.8 (commit 70aafd1).

6.6.10 Rows under the lanes and the south rails (release 1.2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs top-66 to top-67 (runs/top_66.rst) mended the two misses of section
6.6.9 and a fault of the south rows' supply that they brought to light:

- **Rows under the lanes.** The row under a lane is fed only along its
  rails from the channels either side, about 24 um from a lane's middle,
  since no strap reaches it. It now holds the 52 slice port buffers of its
  lane and no other cell: the slice ports are buffered before global
  placement, and each lane's buffers join a group whose region is the part
  of the south row under that lane. The regions stay through the clock tree
  and every repair, and the ECO takes them off before fill. Kept only
  through placement, they let 29 slew repair and 7 rebuffer cells in again
  (run top-66a).
- **One south row.** The south row was cut by the tap inserter at every
  lane and given back under each lane as a segment of its own. With
  abutting segments the grid generator gave M1 to M2 vias to the rails of
  the segments under the lanes alone, and 27 rails of the shoulders' and
  channels' south rows were fed along M1 from the nearest lane: the
  sign-off read 12.89% in the south-east corner, where the through-bus
  output and hold buffers stand (run top-66s). The south row clear of the
  lanes is now one row across the core, and a check after the grid fails
  any row rail without M1 to M2 vias along its length.
- **scan_mode.** The scan_mode nets, held by case analysis, are repaired
  first on their own with a 10% slew margin; the lanes' scan_mode pins
  (21.5 fF each, 251.8 ps limit at SS) then pass at sign-off.

M6 pairs of 0.160 um in place of 0.288 um lowered the band's first global
route by 11 to 20 tracks but raised its drop by about a quarter in the
layout tool's analysis, and no variant reached zero, so the grid is that of
section 6.6.9. The first global route of the final top ends 58 tracks over
the adjusted capacity (36 in the band, 21 in the south rows under lane 7,
where through-bus bits from the channel between lanes 5 and 6 run to the
east strip below the lanes), so detailed routing again started from a
global route with overflow, against the rule of section 6.6.7. Its sign-off
(run top-67s) passes every check but the static IR drop, which reads
3.27% (VDD) and 3.42% (VSS) at lane 1's middle row, the command's fault of
section 7.4, with +41.4 ps of setup slack at SS and 190.43 mW. This layout
is release 1.2.1.


7. Budgets
==========

7.1 Latency
-----------

The latency budget is the stage table of section 3.3: at most 28 ck_core
cycles, 26 at 8 taps or fewer, and one value after every reset and resync.

7.2 Timing
----------

Timing is closed at SS (0.63 V, 100 C) for setup and hold and at FF for hold,
with 5% OCV. Setup uncertainty is 3% of each period and hold uncertainty 8 ps,
which gives the figures below.

============  ==========  ====================  ===================
Clock         Period, ns  Setup uncertainty     Hold uncertainty
============  ==========  ====================  ===================
ck_core       0.94118     28.2 ps               8 ps
ck_div2       1.88236     56.5 ps               8 ps
ck_div4       3.76471     112.9 ps              8 ps
ck_smp        1.88236     56.5 ps               8 ps
ck_tx         1.0         30.0 ps               8 ps
scan_clk      10.0        300 ps                8 ps
============  ==========  ====================  ===================

One ck_smp period (1.882 ns) bounds every asynchronous crossing and
asynchronous input. SLVT cells are limited to 25% of the instances at each
level.

7.3 Clock insertion delay and skew
----------------------------------

The insertion delay of ck_core must be 595 ps or less to every flop, and that
of the divided clocks 714 ps or less. The split between the levels is given
below.

==============================  ==========  ====================
Segment                         ck_core     ck_div2, ck_div4
==============================  ==========  ====================
Port to each lane pin (top)     300 ps      300 ps
Lane pin to flop                250 ps      250 ps plus one gate
Sum                             550 ps      550 ps plus one gate
Limit                           595 ps      714 ps
Margin                          45 ps       164 ps for the gate
==============================  ==========  ====================

Skew must be 100 ps or less within each domain and between ck_core and the
divided clocks at every crossing, in the lanes included. The allocation is 40
ps across the lane pins and the top's own sinks and 50 ps inside a lane,
including ck_div2 against ck_core. A flop-to-flop path between two lanes, or
between a lane and the top, then sees at most 90 ps. In shift mode scan_clk is one
domain over both the ck_core and the ck_tx trees, so the ck_tx tree is
balanced to the ck_core tree at its root.

7.4 Static IR drop
------------------

The limit of 3% per rail is shared between the levels because their drops add:
2% at the top and 1% in each lane. The top's analysis uses the macro powers of
section 6.2 (22 mW). In release 1.0 each shoulder carried 11 mW. In release
1.1 the west shoulder carries 12 mW (capture A and both profile macros) and
the east shoulder 10 mW (capture B and both estimator macros).

The sign-off command judges each level alone. At the top it takes each lane
as one load of its own run's power, and it draws that load on one row of
nodes across the middle of the lane, one on each of the lane's M5 supply
pins. Most of a lane's 20.7 mA a rail then enters the top grid through
the 18 M5 to M6 vias next to that row, where the lane's cells draw it over
the whole lane through all 198 such vias. The project's own flat check
(``make top-flat-ir``) therefore also puts every lane's cells and supply
wiring into the top's layout, gives each cell the power that its level's
sign-off run found, and holds the drop of both levels together to the 3%
per rail.

7.5 Top port budgets
--------------------

The port delays count from the mean clock arrival at the port registers. The
port groups and their budgets are listed below.

=================  ============  ===================  ================
Ports              Clock         Input delay          Output delay
=================  ============  ===================  ================
``slice*``         ck_smpL       0.75 ns max
``frame_sync``     ck_core       0.47 ns max, 0 min
``out_*``          ck_div2                            0.94 ns max
``cfg_*``          ck_div2       0.94 ns max          0.94 ns max
``tx_*``           ck_tx         0.55 ns max          0.50 ns max
=================  ============  ===================  ================

Resets and ``lane_index`` carry no budget. Clock ports and resets are kept out
of the ``slice*``, ``out_*``, ``cfg_*`` and ``tx_*`` patterns by their names.

7.6 Lane port budgets
---------------------

The lane's port budgets are shares of the top's cycle, which is 941.18 ps less
28.24 ps of setup uncertainty, or 912.94 ps. They are listed below with their
derivation, and every minimum is 0 ps unless given.

======================================================  ========  ===========  ============
Ports                                                   Clock     Input delay  Output delay
======================================================  ========  ===========  ============
``ring_data``                                           ck_smp    -50 to 850
``core_rst``, ``div_sync``, ``lane_index``              ck_core   500
``coef_we``, ``coef_re``, ``coef_addr``, ``coef_data``  ck_core   500
``coef_rdata``, ``smp_out``, ``stat_*``                 ck_core                500
``nbr_*_in``                                            ck_core   680
``nbr_*_out``                                           ck_core                680
all synchronous ports, shift mode                       scan_clk  4,000        4,000
======================================================  ========  ===========  ============

The top ports on ck_core take 500 ps for the top's own flop and the route
over the band, and leave the lane 413 ps. The longest such route is a
decimator wrap of release 1.1, about 390 um of repeated wire from a lane at
one end of the die to a filter unit at the other, about 190 ps with 40 ps of
pin skew and setup. The neighbour links sum to 1,360 ps of outside delay, so the top's
wire between two lanes may take up to 447 ps. The longest is the lane 7 to
lane 0 wrap of about 450 um of repeated M6 and M7, about 210 ps, plus 40 ps of
pin skew, and each lane keeps 233 ps for its clock-to-output or its setup.
``ring_data`` takes the top's 750 ps and up to 100 ps of extra data delay in
the south rows, and its minimum of -50 ps covers up to 50 ps more clock delay
than data delay there. In shift mode the top's ports take 3.0 ns and leave
1 ns between a top port and a lane pin.


8. RTL Freeze
=============

The RTL is frozen at commit fa53934, after coverage of lines and branches
passed at both levels and the mutant bars were met (29 of 30 drawn and 15 of
20 in control logic at each level). A later RTL change needs a reason from a
report, a review or a failing test, cited in its commit message. One such
change followed: commit a774f4b gave the top ten scan chains instead of
eight, because the floorplan check of run top-15 found seven chains over the
limit of 1,000 flops.


9. References
=============

- "Coordinated blind calibration for time interleaved ADCs", section 2
  (offset, gain and timing mismatch estimation from channel statistics).
- "On the convergence of joint channel and mismatch estimation for
  time-interleaved data converters", section II (training-based joint channel
  and mismatch estimation).
