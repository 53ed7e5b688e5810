..
   ===========================================================================
   interface.rst      Carrara-ADCBE ports, registers and formats
   ===========================================================================

=======================
Carrara-ADCBE Interface
=======================

1. Top-Level Ports
==================

The top module ``adcbe`` has the ports below, in this order in its declaration.
Each port named with L is a group of eight, declared in lane order (L = 0
to 7). The budgets of the clocked ports are given in
"Carrara-ADCBE Specification", section 7.5.

======================  =====  ===  ===========  ========  ===================================
Port                    Width  Dir  Clock        Edge      Function
======================  =====  ===  ===========  ========  ===================================
``ck_core``             1      in                south     1.0625 GHz core clock, at the centre
``frame_sync``          1      in   ck_core      south     frame reference (section 2.2)
``rst_core_n``          1      in   async        north     core reset, active low
``ck_smpL``             1      in                south     slice clock of lane L
``sliceL_data``         52     in   ck_smpL      south     four ring words of lane L
``rst_smpL_n``          1      in   async        south     slice reset of lane L, active low
``out_data``            256    out  ck_div2      north     output frame (section 3)
``out_valid``           1      out  ck_div2      north     output frame valid
``ck_div2_out``         1      out               north     top ck_div2, forwarded
``cfg_in_data``         32     in   ck_div2      north     request word
``cfg_in_valid``        1      in   ck_div2      north     request word valid
``cfg_in_ready``        1      out  ck_div2      north     ready for a request word
``cfg_out_data``        32     out  ck_div2      north     reply word
``cfg_out_valid``       1      out  ck_div2      north     reply word valid
``cfg_out_ready``       1      in   ck_div2      north     SoC ready for a reply word
``ck_tx``               1      in                west      1.0 GHz through-bus clock
``rst_tx_n``            1      in   async        west      through-bus reset, active low
``tx_in_data``          384    in   ck_tx        west      through-bus input
``tx_out_data``         384    out  ck_tx        east      through-bus output
``scan_clk``            1      in                north     100 MHz shift clock
``scan_en``             1      in   scan_clk     north     1 selects shift
``scan_mode``           1      in                north     1 selects shift mode clocking
``scan_in``             58     in   scan_clk     north     chain inputs
``scan_out``            58     out  scan_clk     north     chain outputs
======================  =====  ===  ===========  ========  ===================================

The slice ports of lane L sit below lane L in slice order. Each 32-bit word
w of ``out_data`` (samples 2w and 2w+1 of the frame) sits above lane
(w+6) mod 8, bits ascending from west to east, so the words run 2 to 7 and
then 0 and 1 from west to east. The link, ``ck_div2_out``, ``out_valid``,
``rst_core_n`` and the scan controls sit at the north centre. Top ``scan_in[6L+i]``
and ``scan_out[6L+i]`` belong to chain i of lane L, and bits 48 to 57 to the
top's own ten chains. ``ck_div2_out`` is the phase reference for ``out_*`` and
``cfg_*``, which launch and capture on ck_div2 rising edges.

The through-bus passes ``tx_in_data`` through stage 1 at the west end and stage
2 at the east end to ``tx_out_data``, two ck_tx cycles in all. Both stages are
reset to 0 by ``rst_tx_n`` through one synchronizer of equal depth, so
``tx_out_data`` reads 0 for one ck_tx cycle more than the number of edges that
sample the reset low, and no word taken in during the reset comes out after
it. The bus meets no other logic.


2. Slice Inputs
===============

2.1 Ring words
--------------

A slice word holds ring 4L+j (j = 0 to 3) in bits [13j+12:13j]. A ring word
is a 13-bit phase in 1/32 of a ring cycle, as shown below.

=========  ========  =============================
Bits       Field     Meaning
=========  ========  =============================
[12:5]     coarse    ring cycle count, modulo 256
[4:0]      phase     ring phase, in 1/32 of a cycle
=========  ========  =============================

2.2 Frame reference
-------------------

``frame_sync`` is high in every ck_core cycle that starts on a frame reference
edge and low in the next, so it toggles at 531.25 MHz. Frame k's reference
edge is the ck_core rising edge that starts a cycle in which ``frame_sync`` is
high. It must run without gaps whenever ck_core runs. Its
use by the dividers is described in "Carrara-ADCBE Specification", section 4.

2.3 Slice contract
------------------

