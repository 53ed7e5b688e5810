..
   ===========================================================================
   design_review.rst  Review findings and their coverage
   ===========================================================================

===========================
Carrara-ADCBE Design Review
===========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it,
and the fixed plan was reviewed a second time. Every fix below is part of
"Carrara-ADCBE Specification" and "Carrara-ADCBE Interface". Bench runs are
``tb/adcbe_tb.sv`` with the ``+test`` given, and ``tb/run_taps.sh`` repeats
the bench at the given DIFF_TAPS. The findings are listed below.

+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| Case           | Failing case                             | Severity | Fix                                      | Covered by                 |
+================+==========================================+==========+==========================================+============================+
| R1             | ck_smp3 and ck_smp4 20 ps either side of | High     | Fixed read edge counted from div_sync in | +test=phase_sweep, resync, |
|                | the pointer sampling edge put lanes 3    |          | every lane. Slice contract with a 0.2 ns | workload;                  |
|                | and 4 one frame apart, and latency moved |          | guard band, guard flag and frame offset  | tb/run_sync_random.sh      |
|                | between 25 and 27 cycles across resyncs. |          | register.                                |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R2             | The core reset stopped the dividers, so  | High     | Dividers never held. div_sync at         | +test=reset_core;          |
|                | no ck_div2 or ck_div4 flop saw it. The   |          | assertion, release and resync. Link and  | tools/run_divider_sim.sh   |
|                | link controls stayed X and the first     |          | stream controls low by the fourth        | (four-state divider        |
|                | word after release was lost.             |          | ck_div2 edge.                            | simulation)                |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R3             | A slice reset alone made the Gray        | High     | Slice reset synchronized into the read   | +test=reset_slice          |
|                | pointer jump, fed stale entries          |          | side. Samples 0 and invalid, lane locks  |                            |
|                | downstream and left the lane one frame   |          | again on the fixed schedule.             |                            |
|                | off until a resync.                      |          |                                          |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R4             | The lane port was write-only, so band    | Medium   | Registered read-back. Every change is a  | +test=estimator,           |
|                | stores and sign steps after adaptation   |          | read-modify-write in one arbiter.        | collision, bands           |
|                | used stale values.                       |          |                                          |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R5             | Eight lane images need 2,304 of 2,048    | Medium   | Taps stored once a band, 26 words at 12  | Elaboration check;         |
|                | words at 12 taps, so only 14 bands fit.  |          | taps.                                    | +test=bands at 12 taps     |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R6             | At 12 taps lane 6 took frame k instead   | Medium   | Static lane_index. 28 cycles above 8     | Bench at 12 taps           |
|                | of k+1 through lane 7's relay, and the   |          | taps.                                    | (+test=workload, review);  |
|                | relay cycle was not budgeted.            |          |                                          | tb/run_taps.sh (DIFF_TAPS  |
|                |                                          |          |                                          | 8 and 10)                  |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R7             | Flop dividers put ck_div2 about 855 ps   | High     | Dividers gate the ck_core tree, balanced | make lane-flat-timing,     |
|                | from the port and 300 ps after ck_core   |          | with ck_core.                            | top-flat-timing (skew and  |
|                | at the serializer.                       |          |                                          | insertion delay, flat at   |
|                |                                          |          |                                          | SS and FF)                 |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R8             | In shift mode the top's divided clocks   | Medium   | Divider gates held open by scan_mode.    | make lane-scan-shift,      |
|                | ran at a half and a quarter of scan_clk. |          |                                          | top-scan-shift (every      |
|                |                                          |          |                                          | chain); shift-mode timing  |
|                |                                          |          |                                          | at sign-off                |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R9             | About 450 unrepeated M6 runs of 396 um   | Medium   | 4 um channels with rows. No run over the | Sign-off electrical check  |
|                | over the lanes had 360 ps slew against   |          | lanes above 150 um.                      | (slew at SS) on the routed |
|                | 320 ps.                                  |          |                                          | top                        |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R10            | Liberty macro areas put the top at 53%   | Medium   | LEF footprints, south rows, die about    | flow/check_floorplan.tcl   |
|                | and left no rows for south port buffers. |          | 500 x 124 um, resized after synthesis.   | (make lane-check,          |
|                |                                          |          |                                          | top-check); make           |
|                |                                          |          |                                          | top-floorplan-figures      |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| Second review, | After a core reset the dividers          | High     | Input frame_sync. div_sync timed from it | +test=reset_core (release  |
| case 1         | restarted wherever div_sync arrived, so  |          | so that phase 0 starts on a frame        | on odd and even edges),    |
|                | ck_div2 phase 0 could sit half a frame   |          | reference edge.                          | resync, phase_sweep,       |
|                | off the slices' frames.                  |          |                                          | review                     |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| Second review, | The half-period measurement alone cannot | High     | Gray pointer sampled on the reference    | +test=review (two lanes on |
| case 2         | tell which entry the free-running write  |          | edge, entry = sample + (k - m) + frame   | one phase, slice resets    |
|                | pointer gave frame k.                    |          | offset. Not the farthest edge, because   | released three periods     |
|                |                                          |          | two rising ck_core edges per ck_div2     | apart), reset_slice,       |
|                |                                          |          | period can only tell the half of the     | phase_sweep;               |
|                |                                          |          | period, and the reference edge is the    | tb/run_sync_random.sh      |
|                |                                          |          | one the slice contract keeps a guard     |                            |
|                |                                          |          | band from.                               |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| Second review, | A div_sync in mid-period gave a divided  | High     | Pulses suppressed for four ck_core       | ck_div2_out period         |
| case 3         | period as short as one ck_core cycle.    |          | cycles before phase 0, so a period only  | assertion in every run;    |
|                |                                          |          | lengthens.                               | tools/run_divider_sim.sh   |
|                |                                          |          |                                          | (four-state divider        |
|                |                                          |          |                                          | simulation)                |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| Second review, | A tone at a multiple of the frame rate   | Medium   | Interval 2^D + R, R from a 7-bit LFSR.   | +test=review (coherent     |
| case 4         | over 2^D has the same phase in every     |          |                                          | tone, 32 rounds, offset    |
|                | sampled frame and biases the statistics. |          |                                          | drift bound)               |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| Second review, | The zero samples of a lane in slice      | Medium   | Validity covers the neighbour samples    | +test=review (slice reset  |
| case 5         | reset fed its neighbours'                |          | used. Estimator excludes such rings and  | during estimation),        |
|                | differentiators and biased their         |          | pairs.                                   | reset_slice                |
|                | statistics.                              |          |                                          |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| Second review, | An asynchronous assertion reached        | Medium   | Assertion synchronized too, plus two     | +test=bands (core reset    |
| case 6         | synchronous-reset flops untimed, on      |          | flops in every domain.                   | during a band store);      |
|                | different edges.                         |          |                                          | sign-off crossings (raw    |
|                |                                          |          |                                          | reset reaches only         |
|                |                                          |          |                                          | synchronizers)             |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+

The estimator needs D of at least 7 so that the read-modify-writes of a
sampled frame fit. This was noted as a limit, not a fault, and EST_CTRL
enforces it.

2. Release 1.1 plan
===================

The plan of release 1.1 (section 6.5 of "Carrara-ADCBE Specification") was
reviewed once before its RTL and layout changes (R11 to R15), and the
revised specification and RTL once more, before the first 1.1 layout run,
by a reviewer who had no part in them (release 1.1 review, cases 1 to 4).
That review worked through the regrouped decimator's indices by hand and
found no fault in function or latency. The findings and their coverage are
listed below.

+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| Case           | Failing case                             | Severity | Fix                                      | Covered by                 |
+================+==========================================+==========+==========================================+============================+
| R11            | Filter unit u computed samples u and u+8 | High     | Decimator grouped by centre ring, unit L | Locked bench (bit-exact,   |
|                | of a frame, so every unit read all eight |          | above lane L, with the previous frame's  | latency 28); equivalence   |
|                | lanes and its two outputs lay 128 bits   |          | tail and the next frame's head on        | of the new netlist;        |
|                | apart on ``out_data``. Moving units or   |          | flop-to-flop wraps; each unit's 32       | ``make decimator-compare`` |
|                | pins alone shortened no net.             |          | ``out_data`` pins above it.              | (release 1.0 against 1.1); |
|                |                                          |          |                                          | decimator buffer class     |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R12            | Without the ck_tx root buffers (run      | High     | The shift-mode delay moves to the        | Flat scan_clk skew and     |
|                | top-24) the bus registers' scan_clk      |          | scan_clk input of the ck_tx clock mux,   | shift-mode hold at SS and  |
|                | arrival was 402.3 ps against 481.0 ps,   |          | so only shift mode sees it. Six buffers  | FF on the 1.1 top (own     |
|                | and the flat scan_clk skew 123.4 ps      |          | there made the bus inputs' hold and      | checks, run top-34: 87.0   |
|                | against 100 ps.                          |          | setup conflict (runs top-32, top-33), so | ps SS, 47.4 ps FF)         |
|                |                                          |          | 1.1 adds none.                           |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R13            | The root buffers are common to the       | High     | Stage 1's branch splits close to its     | Trial run top-27x on the   |
|                | reference and the capturing registers,   |          | registers. The target is one hold cell   | 1.0 database: the port     |
|                | so removing them leaves the 2,391 bus    |          | an input, or the floor that a trial on   | budgets get no common-path |
|                | hold buffers, which pay for the derate   |          | the 1.0 database measures.               | credit, so a split near    |
|                | below the split.                         |          |                                          | the registers gains        |
|                |                                          |          |                                          | nothing. Floor 2,067 bus   |
|                |                                          |          |                                          | hold buffers (six delay    |
|                |                                          |          |                                          | buffers on the mux input), |
|                |                                          |          |                                          | then the bus hold class of |
|                |                                          |          |                                          | the buffer count           |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R14            | A target of 16,000 added buffers left    | Medium   | Target from a per-class estimate for the | ``make top-buffer-classes``|
|                | 16,830 even with every estimator,        |          | new floorplan: 18,000 buffers and 49,000 | on the routed 1.1 top      |
|                | configuration, scan, other and bus-hold  |          | placed instances.                        |                            |
|                | buffer removed.                          |          |                                          |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R15            | The outline script's fixed repair share  | Medium   | Outline from the 1.1 repair share at     | Floorplan figures and      |
|                | and row cap left a smaller top at about  |          | 52%, held to zero global-route overflow; | global-route overflow of   |
|                | 44%, outside the floorplan check's 46%   |          | the floorplan check follows.             | the 1.1 top                |
|                | to 56%.                                  |          |                                          |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| Release 1.1    | The outline took a guessed repair share  | Medium   | The first 1.1 run keeps release 1.0's    | Floorplan check on every   |
| review, case 1 | of 45%, and the floorplan check allowed  |          | share of 85%, and the band is lowered    | run; repair share in       |
|                | up to 56%, so a real share of 60% would  |          | only from a share that a 1.1 run         | "Carrara-ADCBE             |
|                | have put the top at 55% unnoticed.       |          | measured. The check's upper bound at the | Specification", section    |
|                |                                          |          | top is the 52% limit.                    | 6.5                        |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| Release 1.1    | Each out_data word had only a region, so | Medium   | Each word is a pin group in ascending    | Floorplan check (word      |
| review, case 2 | the bit order inside it was left to the  |          | order. The integration notes give the    | above its lane, bits       |
|                | pin placer, and the integration notes    |          | 1.1 positions and the change from 1.0.   | ascending); integration    |
|                | still gave release 1.0's positions.      |          |                                          | notes from the final DEF   |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| Release 1.1    | The specification still gave 11 mW of    | Low      | Shoulder powers corrected (12 mW west,   | Sign-off IR and            |
| review, case 3 | macro power in each shoulder, and        |          | 10 mW east). The IR drop is measured     | ``make top-flat-ir`` on    |
|                | nothing showed that the lower band keeps |          | again on the 1.1 outline.                | the 1.1 top                |
|                | the top's 2% IR share.                   |          |                                          |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| Release 1.1    | The wraps were given as 32 and 48 bits   | Low      | Both wraps given as 32 bits and up to    | Flat timing of the lane    |
| review, case 4 | wide, and the lane output budget was     |          | about 390 um, with their delay within    | output paths at SS and FF  |
|                | justified by routes of at most 250 um,   |          | the 500 ps budget.                       |                            |
|                | while the wraps run up to about 390 um.  |          |                                          |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
