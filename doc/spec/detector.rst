########
Detector
########

The detector turns each job of the correlator bank into a verdict, a phase
and frequency estimate and, for a kept burst, 44 soft bits. It reads the
held capture buffer twice. The first pass estimates the pilot's phase and
frequency around the sorter's best candidate and measures the magnitude of
the pilot and data regions for the jam test. The burst-start beat then
tells the combiner whether the burst is erased. The second pass derotates
the data samples with the tracked phase and frequency, applies the Laurent
C0 matched filter and scales the result to 8-bit LLRs. One iterative
CORDIC serves both passes, so the unit is small and a found burst takes
about 4,700 clk_core cycles.

The reference model is the ``Detector`` class of the model package
(``fellhorn.detect``). It holds the tracker state, is reset at RX_START
and processes one job with its buffer and register values at a time. The
RTL matches it bit for bit.


====================
1. Operation
====================

1.1 Job handling
================

Jobs are taken in burst order, one at a time. ``job_ready`` is high only
while the detector is idle and its region is enabled, and it stays low in
the first cycle after reset. The register values 0x20 to 0x22 are taken
when a job is accepted and hold for that burst.

The outcome of a job depends on its flags, as listed below.

===========================  =========================================================
Job                          Sequence
===========================  =========================================================
overrun                      burst beat (erased), result, no release
not found                    release, burst beat (erased), result
found and jammed             first pass, burst beat (erased), result, release
found and kept               first pass, burst beat, 44 LLRs, second pass, result,
                             release
===========================  =========================================================

The release pulse (``det_release``) names the job's buffer on
``det_release_buffer``. For a kept burst the result is offered only after
the last LLR has been taken. Each output waits for its ready without a
time limit, so the detector holds the buffer while the decoder or control
stalls.

1.2 Result fields
=================

The result carries the fields below. The candidates and ``search_cycles``
are copied from the job.

=====================  ==========================================================
Field                  Value
=====================  ==========================================================
result_found           job_found and not job_overrun
result_jammed          jam test failed (found bursts only)
result_erased          not found, overrun or jammed
result_overrun         job_overrun
result_phase           tracked phase at the pilot start, 2^16 per turn, zero when
                       not found
result_frequency       tracked frequency, signed phase units per symbol, zero when
                       not found
=====================  ==========================================================

For a jammed burst the phase and frequency are those that the burst would
have been demodulated with. The tracker is not updated.

1.3 Cycle budget
================

Every buffer read is followed by the two-cycle read latency, and every
CORDIC operation takes 16 cycles. The counts below were measured in the
unit testbench with random ready backpressure.

=======================  =================  ====================================
Job                      Cycles             Main terms
=======================  =================  ====================================
found and kept           about 4,680        36 pilot and 179 data rotations,
                                            4 vectorings, 44 data magnitudes
found and jammed         about 1,100        first pass and estimate
not found, overrun       about 10           handshakes only
=======================  =================  ====================================


====================
2. Registers
====================

The three registers of the detector region are listed below. Writes take
effect from the next job.

======  ================  =====  =====  ==========================================
Addr    Name              Bits   Reset  Meaning
======  ================  =====  =====  ==========================================
0x20    JAM_THRESHOLD     8      32     jam limit J, in sixteenths of the pilot's
                                        mean magnitude; 0 turns the jam test off
0x21    LLR_SHIFT         4      13     right shift s of the filter output
0x22    TRACK_GAIN        3      1      tracker gain 2^-g
======  ================  =====  =====  ==========================================

A clean burst of amplitude A in decimated-sample units gives filter
outputs of about 102 A, so LLRs of about 102 A / 2^s. At the reset shift
the LLRs of a clean burst saturate from A = 10,000, about 640 steps at the
radio input. A larger shift keeps soft values for strong signals, and a
smaller one keeps resolution for weak signals.


====================
3. Number formats
====================

Internal angles are 18-bit unsigned with 2^18 per turn, so the reported
16-bit phase is the angle shifted right by two. Internal frequencies are
20-bit signed with four fraction bits, in 2^16-per-turn phase units per
symbol, and the reported frequency is the value shifted right by four.
Every shift right of a signed value is arithmetic (floor), and every sum of
angles wraps. A capture word is {Q[15:0], I[15:0]}, both signed. The pilot
starts at window sample s0 = 2 o for the job's offset o, and symbol n is
centred at sample s0 + 4 n.


====================
4. CORDIC
====================

The CORDIC runs 14 micro-rotations on 20-bit signed x and y, with an 18-bit
angle z. The arctangent table is round(atan(2^-i) 2^18 / 2 pi) for
i = 0 to 13, which is given below.

======  ======  ======  ======  ======  ======  ======
i = 0   1       2       3       4       5       6
32768   19344   10221   5188    2604    1303    652
i = 7   8       9       10      11      12      13
326     163     81      41      20      10      5
======  ======  ======  ======  ======  ======  ======

Rotation by an angle a first folds the quadrant q = (a + 2^15) >> 16 (two
bits) into the input, (x, y) becoming (x, y), (-y, x), (-x, -y) or
(y, -x) for q = 0 to 3, and starts with z = a - q 2^16 read as signed. In
step i, when z >= 0, x' = x - (y >> i), y' = y + (x >> i) and
z' = z - atan_i. Otherwise the signs are reversed. x and y wrap at 20 bits
and z at 18 bits. The output gain is about 1.647.

Vectoring starts with z = 0, or with (x, y) negated and z = 2^17 when
x < 0. In step i, when y >= 0, x' = x + (y >> i), y' = y - (x >> i) and
z' = z + atan_i. Otherwise the signs are reversed. The final z is the
angle of the input.