Every slice must keep the timing below. The lanes rely on it to read the same
frame in the same cycle whatever the phase of their ck_smp.

===================  =========================================================
Item                 Rule
===================  =========================================================
Capture edge         frame k's word is captured by lane L's input register on
                     the ck_smpL rising edge that falls 0.2 ns to 1.682 ns
                     after frame k's reference edge
Guard band           no ck_smpL rising edge within 0.2 ns of any reference
                     edge
Word rate            one word each ck_smpL cycle, without gaps
===================  =========================================================

A lane whose ck_smpL rising edges fall in the guard band sets its guard flag
and keeps its locked entry base. The firmware can then move it by whole frames
with the lane's frame offset register (section 6.1).


3. Output Stream
================

3.1 Output frame
----------------

Output frame k carries the decimated samples z[16k] to z[16k+15], with z[16k+i]
in ``out_data[16i+15:16i]``, on one ck_div2 cycle. It is launched on the ck_div2
edge that the latency table of "Carrara-ADCBE Specification", section 3.3,
places after frame k's reference edge. A new frame follows on every ck_div2
cycle. There is no back-pressure.

``out_valid`` is 1 at every ck_div2 rising edge from the first that comes 14 or
more ck_core cycles after the first ck_core rising edge that samples
``rst_core_n`` high, until the next core reset, and 0 at the edges before it.
Samples of invalid lanes are 0 but do not clear ``out_valid``. After a resync
two output frames are dropped, because the four suppressed ck_core edges hold
two ck_div2 edges, and the lanes lock again, during which the stream carries
zero samples ("Carrara-ADCBE Specification", section 4.4) and ``out_valid``
stays 1.

3.2 Decimator
-------------

The decimator is a fixed 15-tap halfband filter on the interleaved lane output
y (section 7), with invalid samples as 0:

    A = sum over i = 0..14 of hc[i] * y[2m - i]

    z[m] = sat16((A + 2^14) >>> 15)

The taps are in Q0.15 and are listed below. The remaining taps (i = 1, 3, 5,
9, 11 and 13) are 0.

==================  ========
Taps                Value
==================  ========
hc[7]               16384
hc[6], hc[8]        10256
hc[4], hc[10]       -2976
hc[2], hc[12]       1323
hc[0], hc[14]       -554
==================  ========

Throughout this document ``>>>`` is an arithmetic right shift, so adding half
an LSB before it rounds half up. sat16 clamps to [-32768, 32767].


4. Configuration Link
=====================

4.1 Handshake
-------------

A word moves on either side of the link when valid and ready are both 1 at a
ck_div2 rising edge. The words of one packet may be separated by idle cycles.
``cfg_in_ready`` may be low at any time. ``cfg_out_ready`` low stalls replies
and, once the reply path is full, requests. Every request gets exactly one
reply header, in request order, followed by its data words. Packets are
executed one at a time in arrival order, and the reply header is sent when
the packet's execution is complete.

During a core reset ``cfg_in_ready`` and ``cfg_out_valid`` are low, as given
in "Carrara-ADCBE Specification", section 5.2. A packet may be sent in the
first ck_div2 cycle after ``cfg_in_ready`` rises again.

4.2 Headers
-----------

The first word of a request and of a reply is a header with the fields below.
Fields that an opcode does not use are ignored in a request. The reply echoes
the opcode and the address.

=========  ======================  ==========================================
Bits       Request                 Reply
=========  ======================  ==========================================
[31:28]    opcode                  opcode, echoed
[27:24]    band                    status
[23:16]    count                   number of data words that follow
[15:0]     address                 address, echoed
=========  ======================  ==========================================

4.3 Packets
-----------

The packets are listed below. A WRITE carries its data in a second word.
Register values are right-aligned in that word and read back zero-extended.

================  ======================  =====  =================================
Opcode            Request fields          Words  Reply
================  ======================  =====  =================================
0x1 WRITE         address, data word      2      no data
0x2 READ          address                 1      one word, the value zero-extended
0x3 BAND_STORE    band                    1      no data
0x4 BAND_LOAD     band                    1      no data, status 4 if the band was
                                                 never stored (nothing changes)
0x5 CAPTURE_ARM                           1      no data, status 3 while a capture
                                                 runs
0x6 CAPTURE_READ  address = first word    1      N words, or status 3 and no data
                  (0 to 2047), count = N         while a capture runs, or status 2
                  (1 to 128)                     and no data if N = 0, N > 128 or
                                                 first word + N > 2048
