###############
Correlator bank
###############

The correlator bank searches each captured window for the 36-symbol pilot
over 64 frequency bins and 96 half-symbol offsets. LANES lanes (a module
parameter, 4 by default, 3 to 6 accepted) share one buffer sample per
cycle, and each lane derotates it by its own frequency bin. A pass covers
LANES bins at all 96 offsets, one pilot tap per cycle, so it takes
96 x 36 = 3,456 cycles. The lanes accumulate two coherent segments of 18
taps and add their magnitudes. Every 36 cycles the lanes deliver one
metric each, and the peak sorter takes them one at a time, keeps the best
four and sums all metrics for the not-found test.

The reference model is ``fellhorn.search`` in the model package. Its
function ``search(buffer_words, first_bin, bin_count, threshold, lanes)``
returns the four candidates in rank order, the found flag, the metric
count and sum, and the search cycles. The RTL matches it bit for bit.


====================
1. Metric
====================

1.1 Derotation phase
====================

Sample s of the window is the buffer word s, read as I = bits 15..0 and
Q = bits 31..16, both signed. For bin b the lane tracks the phase

  phi(b, s) = ((b - 32) s + 4) mod 512

in units of 1/512 turn. The hypothesis (b - 32) x 128 phase units per
sample is a multiple of 1/512 turn, so phi is exact. The added 4 is half a
sector and makes the truncation below a rounding. Pilot tap p
(0 to 35) of offset o uses sample s = 2o + 4p.

The total rotation of a tap, in 1/64 turn, is

  k = (floor(phi / 8) + 16 ((p + 2 x_p) mod 4)) mod 64

where x_p is pilot bit p. The second term applies the reference
(-j)^p (1 - 2 x_p) as whole quarter turns.

1.2 Rotation
============

With k = 16 q + r, the sample is turned by exp(-j 2 pi k / 64) in two
steps. The fine step uses the coefficients C(r) and S(r) of the table in
1.3:

  u = (I C(r) + Q S(r)) >> 7
  v = (Q C(r) - I S(r)) >> 7

The shift is arithmetic and rounds toward minus infinity. The quarter
turns then give the tap value (y_re, y_im) as listed below.

======  ==========  ==========
q       y_re        y_im
======  ==========  ==========
0       u           v
1       v           -u
2       -u          -v
3       -v          u
======  ==========  ==========

1.3 Coefficient table
=====================

C(r) = round(127 cos(2 pi r / 64)) and S(r) = round(127 sin(2 pi r / 64))
for r = 0 to 15. The model computes them with integers only: cosine and
sine of pi r / 32 by a 40-term Taylor series in 64-bit fixed point
(pi x 2^64 truncated, each term divided with truncation), then
(127 x value + 2^63) >> 64. No entry lies within 0.004 of a rounding
boundary, so the result equals the exact rounding. The table follows.

====  ====  ====  ====  ====  ====  ====  ====  ====
r     0     1     2     3     4     5     6     7
====  ====  ====  ====  ====  ====  ====  ====  ====
C     127   126   125   122   117   112   106   98
S     0     12    25    37    49    60    71    81
====  ====  ====  ====  ====  ====  ====  ====  ====

====  ====  ====  ====  ====  ====  ====  ====  ====
r     8     9     10    11    12    13    14    15
====  ====  ====  ====  ====  ====  ====  ====  ====
C     90    81    71    60    49    37    25    12
S     90    98    106   112   117   122   125   126
====  ====  ====  ====  ====  ====  ====  ====  ====

1.4 Segments and metric
=======================

Taps 0 to 17 and 18 to 35 form two coherent segments. For each segment
the tap values are summed to (A_re, A_im), and its magnitude is

  m = max(abs(A_re), abs(A_im)) + (min(abs(A_re), abs(A_im)) >> 1)

The metric of (b, o) is min((m_0 + m_1) >> 3, 2^18 - 1). The widths below
hold every value without overflow, so the RTL and the model agree for any
buffer contents.

=====================  ==========================
Quantity               Width
=====================  ==========================
products I C, Q S      23 bits, signed
u, v                   17 bits, signed
segment sums           21 bits, signed
magnitudes             20 bits, unsigned
m_0 + m_1              22 bits, unsigned
metric                 18 bits, saturating
=====================  ==========================

Two segments of 18 taps were chosen over four of 9 because the found test
in section 2 compares the best metric with the mean metric. With the
reset threshold of 12, windows of noise alone give 4 best count / sum of
about 9.5 to 10.2, and a window with a clean pilot gives 16 to 20. Four
segments of 9 taps brought the clean pilot down to 12 to 14, too close to
the threshold. The frequency loss at half a bin spacing over 18 symbols is
under 1%.


=====================
2. Sorter and verdict
=====================

2.1 Order
=========