====================
5. First pass
====================

5.1 Reads and magnitudes
========================

The first pass reads the 80 symbol centres s0 + 4 n, n = 0 to 79, in
order. The magnitude ``|I| + |Q|`` of each is summed into P over the pilot
(n < 36) and into D over the data (n >= 36).

5.2 Pilot segments
==================

Each pilot sample p (0 to 35) is rotated by the angle
-4 ((p ((b - 32) 512 + 2^14) + 2^15 x_p) mod 2^16), which removes the bin's
frequency, the j^p rotation and the pilot sign x_p in one operation. The
rotated samples are summed in four segments of nine symbols. Each segment
sum is 21 bits wide, which no input overflows, and is shifted right by two
into the CORDIC's 20 bits. The shifted sums are vectored, which gives the
segment phases phi_0 to phi_3 at symbols 4, 13, 22 and 31.

5.3 Estimate
============

With the wrapped differences d_k = phi_(k+1) - phi_k (18-bit signed), the
least-squares line through the four phases gives the estimate below. The
constant 2,913 is 2^16 4 / 90 and 35 / 8 is 17.5 / 4, the distance in
symbols from the pilot start to its centre in the residual's units.

==================  ===========================================================
Quantity            Definition
==================  ===========================================================
residual r          ((3 d_0 + 4 d_1 + 3 d_2) 2913) >> 16
centre              phi_0 + ((3 d_0 + 2 d_1 + d_2) >> 2)
phase m_phase       centre - ((35 r) >> 3), wrapped to 18 bits
frequency m_freq    (b - 32) 2^13 + r
==================  ===========================================================

5.4 Jam test
============

The burst is jammed when J is not zero and 144 D > 11 J P. This compares
the mean data magnitude over 44 symbols with J / 16 times the mean pilot
magnitude over 36 symbols. A GMSK burst has a constant envelope, so a
clean burst gives a ratio near one, and the reset value flags a burst whose
data region carries twice the pilot's magnitude.


====================
6. Tracker
====================

The tracker holds a valid flag, the phase F_phase and frequency F_freq of
the last kept burst and its pilot time t, the absolute decimated-sample
index job_window_start + s0 taken modulo 2^22. RX_START clears the valid
flag. A burst that is not found, overrun or jammed leaves the tracker
unchanged, so the next prediction spans the whole interval.

When the flag is clear, the burst uses m_phase and m_freq. Otherwise the
tracker predicts and combines as given below, with g = TRACK_GAIN and
u = (t_now - t) mod 2^22.

==================  ===========================================================
Quantity            Definition
==================  ===========================================================
prediction          F_phase + ((F_freq u) >> 4), wrapped to 18 bits
error e             m_phase - prediction, 18-bit signed
phase               prediction + (e >> g) when -2^14 <= e < 2^14, else m_phase
frequency           F_freq + ((m_freq - F_freq) >> g)
==================  ===========================================================

A phase error beyond 1/16 turn restarts the phase from the measurement,
because hops may break the carrier's phase continuity while the frequency
offset of the oscillator stays. TRACK_GAIN = 0 uses each burst's own
estimate. A kept burst stores its phase, frequency and pilot time and sets
the flag after its burst beat has been taken.


====================
7. Second pass
====================

7.1 Derotation
==============

The second pass reads the 179 samples s0 + 141 to s0 + 319 in order, which
covers three samples either side of every data symbol centre. A 22-bit
angle accumulator starts at 16 phase + 141 frequency (wrapped), rotates
each sample by -(accumulator >> 4) and then adds the frequency.

7.2 Matched filter
==================

The Laurent C0 pulse for BT = 0.3 is sampled at quarter symbols over
plus and minus three quarters of a symbol and scaled to the integer taps
8, 11, 14, 15, 14, 11 and 8. For data symbol j (0 to 43) centred at
m = 4 j + 144 samples after the pilot start, the filter output is

   y_j = sum over k = -3 to 3 of h_k c_j(s0 + m + k)

where c_j is the rotated I for even j and the rotated Q for odd j. This
removes the j^n rotation of the pseudo-symbols, so the sign of y_j is
(1 - 2 x_n) times (-1) for j mod 4 = 2 or 3. The LLR is

   LLR_j = saturate(sigma_j y_j >> s)

with sigma_j = -1 for j mod 4 = 0 or 1 and +1 otherwise, and saturation to
-127 to +127. A positive LLR means that the coded bit is 1. Two sums are
kept, since each sample can belong to two neighbouring symbols, and each
LLR is sent as soon as its last sample has been added.


====================
8. Implementation
====================

The region consists of the modules listed below. The CORDIC and a serial
22 x 22 bit shift-and-add multiplier are shared by the steps of one burst.
Every stage holds one carry chain of at most 34 bits, or a sum of three
terms of at most 25 bits.

====================  ==============================================================
Module                Function
====================  ==============================================================
detector              job handshake, read sequence, registers, outputs
cordic                iterative rotation and vectoring, 14 steps
pilot_estimator       segment sums, segment phases, slope and intercept
phase_tracker         tracker state, prediction, gate and update, start angle
jam_detector          magnitude sums and jam verdict
matched_filter        tap products, two symbol sums, LLR register
llr_scaler            shift and saturation
detector_multiplier   serial signed-by-unsigned multiplier
====================  ==============================================================

A quick synthesis at the slow corner gives about 6,760 cells, 1,324 of them
flops, and meets 12.82 ns, an estimate without placement. The capture
buffer is read only while the detector region is enabled, which an
assertion checks.