0x7 ESTIMATOR     address[1:0]: 1 start,  1      no data, status 2 for
                  2 stop, 3 clear                address[1:0] = 0
0x8 RESYNC                                1      no data
others                                    1      no data, status 1
================  ======================  =====  =================================

ESTIMATOR clear (3) empties the accumulators and restarts the sampling
interval. It does not start or stop the estimator. Start and clear begin a new
round with empty accumulators, and stop discards the round in progress. The
reply to CAPTURE_ARM is sent once the capture is armed, and completion is seen
in STATUS[17].

A WRITE always takes two words, whatever its status, and every other opcode,
an unknown one included, takes one. A reply with a status other than 0 carries
no data words. CAPTURE_READ checks its arguments (status 2) before it checks
for a running capture (status 3). BAND_STORE, BAND_LOAD and ESTIMATOR reply
once the operation has been carried out. A WRITE to lane index 13, directly or
by broadcast (0x10D), replies status 2 and changes nothing, while the reserved
lane indices reply status 0, ignore writes and read 0.

4.4 Status codes
----------------

The status field of a reply takes the values below.

======  ===================================================================
Code    Meaning
======  ===================================================================
0       OK
1       unknown opcode
2       bad address or argument, or a write to a read-only register
3       busy (capture running)
4       band empty
======  ===================================================================


5. Register Map
===============

5.1 Addresses
-------------

The link addresses 16-bit words. The map is given below. Any other address
replies status 2 to WRITE and READ and changes nothing, and a WRITE to a
read-only register replies status 2.

===============  ==============  ======  =====================================
Address          Name            Access  Contents
===============  ==============  ======  =====================================
0x000 - 0x0FF    lane            RW      address[7:5] lane, address[4:0] lane
                 coefficients            index (section 6.1), data[15:0]
0x100 - 0x11F    broadcast       W       writes index address[4:0] in all
                                         eight lanes on the same ck_core
                                         edge, a READ returns lane 0's
0x200            ID              R       0xADCB0001
0x201            CONFIG          R       section 5.2
0x202            STATUS          R       section 5.2
0x210            EST_CTRL        RW      section 5.2, reset 0x8707
0x211            EST_STEP        RW      section 5.2, reset 0x010101
0x212            EST_ROUNDS      R       completed update rounds, 16 bits,
                                         wraps, reset 0
0x220            BAND_VALID      R       bit b set when band b is stored,
                                         reset 0
===============  ==============  ======  =====================================

Within the lane and broadcast ranges the reserved indices (14, 15 and 16+K to
31) read 0 and ignore writes with status 0. A WRITE to index 13, the lane
status, replies status 2.

5.2 Fields
----------

The fields of the registers above are listed below. Bits not listed read 0
and ignore writes.

=============  =========  ====================================================
Register       Bits       Field
=============  =========  ====================================================
CONFIG         [7:0]      DIFF_TAPS
CONFIG         [15:8]     scan chains (58)
STATUS         [7:0]      lane L locked, bit L
STATUS         [15:8]     lane L guard flag, bit 8+L
STATUS         [16]       capture running, from CAPTURE_ARM until it completes
STATUS         [17]       capture done, cleared by the next CAPTURE_ARM
STATUS         [18]       estimator running
EST_CTRL       [0]        offset update enable
EST_CTRL       [1]        gain update enable
EST_CTRL       [2]        skew update enable
EST_CTRL       [11:8]     D, 7 to 15 (a written value below 7 reads as 7)
EST_CTRL       [15:12]    A, 4 to 12 (a written value outside is clamped)
EST_STEP       [7:0]      offset step, coefficient LSBs
EST_STEP       [15:8]     gain step, coefficient LSBs
EST_STEP       [23:16]    skew step, coefficient LSBs
=============  =========  ====================================================

The reset value of EST_CTRL (0x8707) enables all three updates with D = 7
and A = 8.


6. Lane Coefficients
====================

6.1 Coefficient map
-------------------

Each lane holds the only copy of its coefficients. Lane L covers rings 4L+j
(j = 0 to 3), and its 16-bit registers are listed below. A register narrower
than 16 bits reads its unused bits as 0.