Each active lane's metric becomes a candidate (metric, offset, bin). The
sorter ranks candidates by the key {metric[17:0], 6'(63 - bin),
7'(95 - offset)}, larger first, so no two candidates tie. The RTL stores
{metric, ~bin, ~offset}, which orders identically. It inserts one
candidate per cycle into a list of four. The list starts at zero, and
every real key is above zero, so a search of at least 96 candidates always
ends with four real entries.

2.2 Found test
==============

The sorter counts the candidates (count) and adds their metrics (sum). The
burst is found when

  4 x best x count >= DETECT_THRESHOLD x sum

where best is the metric of the first candidate. The two products are
formed by shift-and-add over 13 cycles, so no wide multiplier is built. A
window of all zeros gives best = sum = 0 and is therefore found, with the
candidates of metric 0 at the lowest bins and offsets.

2.3 Job
=======

The job to the detector carries the fields below.

=======================  ======================================================
Field                    Value
=======================  ======================================================
job_found                result of 2.2, 0 for an overrun
job_overrun              1 for a window that was not stored
job_offset, job_bin      offset and bin of the first candidate, 0 for an overrun
job_cand0 .. job_cand3   {metric[17:0], offset[6:0], bin[5:0], 1'b0} in rank
                         order, 0 for an overrun
job_window_start         window start from capture, 0 for an overrun
job_buffer               buffer searched, 0 for an overrun
job_search_cycles        see 3.2, 0 for an overrun
=======================  ======================================================


======================
3. Sequence and timing
======================

3.1 Job queue
=============

The bank accepts every capture job at once and keeps them in burst
order. ``cap_job_ready`` is the region enable, except during reset and in
the first cycle after it. Stored jobs wait in a queue
of two, which is enough because only two buffers exist. Overrun jobs carry
no data, so the queue holds only their count before each stored job and
after the last one. A search starts when the bank is idle and the job
output is empty. An overrun job goes straight to the job output. The
queue is not advanced in a cycle in which a job arrives.

The search takes its bins from SEARCH_FIRST and SEARCH_COUNT when it
starts. It covers bins SEARCH_FIRST to min(SEARCH_FIRST + SEARCH_COUNT - 1,
63). Passes run from the first bin upward in steps of LANES. Lanes whose
bin lies above the last bin in the final pass still run, but the sorter
ignores their results. DETECT_THRESHOLD is read at the end of the search.

3.2 Search cycles
=================

job_search_cycles counts clk_core cycles from the cycle in which capture
asserts ``window_closed`` (the job is accepted in that cycle) to the
first cycle of ``job_valid``, saturating at 2^18 - 1. When the bank is
idle at that moment and the correlator region is on, the count is

  passes x 3,456 + 29 + LANES,   passes = ceil(bins / LANES)

A job that waits for an earlier search counts its wait too. The full
search of 64 bins gives the counts below.

=======  ======  ===========
LANES    Passes  Cycles
=======  ======  ===========
3        22      76,064
4        16      55,329
5        13      44,962
6        11      38,051
=======  ======  ===========

The fixed overhead of 29 + LANES cycles covers the start of the search,
the read and lane pipeline of section 3.3, the sorter's scan of the last
results and the found test. Passes follow each other without a gap.

3.3 Pipeline
============

The stages of one tap are listed below, counted from the cycle in which
the sequencer presents the read address.

=======  =================================================================
Cycle    Stage
=======  =================================================================
0        address and read enable to capture
1        macro access
2        read register beside the macro, buffer select
3        broadcast register, lane phase and coefficients
4        four products
5        u and v
6        segment accumulators (quarter turns applied here)
7        absolute values
8        larger value and half the smaller
9        segment magnitude sum
10       lane metric register, first cycle of the sorter scan
=======  =================================================================

``srch_rd_buffer`` is held for the whole search, so capture selects the
read data by its current value.


====================
4. Registers
====================

The registers of the correlator region are listed below. Values are taken
from the low bits of the written word.

=====  ================  ====  =====  =============================================
Addr   Name              Bits  Reset  Meaning
=====  ================  ====  =====  =============================================
0x10   SEARCH_FIRST      6     0      first bin searched
0x11   SEARCH_COUNT      7     64     bins searched, 1 to 64
0x12   DETECT_THRESHOLD  8     12     threshold of the found test
=====  ================  ====  =====  =============================================


====================
5. Ports
====================

The ports of ``correlator_bank`` are listed below. All are on the
correlator region's clock.

=====================  ====  =====  ==============================================
Port                   Dir   Width  Function
=====================  ====  =====  ==============================================
clk, rst_n             in    1      region clock, core reset
region_enable          in    1      region enable, gates cap_job_ready
free_clock             in    1      ungated clock, assertions only
cfg_write, cfg_addr,   in    1, 8,  configuration bus
cfg_wdata                    24
cap_job_*              in    1..32  job from capture
cap_job_ready          out   1      region enable, low in and just after reset
srch_rd_en, _buffer,   out   1, 1,  read request to capture
srch_rd_addr                 9
srch_rd_data           in    32     read data, two cycles after the request
job_*                  out   1..32  job to the detector (2.3), held until job_ready
job_ready              in    1      detector takes the job
search_first,          out   6, 7,  register values for CONFIG_READ
search_count,                8
detect_threshold
busy                   out   1      a job is queued, searched or offered
=====================  ====  =====  ==============================================


====================
6. Verification
====================

A unit testbench fills the buffers through the capture ports from model
windows (pilot at a chosen offset and bin with noise, noise alone, and
strong pilots at the edges of the offset range), runs the search through
the bank's ports and compares every job field with the model at LANES =
3, 4, 5 and 6. It covers back-to-back windows with two overruns, partial
searches (SEARCH_FIRST = 40, 61 and 5 with SEARCH_COUNT = 30, 64 and 1),
the register clamps, and a core reset in the middle of a search followed
by a new search. All runs matched the model, including job_search_cycles.
