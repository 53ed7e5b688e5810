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


3. Release 1.2 plan
===================

R16 to R19 are the review of the release 1.2 plan (section 6.6 of
"Carrara-ADCBE Specification"), taken before its flow, layout and RTL
changes. The 1.2 review cases are the findings of a review of the revised
specification before the first layout run. The review of the plan found
three cases sound: lane 0's sample path to the estimator in the east
shoulder within the 828 ps of a ck_core to ck_div4 crossing, the arbiter at
the band centre about 205 um from the farthest coefficient pin, and the
configuration ports within their 886 ps budget. The first named the wrong
crossing (1.2 review, case 1), and the arbiter, placed without a region,
stands 230.4 um from the farthest pin in run top-37d and 233.4 um in run
top-41. The last case below was found by the project's own run top-40 on
the first routed 1.2 top. The findings and their coverage are listed
below.

+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| Case           | Failing case                             | Severity | Fix                                      | Covered by                 |
+================+==========================================+==========+==========================================+============================+
| R16            | The die width is fixed at 502.254 um, so | High     | The release 1.2 placement was globally   | Runs top-37a to top-37d,   |
|                | 70,000 um2 allows 508 rows and a band of |          | routed at 508 to 537 rows before the     | top-37p and top-39 to      |
|                | 13.2 um, against 19.4 um in release 1.1. |          | outline was taken. No height within      | top-41. Open: the final    |
|                | No 1.1 global route within the 74,000    |          | 74,000 um2 routed without overflow. The  | top's first global route   |
|                | um2 goal was free of overflow (6,683 at  |          | three attempts were the plan's regions,  | overflows by 1,445 tracks  |
|                | 537 rows in run top-29, 6,876 at 533 in  |          | no centre region with more south rows,   | (run top-41), and detailed |
|                | top-35, 9,903 and 13,485 at 531 in       |          | and the band's long nets on M6 and M7    | routing started from it    |
|                | top-30 and top-34), and only 553 rows    |          | (473 tracks at 537 rows, run top-37d).   |                            |
|                | (76,077 um2, run top-30x) came down to   |          | The layer hold was tried on the final    |                            |
|                | 1,238. The link and registers in the     |          | top and dropped, because detailed        |                            |
|                | west shoulder would add about 160 nets   |          | routing left 93,722 violations (run      |                            |
|                | of about 210 um across the band.         |          | top-39). The outline is 537 rows with 4  |                            |
|                |                                          |          | south rows. The link, registers and      |                            |
|                |                                          |          | arbiter have no region, which raised the |                            |
|                |                                          |          | overflow, and are placed near the band   |                            |
|                |                                          |          | centre by their pins.                    |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R17            | Over the same 400 um run to lane 7 (run  | High     | The flow's timer read the sign-off's     | ``make top-correlation``   |
|                | top-35) the flow was 101.1 ps optimistic |          | parasitics of run top-34. The            | on run top-34 and ``make   |
|                | on the coefficient address (+97.6        |          | differences left were port budgets       | top-correlation-case``.    |
|                | against -3.5 ps) and 9.4 ps pessimistic  |          | counted from a reference register. Set   | The flat check on run      |
|                | on the read-back (-18.8 against -9.4     |          | against the clock with the reference     | top-34s, seen to fail on   |
|                | ps). A per-layer factor moves both the   |          | arrival added as a number, every         | its bad inputs (``make     |
|                | same way, and a repeated run of that     |          | endpoint under 50 ps agrees within 10    | top-flat-timing-case``,    |
|                | length takes only about 200 ps in all,   |          | ps. This is applied in the comparison    | ``make                     |
|                | so the gap is not one of extraction      |          | and is open in the flow's repairs, whose | flat-timing-input-case``)  |
|                | rules. The flat check read the flow's    |          | sessions hold both corners in one mode.  |                            |
|                | own parasitics at both levels, so such a |          | No per-layer factor is applied, because  |                            |
|                | factor would move the check with the     |          | the two arbiter chains differ in         |                            |
|                | flow.                                    |          | opposite directions. The flat check      |                            |
|                |                                          |          | reads each level's sign-off outputs.     |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R18            | The band classes do not change with the  | Medium   | Buffer, instance and die targets from a  | ``make                     |
|                | moves (lane ports 1,983, capture 2,056,  |          | budget by class, with the band classes   | top-buffer-classes`` on    |
|                | decimator 4,963, output stage 1,153),    |          | at their top-34 counts: about 22,300     | runs top-37d and top-42,   |
|                | and the bus needs its hold floor of      |          | buffers and 53,200 placed instances.     | class by class against the |
|                | 2,067 and 3,905 repeaters and repair     |          | Closure, margin and zero overflow rank   | budget                     |
|                | buffers. A target of 18,000 then leaves  |          | ahead of the counts. Run top-37d counted |                            |
|                | 1,873 for the scan, configuration,       |          | 28,205 at global route and the routed    |                            |
|                | estimator and other classes, which held  |          | top of run top-42 counts 26,760, so the  |                            |
|                | 10,586 in run top-34 and are estimated   |          | buffer target is missed.                 |                            |
|                | at 6,200. Raising the sign-off setup     |          |                                          |                            |
|                | slack to +20 ps adds repair in the band. |          |                                          |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| R19            | In trial run top-27x the count nearest   | Medium   | The count is chosen last, on the final   | Delay-count trial, run     |
|                | the shift reference at both corners was  |          | outline and ck_core tree, from a trial   | top-38, then the bus hold  |
|                | five buffers (-2 ps SS, -3 ps FF) with   |          | of 0 to 6 buffers held with              | class of run top-42        |
|                | 2,106 bus hold buffers, while six (+21   |          | set_dont_touch, by the bus hold count,   | (1,724) and the flat       |
|                | and +9 ps) gave the floor of 2,067,      |          | the bus setup at SS and a scan_clk skew  | scan_clk skew of the       |
|                | because early bus registers cost output  |          | under 100 ps at SS and FF. The bus hold  | routed top                 |
|                | hold and late ones input hold in unequal |          | target is that trial's best figure. The  |                            |
|                | numbers. Six buffers were 9 ps late at   |          | trial chose five, on 6 south rows and    |                            |
|                | FF in top-27x but 107 ps late in run     |          | with the band-net hook in its global     |                            |
|                | top-32, so a count does not carry        |          | routes. The final top has 4 south rows   |                            |
|                | between trees, and the outline and       |          | and a new tree, and was not tried again. |                            |
|                | ck_core tree that set the shift          |          |                                          |                            |
|                | reference change after the step.         |          |                                          |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| 1.2 review,    | The east region was seeded by every      | High     | The east region is seeded by the         | FLW-0939 and FLW-0936      |
| case 1         | estimator register but the sampler's, so |          | registers on the ck_div4 branch of the   | lines of runs top-37b to   |
|                | it took the ck_core sample word and ring |          | divider gate, 1,581 of 1,583. The        | top-37d. ck_core to        |
|                | select (about 340 flops and the select   |          | ck_core stages stay in the band, and     | ck_div4 group of the flat  |
|                | over all sample bits) to the east        |          | only the 64 select nets, the ring index  | timing on the routed top   |
|                | shoulder, and the gathered word crossed  |          | and a few control nets cross, within 828 |                            |
|                | the band twice. The sample path named    |          | ps. Run top-37a, seeded the old way, was |                            |
|                | the wrong crossing.                      |          | stopped.                                 |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| 1.2 review,    | The specification held no release 1.2    | High     | Section 6.6.7 lists the plan's targets,  | ``make top-correlation``,  |
| case 2         | targets, and its correlation section     |          | each once. Section 6.6.6 gives the 10 ps | which fails on a missing   |
|                | gave no acceptance rule and no           |          | rule over the endpoints under 50 ps, the | input, and the targets on  |
|                | derivation of the margins.               |          | finding on extraction and the margins    | the routed top             |
|                |                                          |          | (26, 18 and 38 ps) with their sources.   |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| 1.2 review,    | The centre region's size left out the 2  | Medium   | The centre region was dropped. On the    | Run top-37p. FLW-0967 in   |
| case 3         | um of gather rows that the script        |          | placed top at 537 rows the overflow was  | the clock-tree log of      |
|                | reserves, so it needed a band of 19.4    |          | 3,745 with it, 2,146 without it and      | every run                  |
|                | um, not 17.4 um, and at 508 rows would   |          | 4,951 with a flatter one. The arbiter's  |                            |
|                | have been 282 um wide and 3.4 um tall    |          | place is measured instead, 230.4 um from |                            |
|                | over lanes 1 to 6.                       |          | the farthest coefficient pin.            |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| 1.2 review,    | By the specification's content estimate  | Medium   | Open. Run top-37d at 537 rows holds      | Floorplan check on the     |
| case 4         | only 514 to 536 rows passed the          |          | 49.1% after global route but about 42.7% | placed and routed 1.2 top  |
|                | floorplan check's window of 46 to 52%,   |          | after placement, under the check's floor |                            |
|                | and 537 rows read 45.9%. A 531-row build |          | of 46%, which the check on the placed    |                            |
|                | already read 43.5%.                      |          | top in CI would fail. The floor at       |                            |
|                |                                          |          | placement is not yet settled.            |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| 1.2 review,    | The shoulder classes were cut from       | Medium   | The class counts of run top-37d at 537   | ``make                     |
| case 5         | 10,586 to about 6,200 and the bus hold   |          | rows stand beside the budget: 28,205 in  | top-buffer-classes`` on    |
|                | set at 2,067 without a run, and the      |          | all, 9,437 in the shoulder classes and   | run top-37d and on the     |
|                | trial heights and the 22,300 and 53,200  |          | 3,407 bus hold buffers with no ck_tx     | routed top                 |
|                | targets rested on them.                  |          | delay. The targets stay as set, and the  |                            |
|                |                                          |          | buffer count is expected to miss.        |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| 1.2 review,    | The 52% counted the die margin as room   | Medium   | Both bases are given in section 6.6.3.   | Floorplan check and the    |
| case 6         | for cells. On the core less the lanes    |          | After the global route of run top-37d at | core figure on the routed  |
|                | the estimate read 57.0% at 508 rows and  |          | 537 rows the top holds 49.1% of the die  | top                        |
|                | 48.4% at 537.                            |          | less the lanes and 51.8% of the core     |                            |
|                |                                          |          | less the lanes. The die basis stays the  |                            |
|                |                                          |          | specification's, as set in release 1.1   |                            |
|                |                                          |          | (run top-35).                            |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| 1.2 review,    | The shoulder regions lay in the macros'  | Medium   | The congestion of the shoulders was read | Congestion reports of runs |
| case 7         | pin channels and across the bus's way    |          | from each trial. At 537 rows (run        | top-37c and top-37d        |
|                | into stage 2, no congestion figure was   |          | top-37d) the pin channels carry no       |                            |
|                | given for them, and the profile store's  |          | overflow, the east shoulder's rows 18    |                            |
|                | channel held 363 um2, not 444.           |          | tracks and the bus strips 33 of the 473. |                            |
|                |                                          |          | Box areas are those of the script.       |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| 1.2 review,    | The moves added band traffic that was    | Medium   | The sample word stays in the band (case  | Runs top-37c and top-37d   |
| case 8         | not counted: about 140 nets of about 230 |          | 1), and the congestion was read by unit  | (FLW-0991), detailed       |
|                | um from the profile store to the         |          | (run top-37c). Holding every band net    | routes of runs top-39 to   |
|                | arbiter, and up to 834 nets of the       |          | over 30 um west to east to M6 and M7     | top-41                     |
|                | sample word to the east shoulder.        |          | took run top-37c's overflow at 537 rows  |                            |
|                |                                          |          | from 1,292 to 299, but was dropped,      |                            |
|                |                                          |          | because detailed routing of run top-39   |                            |
|                |                                          |          | left 93,722 violations, most of them on  |                            |
|                |                                          |          | M6. The added traffic is routed without  |                            |
|                |                                          |          | a layer hold. Open: 1,445 tracks of      |                            |
|                |                                          |          | overflow in run top-41.                  |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| 1.2 review,    | Figures of sections 6.6.1 and 6.6.2 had  | Low      | Section 6.6 takes the region lines, box  | Log and DEF of run top-37d |
| cases 9, 10    | no run record or came from another run   |          | corners and lane positions from the log  |                            |
| and 12         | (the unit table, the strip heights of    |          | and DEF of run top-37d, drops the unit   |                            |
|                | units 7 and 0 given for 3 and 4, the     |          | table and the pitch, and states that a   |                            |
|                | shoulder areas), the lane positions were |          | shoulder region takes every free box and |                            |
|                | interpolated at a pitch of 52.011 um,    |          | fails above 60%.                         |                            |
|                | and every region was said to be sized at |          |                                          |                            |
|                | 0.55 where only the centre region was.   |          |                                          |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| 1.2 review,    | The dimensions held 531 rows, the        | Low      | The comment is reworded and TOP_ROWS is  | Outline line FLW-0942 and  |
| case 11        | outline of a 13,485 overflow, and the    |          | checked as an integer (FLW-0945). Open:  | the floorplan check of the |
|                | outline script's comment called them     |          | the dimensions still hold 531 rows and   | 1.2 top                    |
|                | routable. TOP_ROWS came from the         |          | not the 537 taken, TOP_ROWS is still     |                            |
|                | environment, untracked by make and       |          | read from the environment, and           |                            |
|                | unchecked, and macro_area lost its       |          | macro_area is unused.                    |                            |
|                | caller.                                  |          |                                          |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| 1.2 review,    | The outline was to be chosen from one    | Low      | 537 rows were routed on three placements | First global route of the  |
| case 13        | global route a height, while overflow    |          | (6,262, 1,292 and 473 in runs top-37b to | final top, run top-41      |
|                | varied widely between routes at one      |          | top-37d). It is the tallest height the   |                            |
|                | height, and no way back was stated if    |          | goal allows. Open: the final top's first |                            |
|                | the final route overflowed.              |          | global route overflowed by 1,445 tracks  |                            |
|                |                                          |          | (run top-41), and detailed routing       |                            |
|                |                                          |          | started from it without a further cut of |                            |
|                |                                          |          | the band's demand, against the plan.     |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| 1.2 review,    | The die height, the macros and the tx    | Low      | Section 6.6 gives the moves and states   | Integration notes from the |
| case 14        | pin ranges move with the outline, and    |          | that the integration notes give the 1.2  | final DEF, floorplan check |
|                | the integration notes were not said to   |          | die and pin positions from the final     |                            |
|                | follow.                                  |          | DEF. Open until that DEF exists, the     |                            |
|                |                                          |          | notes still give release 1.1's.          |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| 1.2 review,    | Section 6.6 said nothing of IR drop,     | Low      | ``make top-flat-ir`` is run again on the | ``make top-flat-ir`` and   |
| case 15        | although the top already missed its      |          | 537-row outline against 3% per rail for  | sign-off IR on the routed  |
|                | share and the estimator logic moves      |          | both levels together (section 6.6). Not  | 1.2 top                    |
|                | beside the east shoulder's 10 mW of      |          | yet run.                                 |                            |
|                | macros.                                  |          |                                          |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| 1.2 review,    | Run records were cited by file name and  | Low      | The documents cite runs top-37a to       | Run records of runs        |
| case 16        | did not exist yet.                       |          | top-37d, top-37p and top-38 by name, and | top-37a to top-37d         |
|                |                                          |          | the comparison as that on run top-34.    |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
| Run top-40     | Found by the project's own run top-40,   | High     | The ECO reads the functional constraints | Quick groups of sign-off   |
|                | not by a review. The ECO's setup repair  |          | for their own mode before the shift mode | on run top-42 (electrical  |
|                | found nothing to repair, because its     |          | is made, which took the flow's worst     | passes, setup +33.9 ps,    |
|                | shift mode dropped the functional        |          | setup from -21.5 to +28.3 ps by 105      | hold +16.3 ps), then the   |
|                | constraints, as it had since release     |          | resized cells (run top-41). One          | full sign-off of run       |
|                | 1.1. scan_mode, held by case analysis,   |          | scan_mode buffer above lane 7 still left | top-42s                    |
|                | ran about 300 um unbuffered from its     |          | 387 ps at its input (run top-41), so two |                            |
|                | north pin to the ck_div4 gate in the     |          | buffers in the band split the net (run   |                            |
|                | east shoulder, with 337 ps of slew at SS |          | top-42).                                 |                            |
|                | against 320 ps at the gate's SE pin.     |          |                                          |                            |
+----------------+------------------------------------------+----------+------------------------------------------+----------------------------+