============  ==============  ================================  ================
Index         Name            Format                            Reset
============  ==============  ================================  ================
0 - 3         offset o_j      signed 16, LSB = 1/8 raw code     0
4 - 7         gain g_j        unsigned 16, 1.0 = 0x4000         0x4000
8 - 11        skew c_j        signed Q0.15, in sample periods   0
12            frame offset    [2:0], added modulo 8 to the      0
                              entry of frame k
13            status          read only, section 6.2
16 - 16+K-1   tap h_1 - h_K   signed Q2.14 (1.0 = 0x4000)       table below
others        reserved        reads 0, writes ignored
============  ==============  ================================  ================

A coefficient written by WRITE or BAND_LOAD is used from a frame that is not
part of the interface, and by every frame whose reference edge follows the
reply header.

The taps reset to the maximally flat central-difference differentiator of the
build's K, h_k = (-1)^(k+1) (K!)^2 / (k (K-k)! (K+k)!), rounded to Q2.14, as
listed below. The sum of 2k h_k is 1, so a ramp of slope a gives d = a. The
truncated series (-1)^(k+1)/k was not used because it has no ramp response at
even K.

=====  ======  ======  ======  ======  ======  ======
K      h_1     h_2     h_3     h_4     h_5     h_6
=====  ======  ======  ======  ======  ======  ======
3      0x3000  0xF666  0x0111
4      0x3333  0xF333  0x0270  0xFFC5
5      0x3555  0xF0C3  0x03CF  0xFF5D  0x000D
6      0x36DB  0xEEDB  0x0514  0xFEDB  0x002B  0xFFFD
=====  ======  ======  ======  ======  ======  ======

A change of the frame offset moves the read entry from the next frame on and
does not affect lock or the guard flag. Offset 1 reads frame k+1, and offsets 2
to 7 read frames k-6 to k-1, which those entries hold at the read. The samples
of that lane in the two frames around the change are not defined.

6.2 Lane status
---------------

The lane status register (index 13) has the bits below.

======  ================  ===================================================
Bit     Name              Meaning
======  ================  ===================================================
0       locked            the entry base has been stable for 16 frames
1       guard             a later pointer sample disagreed with the locked
                          base, sticky until the next ``div_sync``
2       measured half     1 when the ck_smp edges fall in the second ck_core
                          cycle of the ck_div2 period
3       slice in reset    the slice reset is seen on the read side
======  ================  ===================================================

A lane locks once 16 consecutive pointer samples agree, so it never shows
locked within 30 ck_core cycles of the restart after ``div_sync``. A single
sample that disagrees with the locked base sets the guard flag. The measured
half changes only after 16 consecutive ck_div2 periods disagree with it, and
it is defined only for ck_smp edges more than the 0.2 ns guard band away from
the middle ck_core edge of the period. It is not defined while the slice
reset is seen on the read side (bit 3), because the write side that it
measures is then held in reset, nor for the 16 ck_div2 periods after that
reset ends.


7. Datapath Numerics
====================

The lane datapath is bit exact, and the reference model implements the same
arithmetic. Ring r = 4L+j of frame f is sample n = 32f + r of the interleaved
stream.

7.1 Word to sample
------------------

Per ring, on consecutive frames of that ring, the 13-bit phase p gives

    s[n] = ((p[n] - p[n-32]) mod 8192) - 4096

a signed 13-bit sample. The first frame after a lane locks, or locks again,
has no predecessor and gives 0.

7.2 Offset and gain
-------------------

    v = 8 * s - o                         (signed 18 bits)

    x = sat16((v * g + 2^14) >>> 15)

With o = 0 and g = 0x4000, x = 4 * s.

7.3 Skew correction
-------------------

The differentiator runs on the interleaved x, with samples of invalid rings as
0:

    D = sum over k = 1..K of h_k * (x[n+k] - x[n-k])

    d = sat16((D + 2^13) >>> 14)

    y = sat16(x - ((c * d + 2^14) >>> 15))

x[n+k] beyond ring 31 is ring r+k-32 of frame f+1, and x[n-k] below ring 0 is
ring r-k+32 of frame f-1. c is the skew coefficient of ring r.

7.4 Validity
------------

A sample y[n] is valid when all of these hold:

- its lane is locked and its slice is not in reset,
- it is not from the first frame after lock,
- every x[n+k] and x[n-k] that its differentiator used is valid.

Invalid samples are output as 0. Lane L's ``stat_valid`` carries the validity
of each sample on ``smp_out``.

7.5 Lane output
---------------

``smp_out`` carries y of rings 4L (bits [15:0]) and 4L+1 (bits [31:16]) in one
ck_core cycle and rings 4L+2 and 4L+3 in the next. Frame k's first pair
appears in the ck_core cycle that starts ``lane_latency`` cycles after frame
k's reference edge, which is ck_div2 phase 0 ("Carrara-ADCBE Specification",
section 3.3).


8. Capture Buffer
=================

CAPTURE_ARM starts a capture at the first ck_div2 phase-0 cycle of the lanes'
``smp_out`` after the packet is executed. The capture stores 256 consecutive
ck_core cycles of all eight lanes, which is 128 frames or 4,096 samples.
Captured sample s = 32f + r is ring r of the f-th captured frame (f = 0 to
127). The macros are read only while no capture runs.

The two macros (fakeram_256x128) hold the lanes as shown below. Macro address
a is the a-th captured ck_core cycle.

==========  =========  ======================================
Macro       Lanes      Lane L in bits
==========  =========  ======================================
A (west)    0 to 3     [32(L mod 4)+31 : 32(L mod 4)]
B (east)    4 to 7     [32(L mod 4)+31 : 32(L mod 4)]
==========  =========  ======================================

CAPTURE_READ word i (0 to 2047) returns sample 2i in bits [15:0] and sample
2i+1 in bits [31:16]. In terms of the macros, word i comes from the location
below.

===============  ============================================================
Item             Value for word i
===============  ============================================================
Frame f          i div 16
Rings            2(i mod 16) and 2(i mod 16) + 1
Lane L           (i mod 16) div 2, macro A for L < 4, else macro B
Macro address    2f + (i mod 2)
Bits             lane L's 32 bits, low half the lower ring
===============  ============================================================

The macros are not cleared by a reset. Before the first capture after power-up
their contents are undefined.


9. Profile Store
================

The profile store holds 16 bands in two fakeram_256x64 macros. Band b lives in
macro b div 8 at words 32(b mod 8) to 32(b mod 8) + 31. A 64-bit word holds
four 16-bit values, value i in bits [16i+15:16i]. The words of a band are
laid out as below.

===========  ===============================================================
Word w       Value i
===========  ===============================================================
0 - 7        offset of ring 4w+i (lane w, index i)
8 - 15       gain of ring 4(w-8)+i (lane w-8, index 4+i)
16 - 23      skew of ring 4(w-16)+i (lane w-16, index 8+i)
24 - 25      tap h_t with t = 4(w-24)+i+1, from lane 0, for t <= K,
             else 0
26 - 31      unused, never written
===========  ===============================================================

BAND_STORE reads every lane coefficient back through the lanes' read port,
writes the band and sets its BAND_VALID bit. BAND_LOAD writes the 96 ring
coefficients to their lanes and the K taps to all eight lanes, and ignores the
zero fill of word 25. The frame offset and status registers are not part of a
band. A band holds 96 + K values in at most 26 words, and an elaboration check
confirms the capacity for DIFF_TAPS 6 to 12.


10. Estimator
=============

10.1 Sampling
-------------

The estimator runs on ck_div4 from ESTIMATOR start until ESTIMATOR stop or a
core reset, and is stopped after reset. It takes y of frame f (all 32 rings)
plus ring 0 of frame f+1, and its next sampled frame is f + 2^D + R, or the
first frame after the update of a round has finished if that is later (sampling
pauses while a round's steps are issued). R (0 to
127) is the state of a 7-bit LFSR (x^7 + x^6 + 1), taken before the LFSR
advances once per sampled frame. The state steps from s[6:0] to {s[5:0],
s[6] xor s[5]}, and it is seeded with 0x7F by the core reset only. The first
sampled frame after start or clear is the first whole frame to reach the
estimator. Which frame that is exactly is not part of the interface.

10.2 Accumulation
-----------------

Per ring r the estimator sums over N = 2^A sampled frames:

- S1_r = sum of y_r,
- S2_r = sum of y_r * y_r,
- C_r = sum of y_r * y_(r+1), where ring 31 pairs with ring 0 of frame f+1.

The sums are exact. They are kept in two fakeregfile_64x64 macros as listed
below.

=========  ===========  =================================
Macro      Words        Contents
=========  ===========  =================================
0          0 - 31       S2_0 to S2_31
0          32 - 47      C_0 to C_15
1          0 - 31       S1_0 to S1_31
1          32 - 47      C_16 to C_31
=========  ===========  =================================

A ring is excluded from a round if any of its sampled y in that round was
invalid, including the ring 0 samples of frame f+1. A pair (r, r+1) is
excluded if either ring is.

10.3 Update
-----------

After N sampled frames the enabled updates below are applied, with sgn(0) = 0
and each result saturated to the range of its coefficient. The ring 0
statistics are the reference for gain and skew.

==========  =======================================  ========================
Update      Step                                     Applied to
==========  =======================================  ========================
Offset      o_r += step_o * sgn(S1_r)                every included ring r,
                                                     0 to 31
Gain        g_r -= step_g * sgn(S2_r - S2_0)         r = 1 to 31, when r and
                                                     ring 0 are included
Skew        c_j -= step_c * sgn(32 P_j - j T)        j = 1 to 31, when every
                                                     pair is included
==========  =======================================  ========================

In the skew update P_j is the sum of C_r over r = 0 to j-1 and T the sum of all
32 C_r. With y_r sampled late by t_r, C_r changes by about R'(T_s)(t_(r+1) - t_r),
so 32 P_j - j T is about 32 R'(T_s) times t_j - t_0 less the mean slope of t
around the ring. R'(T_s) is negative for an input band-limited to half the
sample rate, so each c_j moves toward t_j relative to ring 0. A rule on the local difference
C_r - C_(r-1) was studied first with the reference model. It stalled at about a
third of the initial skew error, because its smoothest error mode is about 100
times weaker than a single ring's. A round with any excluded ring applies no
skew step, because every prefix sum crosses every pair.

Each step is a read-modify-write through the coefficient arbiter, and a step
of 0 is not issued. Steps are issued as offsets 0 to 31, gains 1 to 31 and
skews 1 to 31, each touching a different coefficient. The accumulators are then cleared,
EST_ROUNDS increments and the next round starts. D of at least 7 leaves room
for the 96 accumulator read-modify-writes of a sampled frame (48 a macro, one a
ck_div4 cycle) before the next sampled frame arrives. The update of a round takes
longer, up to about 700 frames with every step issued, which is why sampling
pauses during it.


11. Where Requests Meet
=======================

Every coefficient change is a read-modify-write serialized by one arbiter at
the top, and packets are executed one at a time in arrival order. The outcome
of every case in which two requests meet on one register, coefficient, band or
macro is given below.

+-----------------------------------------+-----------------------------------------------------+
| Case                                    | Outcome                                             |
+=========================================+=====================================================+
| WRITE and estimator step on one         | the WRITE is granted first, so the result is the    |
| coefficient in the same arbiter cycle   | written value plus the step (saturated)             |
+-----------------------------------------+-----------------------------------------------------+
| WRITE and estimator step on one         | applied in grant order, each on the value left by   |
| coefficient in different cycles         | the other, so neither is lost                       |
+-----------------------------------------+-----------------------------------------------------+
| READ and estimator step on one          | the READ is granted first and returns the value     |
| coefficient in the same arbiter cycle   | before the step                                     |
+-----------------------------------------+-----------------------------------------------------+
| BAND_STORE or BAND_LOAD and estimator   | store and load hold the arbiter throughout and the  |
| steps                                   | steps wait, so a store is a consistent snapshot and |
|                                         | waiting steps apply on top of the loaded values     |
+-----------------------------------------+-----------------------------------------------------+
| Packets after a BAND_LOAD or BAND_STORE | executed after it completes, so a WRITE after a     |
|                                         | load lands on the loaded value                      |
+-----------------------------------------+-----------------------------------------------------+
| Lane WRITE and broadcast WRITE          | arrival order                                       |
+-----------------------------------------+-----------------------------------------------------+
| Two BAND_STOREs to one band             | the later one overwrites the band                   |
+-----------------------------------------+-----------------------------------------------------+
| BAND_LOAD of a band never stored        | status 4, nothing changes                           |
+-----------------------------------------+-----------------------------------------------------+
| CAPTURE_ARM while a capture runs        | status 3, no effect                                 |
+-----------------------------------------+-----------------------------------------------------+
| CAPTURE_READ while a capture runs       | status 3, no data                                   |
+-----------------------------------------+-----------------------------------------------------+
| EST_CTRL or EST_STEP written while the  | taken when a round starts, so used from the round   |
| estimator runs                          | after the one in progress                           |
+-----------------------------------------+-----------------------------------------------------+
| ESTIMATOR stop during an update         | steps already granted stay, the rest are dropped,   |
|                                         | and EST_ROUNDS does not increment                   |
+-----------------------------------------+-----------------------------------------------------+
| ESTIMATOR start while running           | no effect                                           |
+-----------------------------------------+-----------------------------------------------------+
| RESYNC during a capture                 | the capture completes, but its frames from the      |
|                                         | resync until the lanes lock again hold no valid     |
|                                         | samples                                             |
+-----------------------------------------+-----------------------------------------------------+
| RESYNC or slice reset during an         | the round continues and rings with invalid samples  |
| estimator round                         | are excluded from it                                |
+-----------------------------------------+-----------------------------------------------------+
| Capture and any other request           | independent, no other unit uses the capture macros  |
+-----------------------------------------+-----------------------------------------------------+


12. Lane Ports
==============

12.1 Ports
----------

The lane module ``adcbe_lane`` has the ports below, in this order. Every port
other than the slice side is on ck_core. NBR_W is 17 x ceil(K/2): 34 at 6 and
8 taps, 51 at 10 and 12.

===================  ======  ===  =========  =======================================
Port                 Width   Dir  Clock      Function
===================  ======  ===  =========  =======================================
``ck_smp``           1       in              slice clock
``ring_data``        52      in   ck_smp     four ring words, ring 4L+j in
                                             [13j+12:13j]
``smp_rst_n``        1       in   async      slice reset, active low
``ck_core``          1       in              core clock
``core_rst``         1       in   ck_core    core reset, active high, synchronized
                                             at the top
``div_sync``         1       in   ck_core    divider restart pulse
``coef_we``          1       in   ck_core    coefficient write
``coef_re``          1       in   ck_core    coefficient read
``coef_addr``        5       in   ck_core    coefficient index
``coef_data``        16      in   ck_core    write data
``coef_rdata``       16      out  ck_core    read data, registered
``smp_out``          32      out  ck_core    two samples, low half the lower ring
``stat_valid``       2       out  ck_core    validity of each sample on
                                             ``smp_out``
``stat_locked``      1       out  ck_core    lane locked
``stat_guard``       1       out  ck_core    guard flag
``nbr_west_in``      NBR_W   in   ck_core    samples from lane L-1
``nbr_west_out``     NBR_W   out  ck_core    samples to lane L-1
``nbr_east_in``      NBR_W   in   ck_core    samples from lane L+1
``nbr_east_out``     NBR_W   out  ck_core    samples to lane L+1
``lane_index``       3       in   static     lane number, tied at the top
``scan_en``          1       in   scan_clk   1 selects shift
``scan_mode``        1       in              1 selects shift mode clocking
``scan_in``          6       in   scan_clk   chain inputs
``scan_out``         6       out  scan_clk   chain outputs
===================  ======  ===  =========  =======================================

12.2 Coefficient port
---------------------

``coef_we`` writes ``coef_data`` into index ``coef_addr`` on that ck_core edge.
``coef_re`` loads ``coef_rdata`` with the value at ``coef_addr`` on that edge,
which is the value before any write on the same edge, and ``coef_rdata`` holds
until the next ``coef_re``. The top drives ``coef_we`` and ``coef_re``
separately for each lane, except as section 5.1 gives for a broadcast WRITE,
and never raises both in one cycle. ``coef_addr`` and ``coef_data`` are shared
by all lanes.

12.3 Neighbour links
--------------------

A link word carries ceil(K/2) samples of 16 bits, each with a valid bit. Its
packing is internal to the lane, since both ends are the same module. The
outputs come straight from flops and the inputs go straight into flops. The
top connects the lanes as below, modulo 8, through no logic other than
repeaters.

========================  ============================
From                      To
========================  ============================
``u_laneL.nbr_east_out``  ``u_lane(L+1).nbr_west_in``
``u_laneL.nbr_west_out``  ``u_lane(L-1).nbr_east_in``
========================  ============================

Lane 0's west neighbour is lane 7 one frame earlier, and lane 7's east
neighbour is lane 0 one frame later. ``lane_index`` tells each lane which of
its direct and relayed samples cross that wrap.

12.4 Scan
---------

The lane has six chains and the top ten, 58 in all, each of at most 1,000
flops. ``scan_out`` is tied to 0 in the RTL, and the chains are stitched in
the layout flow. With ``scan_mode`` high the lane clocks every flop from its
ck_core pin, which carries ``scan_clk``.
