###########################
Fellhorn-MDM Specification
###########################

Fellhorn-MDM is the telegram-splitting baseband modem of the sub-GHz LPWAN
node chip. It sits between the RF transceiver on the west edge and the MCU
subsystem on the east edge. In the downlink it finds and demodulates the
bursts of a telegram on hopped carriers, combines their soft bits and
decodes the telegram. In the uplink it encodes, interleaves and
GMSK-modulates a telegram into bursts on hopped carriers.

The block is built in sky130 with the sky130_fd_sc_hd library as one
flat level named ``fellhorn_mdm`` with six SRAM macros and about 48,000
standard cells. One layout is signed off in two speed grades, with
clk_core at 78.0 MHz in the standard grade and at 93.6 MHz in the fast
grade (section 2.4). The ports, packets and registers are
specified in the Fellhorn-MDM Interface document. The bit-exact behaviour
of each unit is given in the unit sections (Front End, Capture,
Correlator Bank, Detector, Decoder, Transmit and Control).


====================
1. Design
====================

1.1 Air interface
=================

A telegram of L bytes (1 to 84) is coded with a rate-1/3, K = 7
convolutional code, interleaved and spread over N bursts (1 to 255) on
carriers that hop from burst to burst. Each burst carries 80 symbols, a
pilot of 36 symbols followed by 44 coded bits. When 44 N exceeds the number
of coded bits, bits repeat across bursts and the receiver adds their soft
values. The main coding sizes follow from the largest telegram.

=========================  ===================  ================
Quantity                   Rule                 L = 84
=========================  ===================  ================
trellis steps T            8 L + 6              678
coded bits C               3 T                  2,034
LLR store words            ceil(C / 4)          509 of 512
coded bytes in the store   ceil(C / 8)          255
TELEGRAM packet words      2 + ceil(L / 4)      23
=========================  ===================  ================

1.2 Data flow
=============

Data flows from west to east. The front end decimates the transceiver's
12-bit I/Q on clk_fe to four samples per symbol and passes each sample to
capture, which fills one of two 512-word buffers. When a window is full,
the correlator bank searches it for the pilot over 64 frequency bins and 96
half-symbol offsets, and the peak sorter keeps the best four candidates.
The detector estimates phase and frequency from the pilot, decides whether
the burst was jammed, and turns the 44 data symbols into 8-bit LLRs. The
combiner adds them into the LLR store at their de-interleaved positions.
After the last burst the Viterbi decoder decodes the store, and control
sends the telegram to the host. Every burst also yields a report packet.

Uplink telegrams arrive from the host into the telegram store. Transmit
encodes and interleaves them into the store and frames each burst with its
pilot. The front end GMSK-modulates the bits into 10-bit I/Q on clk_fe.
Control parses and builds the host packets, holds the registers, schedules
bursts, drives the radio control outputs and runs the five regional clock
gates.

The units are listed below in data-flow order with their clock and clock
region.

=================  =====================  ============  ==========================================
Unit               Clock                  Region        Function
=================  =====================  ============  ==========================================
front end          clk_fe                 none          input registers, CIC decimator, sample
                                                        handshake, GMSK modulator, radio outputs
capture            clk_core               capture       two 512 x 32 buffers used ping-pong
correlator bank    clk_core               correlator    LANES lanes, sequencer, peak sorter
detector           clk_core               detector      pilot estimate, tracking, jam test, LLRs
combiner           clk_core               decoder       de-interleaved saturating LLR addition
Viterbi decoder    clk_core               decoder       64-state ACS array, windowed traceback
transmit           clk_core               transmit      telegram store, encoder, interleaver,
                                                        burst framing
control            clk_core               ungated       parser, builder, registers, scheduler,
                                                        clock controller, interrupt and wake
host bridge        clk_host, clk_core     ungated       ingress and egress asynchronous FIFOs
=================  =====================  ============  ==========================================


=================================
2. Clocks, Resets and Modes
=================================

2.1 Clocks
==========

The three functional clocks are asynchronous to each other. The two
speed grades of section 2.4 differ only in the period of clk_core. The
table below gives the clocks of both grades as the constraints name
them. Setup uncertainty is 3% of the period, rounded up to the
picosecond, and hold uncertainty is 0.050 ns on every clock.

==========  ========  ==========  ===========  ===================  ============
Clock       Pin       Grade       Period (ns)  Setup uncert. (ns)   Modes
==========  ========  ==========  ===========  ===================  ============
clk_core    clk_core  standard    12.820       0.385                func
clk_core    clk_core  fast        10.680       0.321                func
scan_clk    clk_core  both        40.000       1.200                shift
clk_fe      clk_fe    both        102.56       3.077                func, shift
clk_host    clk_host  both        31.25        0.938                func, shift
==========  ========  ==========  ===========  ===================  ============

One clk_fe cycle lasts 8.000 clk_core cycles in the standard grade and
102.56 / 10.68 = 9.603 in the fast grade, and one clk_host cycle 2.438
and 2.926 clk_core cycles. In the fast grade the clk_fe edges therefore
drift across the core cycle instead of keeping one phase to it. Symbol,
window and gap timing are counts of samples and clock cycles, not
derived clocks, so every port runs on one of the three input clocks.

Every crossing and asynchronous input (the three reset pins and
test_mode) is constrained with a maximum delay of 10.0 ns and no hold
check, in both grades. The bound is below the shortest period of any
clock, the fast grade's clk_core period of 10.68 ns, so the bits of a
Gray-coded FIFO pointer arrive within one period of the clock that
launches them and a receiver never sees two pointer steps in flight.
Data held beside a toggle is stable before the toggle has passed its
two synchronizing flops. The crossings are listed below.

======================  =================  ==========================================
Crossing                Direction          Method
======================  =================  ==========================================
decimated sample        clk_fe to core     held data word and toggle
radio control           core to clk_fe     held fields and retune request, one toggle
transmit symbols        core to clk_fe     handshake of the Transmit section
host ingress stream     clk_host to core   asynchronous FIFO, 16 x 33
host egress stream      core to clk_host   asynchronous FIFO, 64 x 33
core reset              core to clk_fe     reset synchronizer, asserted at once
front-end reset         clk_fe to core     two-flop synchronizer
======================  =================  ==========================================

2.2 Modes
=========

The sign-off modes are ``func`` and ``shift``. In ``func``, test_mode and
scan_en are held at 0. In ``shift`` they are held at 1 and the clock on
the clk_core pin is scan_clk at 25 MHz. The layout flow leaves the two
inputs free in ``func``, so that it also times and repairs the shift
paths that scan_en opens. There are eight scan chains. Chains 0 to 5 shift on clk_core, chain
6 on clk_fe and chain 7 on clk_host, so no chain mixes clocks and none needs
a lockup latch. The scan_en pin is also the test enable of the five clock
gates, so every gated flop shifts. In test_mode the reset synchronizers are
bypassed and the reset pins reach the flops directly, which gives scan
control of every reset.

2.3 Resets
==========

Each clock domain has its own reset pin (rst_core_n, rst_fe_n, rst_host_n).
A reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. A reset of one domain alone has the effects
listed in the next table. The stream FIFOs of the host bridge are reset by
the OR of the core and host resets, asserted at once in both domains and
released through each domain's synchronizer, so either reset empties both
FIFOs.

=============  ==========================  ==========================  ==========================
Reset          Its own domain              Other domains               FIFOs and handshakes
=============  ==========================  ==========================  ==========================
rst_core_n     all clk_core logic and      host side closes a cut      both FIFOs emptied,
               registers to reset values,  packet (see the Interface   host_s_axis_tready and
               schedules aborted           document), front end drops  host_m_axis_tvalid low,
                                           fe_rx_on, fe_tx_on and      sample and symbol
                                           fe_tx_valid, stops the      handshakes restart from
                                           modulator                   idle
rst_host_n     host side of the bridge     core parser abandons the    both FIFOs emptied,
                                           packet it was reading,      receive and transmit go
                                           builder abandons the        on
                                           packet it was writing
rst_fe_n       CIC cleared, radio outputs  core aborts an RX or TX     sample and symbol
               off, channel 0, modulator   schedule that still needs   handshakes restart from
               idle                        the front end, sends        idle, FIFOs untouched
                                           EVENT FE_RESET_ABORT,
                                           buffers and units return
                                           to idle
=============  ==========================  ==========================  ==========================

No port accepts a transfer while the logic behind it is in reset. The host
ingress port holds host_s_axis_tready low and the egress port holds
host_m_axis_tvalid low while either the core or the host reset is active.
Received samples are not stored while the front end or the core is in
reset, and fe_tx_valid stays low. The behaviour at the ports in the first cycles
after each reset is given in the Interface document.

The paths from the reset pins, through their synchronizers or in
test_mode straight to the flops, and the paths from test_mode fall under
the 10.0 ns bound of section 2.1 in both grades. The bound lies below
the fast grade's period of 10.68 ns, so a reset reaches every flop of
its domain within one clk_core period in either grade.

2.4 Speed grades
================

The block is signed off in two speed grades on one netlist and one
layout. The standard grade runs clk_core at 78.0 MHz. The fast grade
runs it at 93.6 MHz, from the chip's PLL at 2.4 times the 39 MHz TCXO.
clk_fe, clk_host and scan_clk are the same in both. The function is the
same, and every count of clk_core cycles in the RTL has the same value
in both grades, so only its time and its ratio to clk_fe and clk_host
change (section 3). The places where a count of clk_core cycles stands
for a time or for clk_fe or clk_host cycles are listed with their values
in each grade in the Fellhorn-MDM Testbench Cases document, section 5.1.

Each grade has its own functional constraints, sign-off configurations,
design description and cases, listed below. The functional constraints
of each grade set only the period of clk_core and read the shared
functional constraints, and the shift constraints are shared.

=======================  ==================================  ==========================================
Item                     Standard grade                      Fast grade
=======================  ==================================  ==========================================
clk_core                 12.82 ns, 78.0 MHz                  10.68 ns, 93.6 MHz
functional constraints   constraints/standard.sdc            constraints/fast.sdc
sign-off configuration   signoff/fellhorn_mdm.toml           signoff/fellhorn_mdm_fast.toml
idle configuration       signoff/fellhorn_mdm_idle.toml      signoff/fellhorn_mdm_fast_idle.toml
design description       design.json                         design_fast.json
testbench cases          tests/cases                         tests/cases_fast
targets                  section 10 and the standard         section 10 and the fast grade's goals
                         grade's goals
=======================  ==================================  ==========================================

The synthesis maps the netlist at the standard grade's period, and the
layout is timed and repaired at the fast grade's period, the shorter of
the two (section 14.2). The port budgets of the Fellhorn-MDM Interface
document, section 1, are the same in both grades. At 10.68 ns the 6.4 ns
output budget of mcu_wake and mcu_irq leaves about 3.96 ns from the mean
clock arrival at their registers, after the setup uncertainty. Only the
scan budgets on clk_core in func follow the period, at a fifth of it
(2.564 ns standard, 2.136 ns fast), on scan_en and on chains 0 to 5.


=====================
3. Burst Timing
=====================

3.1 Symbol and sample
=====================

The decimation ratio is 2^d with d in the DECIM register (2 to 10, 10 in
service). The decimator delivers one sample every 2^d clk_fe cycles and
four samples per symbol, so a symbol lasts 2^(d+2) clk_fe cycles in
both grades. In clk_core cycles that is 2^(d+2) times the ratio of the
periods. In the standard grade clk_core runs at exactly eight times
clk_fe, and one symbol lasts 2^(d+5) clk_core cycles. In the fast grade
the ratio is 102.56 / 10.68 = 9.60300, and one symbol lasts
2^(d+5) x 1.200375 clk_core cycles on average, 39,333.87 at d = 10.
There a sample arrives after a whole number of core cycles on either
side of that mean, because clk_fe's edges drift across the core cycle.

The retune gap is a count of clk_core cycles (80,000 at reset) at every
d, so it lasts 1.026 ms in the standard grade and 0.854 ms in the fast
grade. The two tables below give the timing at the test ratios d = 2
and d = 4 and in service, first in the standard grade.

===================================  ==========  ==========  ============================
Standard grade (clk_core cycles)     d = 2       d = 4       d = 10
===================================  ==========  ==========  ============================
sample period 2^(d+3)                32          128         8,192 (105.0 us)
symbol 2^(d+5)                       128         512         32,768 (2,380.4 symbols/s)
burst on air, 80 symbols             10,240      40,960      2,621,440 (33.6 ms)
capture window, 512 samples          16,384      65,536      4,194,304 (53.8 ms)
retune gap                           80,000      80,000      80,000 (1.026 ms)
retune gap in sample periods         2,500       625         9.77
decimator delay, 4 (2^d - 1) / 2     48          240         16,368
===================================  ==========  ==========  ============================

In the fast grade the same quantities take the mean numbers of clk_core
cycles below. The times in the d = 10 column are those of the standard
grade, except for the retune gap.

===================================  ==========  ==========  ============================
Fast grade (clk_core cycles)         d = 2       d = 4       d = 10
===================================  ==========  ==========  ============================
sample period 2^d x 9.60300          38.41       153.65      9,833.47 (105.0 us)
symbol 2^(d+2) x 9.60300             153.65      614.59      39,333.87 (2,380.4 symbols/s)
burst on air, 80 symbols             12,291.8    49,167.3    3,146,709.8 (33.6 ms)
capture window, 512 samples          19,666.9    78,667.7    5,034,735.7 (53.8 ms)
retune gap                           80,000      80,000      80,000 (0.854 ms)
retune gap in sample periods         2,082.7     520.7       8.14
decimator delay, 4 (2^d - 1) / 2     57.6        288.1       19,647.7
===================================  ==========  ==========  ============================

At d = 10 the gap is not a whole number of sample periods in either
grade, so a window opens between two samples and its first sample is
the next one that the decimator delivers. The decimator keeps running
through the gap.

3.2 Capture window
==================

A window holds 512 samples, 128 symbols. The search places the start of
the pilot at sample 2 o for offsets o = 0 to 95, and data symbol n is
centred at sample 2 o + 4 n. At the last offset the centre of the last
data symbol is sample 190 + 316 = 506, so a burst whose pilot starts in
the first 190 samples of the window lies wholly inside it.

The window closes when its 512th sample is written to the buffer. That
sample already includes the decimator's delay (2,046 clk_fe cycles at
d = 10, which are 16,368 clk_core cycles in the standard grade and
19,648 in the fast grade). The scheduler retunes the radio only after
the window has closed, so the burst's last samples are never lost to
the retune and the whole gap is left for the search. The gap is longer than the decimator's impulse
response of 4 (2^10 - 1) + 1 = 4,093 clk_fe cycles (0.420 ms), which is
32,744 clk_core cycles in the standard grade and 39,305 in the fast
grade, so the first sample of the next window holds no input from the
previous carrier. In time the gap of 80,000 cycles lasts 1.026 ms and
0.854 ms.

3.3 Receive schedule
====================

The receive schedule of one telegram is given below. Burst k uses channel
(base + k step) mod 256.

#. RX_START clears the LLR store (ceil(C/4) writes, at most 509 cycles),
   sets the channel of burst 0, turns the receiver on and pulses the
   retune output.
#. After RX_GAP cycles window k opens and capture stores the next 512
   samples into a free buffer.
#. At the window's 512th sample the scheduler sets the next channel, pulses
   the retune output and waits RX_GAP cycles before window k + 1. After the
   last window the receiver is turned off.
#. Each stored burst is searched, detected if found, combined and then
   reported, in burst order.
#. After the last burst has been combined and reported, the Viterbi
   decoder runs and the telegram is sent.

The search of each burst must end within the retune gap that follows its
window, 80,000 cycles counted from the window's 512th sample to the
sorter's result, so its result is ready before the next window opens. This
is the throughput target of section 10, and it is the same count in both
grades. The table below gives the search as built and the reset gap in
time.

==================================  ==========  ==============  ==========
Interval                            Cycles      Standard grade  Fast grade
==================================  ==========  ==============  ==========
search, LANES = 3, 64 bins          76,064      0.975 ms        0.812 ms
retune gap at reset                 80,000      1.026 ms        0.854 ms
==================================  ==========  ==============  ==========

A buffer is held from its window's first sample until the detector
releases it. If no buffer is free when a window opens, the window still
runs its 512 samples but stores nothing, and the burst is reported with
the overrun flag and erased. The buffer of burst k is needed again when
window k + 2 opens, two gaps and one window after window k closed (at
least 176,384 cycles at d = 2 in the standard grade and 179,667 in the
fast grade). With the reset gap this is longer than the search and
detection of a burst together (at most 76,064 and about 4,700 cycles),
so overruns occur only with a shortened gap.


==========================
4. Units and Pipeline
==========================

4.1 Receive pipeline
====================

The receive path handles one burst at a time in capture, search, detection,
combining and decoding, while the next burst is captured into the other
buffer. The receive path never waits for the host. Each stage hands over
with a valid and ready pair, and a transfer between two regions takes
place only in a cycle where both regions' clocks are enabled.

4.2 Correlator bank and search budget
=====================================

The bank has LANES lanes (3 as built, 3 to 6 accepted) that share one
sample per cycle from the full buffer, each lane with its own frequency
bin. The
sample is registered at the buffer's read port and again in a broadcast
stage before it fans out to the lanes. A pass covers LANES bins at all 96
offsets by 36 pilot taps, 3,456 cycles. Passes follow each other without a
gap until the bins are covered. In the last pass, lanes whose bin lies
above the last bin still run, but the sorter ignores their results. Each
lane sums two coherent segments of 18 taps, adds their magnitudes and
registers its metric before the peak sorter, which takes the lanes'
results one at a time in the 36 cycles between results. The sorter keeps
the best four candidates and declares the burst not found when the best
metric is under the threshold scaled from the mean metric. The Correlator
Bank section gives the derotation, the segments and the metric.

The search budget follows from the number of passes, ceil(64 / LANES).
The table below gives, at each accepted lane count, the cycles of the
passes, the overhead that each pass may add within the 80,000-cycle gap
(the margin divided by the passes), and the search as built, which takes
passes x 3,456 + 29 + LANES cycles (the Correlator Bank section).

=======  ======  ===========  ===================  ==============  ============
LANES    Passes  Passes       Overhead allowed     Search as       Margin
                 (cycles)     per pass             built
=======  ======  ===========  ===================  ==============  ============
3        22      76,032       at most 180          76,064          3,936
4        16      55,296       at most 1,544        55,329          24,671
5        13      44,928       at most 2,697        44,962          35,038
6        11      38,016       at most 3,816        38,051          41,949
=======  ======  ===========  ===================  ==============  ============

Without idle lanes the cost would be 221,184 / LANES cycles (73,728 to
36,864). LANES = 3, the value built, is the binding case, and the fixed
overhead of 32 cycles at that count stays far below the 3,968 cycles
allowed. A search that has to wait for the previous one counts its wait
too.

4.3 Detector
============

The detector takes the sorter's result and reads the held buffer. It first
passes over the buffer to estimate the pilot's phase and frequency and to
decide whether the burst is jammed. The verdict goes to the combiner before
any LLR leaves the detector, so a jammed burst is erased in whole. For a
burst that is kept, the detector derotates the data samples, applies the
Laurent (C0) matched filter and produces 44 signed 8-bit LLRs. The phase is
tracked from burst to burst within one reception and coasts over erased
bursts. One iterative CORDIC serves both passes, so a found and kept
burst takes about 4,700 cycles, a jammed burst about 1,100 and a burst not
found about 10. The Detector section gives the estimator, the tracker, the
jam test and the LLR scaling.

4.4 Combiner
============

The combiner adds each LLR of a kept burst to its de-interleaved position
in the LLR store, with saturation to the range -127 to +127. Each LLR is a
read of its word, then a write of the same word with only its byte lane
enabled, and the next LLR is taken only after that write, so two updates
to one word cannot collide. One update takes 4 clk_core cycles from the
read request to the write (the request, the macro access, the registered
sum and the write), which is the limit of section 10. The read request
comes from a register one cycle after the LLR is taken, so the detector's
valid never reaches a macro pin, and the combiner takes one LLR every five
cycles. A kept burst is combined in 220 cycles after its start beat, and
an erased burst takes 44 cycles to advance the interleaver index. The store is cleared at RX_START
in at most 509 cycles, well inside the gap before the first window.

4.5 Viterbi decoder
===================

The decoder runs one trellis step per cycle on an array of 64 add, compare
and select units, with the branch metrics registered a cycle earlier. Path
metrics are 14 bits wide and wrap. The spread between any two path metrics
is at most (K - 1) times the largest branch metric, 6 x 762 = 4,572, which
is below 2^13, so a modulo-2^14 comparison always gives the right order,
and 14 is the smallest width for which this holds. Decisions are written
to the survivor macros at address t mod 256. The traceback runs in
windows of 192 steps that output 128 steps each, and the array waits
during each traceback, so the 256-word survivor depth holds a whole
window.

A telegram takes T steps of the array and one traceback pass per window,
plus a final pass over the remaining steps, which is split in two when it
would output more than the 128 bits that the output buffer holds. Each
pass of n steps takes about n + 10 cycles. The table below gives the
cycles from the start of the decode to its last byte (the Decoder
section), and their time in each grade.

=====  =====  ======  ========  ==============  ==============
L      T      Passes  Cycles    Standard (us)   Fast (us)
=====  =====  ======  ========  ==============  ==============
1      14     1       48        0.6             0.5
24     198    2       501       6.4             5.4
40     326    3       826       10.6            8.8
84     678    6       1,713     22.0            18.3
=====  =====  ======  ========  ==============  ==============

4.6 Transmit
============

TX_START encodes the uploaded telegram into the coded area of the
telegram store, one coded bit per cycle, which takes 2,627 cycles for
L = 84 (34 us in the standard grade, 28 us in the fast grade). For each
burst the scheduler retunes the radio, waits TX_GAP cycles and turns the
transmitter on. Transmit then passes the burst's pilot and its interleaved coded bits to
the front end one bit at a time, and the front end modulates them into
one 10-bit I/Q pair per clk_fe cycle. The Transmit and Front End sections
give the framing, the ramps and the modulator tables.

4.7 Front end
=============

The CIC decimator has four integrators and four combs of 52 bits. The
width is the 12-bit input plus the growth of 4 x 10 bits at d = 10, so no
stage overflows at any ratio. The output is the comb result shifted right
by 4d - 4 bits and truncated to 16 bits, which gives the 12-bit input a
headroom of four bits (a full-scale input of 2,047 gives 32,752). The
first four outputs after a change of d carry the filter's settling. DECIM
reaches the front end at the start of a reception or transmission, and the
reset gap holds at least 9 sample periods at every d in the standard
grade and 8 in the fast grade, so the first window never contains them.
The modulator sends a burst as 84 symbol periods, one of ramp-up, the 80
bits, and three more with the ramp-down in the last. The Front End section gives the tables.

4.8 Control and host bridge
===========================

Control parses ingress packets, applies configuration writes, answers
configuration reads, schedules receive and transmit, builds the egress
packets, and drives mcu_irq and mcu_wake. The host bridge holds two
asynchronous FIFOs of 33 bits (data and tlast), 16 words for ingress and
64 words for egress. A packet enters the egress FIFO whole or not at all.
From the start of a reception until its telegram packet is picked, a
burst report, a CONFIG_DATA answer or an event is accepted only if room
for that whole telegram packet remains after it, so unread packets never
cost the telegram. With a stalled host, five reports (40 words) can wait
while the 23 words of an 84-byte telegram still fit. Release 1.0 held only
the reports to this rule (Design Review, row C9), and release 1.1 adds
the answers and events as an ECO on the 1.0 layout. The Control section
gives the parser, the builder and the scheduler.


=================
5. Memories
=================

The six macros are the PDK's OpenRAM macros, each behind a wrapper module.
The table below lists them with their instance, size and user.

======================  ========  ==================================  =================  ====================
Instance                Wrapper   Macro                               Size (um)          Unit
======================  ========  ==================================  =================  ====================
u_capture_buffer0, 1    32 x 512  sky130_sram_2kbyte_1rw1r_32x512_8   683.1 x 416.5      capture
u_llr_store             32 x 512  sky130_sram_2kbyte_1rw1r_32x512_8   683.1 x 416.5      combiner, Viterbi
u_survivor0, 1          32 x 256  sky130_sram_1kbyte_1rw1r_32x256_8   479.8 x 397.5      Viterbi
u_telegram_store        8 x 1024  sky130_sram_1kbyte_1rw1r_8x1024_8   455.3 x 446.5      transmit
======================  ========  ==================================  =================  ====================

The capacities follow from section 1.1. A capture buffer holds one window
of 512 samples as {Q, I} words. The LLR store holds four LLRs per word,
2,048 coded bits against at most 2,034. The survivor macros hold 32
decision bits each (states 0 to 31 and 32 to 63) for 256 steps against a
192-step window. The telegram store holds the telegram bytes at addresses
0 to 83 and the coded bits from address 256, at most 255 bytes.

Every macro is used through port 0 (read and write) alone, and port 1 is
tied off. This is possible because no macro is read and written in the same
cycle:

* A capture buffer is filled by its own window and read by search and
  detection only after that window has closed, and capture never fills a
  buffer that is held.
* The combiner reads a word and writes it back in separate cycles, one LLR
  after the other, and the Viterbi decoder reads the store only after the
  last burst has been combined.
* The survivor macros are written at each trellis step and read only while
  the array waits for a traceback.
* The telegram store is written by an upload, then read and written by the
  encoder, then read by burst framing. An upload is rejected while a
  transmission is running, and encoding starts only at TX_START, so the
  three uses never overlap.

Read data of port 0 is valid after the falling clock edge, so the wrapper
registers it beside the macro, on the macro's regional clock, and data is
valid to the logic after the second rising edge that follows the access.
The macros have only a typical timing view. The constraints derate their
arcs by 2.0 late at the slow corner, the PDK's slow-to-typical ratio for
standard cells, and every figure that rests on the macros is an estimate.
The address and mask pins carry a 0.04 ns slew limit that no cell meets.
They are named as macro pins in the sign-off configuration, and the layout
flow reads a run-time copy of the timing view that sets them to 0.5 ns,
the limit of the macros' other inputs, so that repair can proceed and
holds them there. The constraints cannot set a limit on a pin, so the
project's own check ``make sram-slew`` holds the 0.5 ns on the extracted
layout.


========================
6. Clock Structure
========================

6.1 Trunk and gates
===================

clk_core enters on the south edge within 150 um of the southwest corner,
far from most loads, because the chip's PLL sits off that corner. A
planned, buffered trunk runs from the pin along the channel below the
southwest capture buffer to a hub in the centre of the core. The five
regional clock gates and control, with its clock controller, are held in
a fence at the hub, sized for half density, and each gate drives the tree
of its own region. The gates are integrated
clock gates (sky130_fd_sc_hd__sdlclkp) whose test enable is scan_en. The
table below lists the regions.

================  ============  ==============================================
Gate              Region        Contents
================  ============  ==============================================
gate_capture      capture       capture logic, sample receiver, both capture
                                buffers and their read registers
gate_correlator   correlator    sequencer, lanes, peak sorter, registers
                                0x10 to 0x12
gate_detector     detector      detector, tracker, registers 0x20 to 0x22
gate_decoder      decoder       combiner, Viterbi decoder, LLR store,
                                survivors, egress FIFO storage
gate_transmit     transmit      telegram store, encoder, interleaver, framing
================  ============  ==============================================

The ungated part of clk_core clocks control and the core side of the host
bridge, about 620 flops. The targets divide the insertion delay of 3.5 ns
into the trunk, at most 1.6 ns to a gate, and a regional tree of about
1.9 to 2.2 ns to its farthest sink. The ungated sinks have no gate to
absorb the trunk's spread and must reach the same insertion delay within
the skew of 0.6 ns, so control is placed in the hub's fence.

The trunk runs on met3 and met4 with a rule of double width and spacing,
from a buffer one row above the pin, along the channel below the
southwest capture buffer and north to the centroid of the gates' clock
pins. In release 3.0 it is 1,632 um long, against about 2,100 um in
release 2.0, and it has three stages. The pin's own buffer is a
clkbuf_8, the middle stage is a clkbuf_16 at 35% of the trunk's length,
and the last stage is the hub's clkbuf_16. The gates stand in one row on
the fence's south edge, where the trunk comes in, 45 um apart, so that
the trunk's last net stays short and every gate sees the same arrival.
The last stage drives the five gates and one buffer for the ungated
flops, whose tree has roots as the regions' do.

The shorter trunk brings the gates earlier. With release 2.0's three
clkbuf_16 at 0, 50 and 100% of the trunk, the earliest gate read 1.17 ns
on the routed layout of the compact outline. Any lift of the trunk
delays every sink by the same amount, and release 2.1's insertion delay
of 3.46 ns left only 40 ps below the target, so the gates are lifted no
more than needed, and by resizing a trunk stage rather than adding one
(Design Review, row D2). A clkbuf_8 at the pin that drives half the
trunk lifted every sink by about 0.12 ns and put the insertion delay at
3.50 ns, over the budget. With the middle stage at 35% of the trunk the
clkbuf_8 drives a shorter segment, and the lift is about 0.09 ns. No cell
is added for the lift.

Release 3.0 holds two budgets of its own, judged by the clock report on
extracted wires at ss. The earliest gate must arrive at 1.25 ns or
later, and the latest gate plus the decoder tree to survivor 1's read
registers must stay within 3.45 ns, 50 ps inside the insertion target.
In release 3.0 the clock stage printed both only as estimates on
estimated wires, 1.22 ns and 3.46 ns (run 030).

Release 4.0 holds the insertion delay itself to 3.45 ns on extracted
wires, 50 ps inside the chip's budget of 3.5 ns, and judges the clock
stage against budgets of its own. On the extracted layouts of releases
3.0 and 4.0 the estimates read the gates 0.017 to 0.046 ns early and
each region's latest sinks between 0.115 ns late and 0.012 ns early
(runs 030 and 032), and on release 4.0's final layout 0.041 ns early and
between 0.061 ns late and 0.011 ns early (run 033). The clock stage
therefore asks for at least 1.23 ns at the earliest gate and at most
3.438 ns at the latest gate and far branch and at the latest sink; a
clock stage that meets these meets the budgets on extracted wires, but
the clock stages of releases 4.0 and 4.1 miss them (1.215 and 3.477 ns,
1.21 and 3.462 ns), so the verdict is the extracted layout's. In
release 4.0 the middle trunk stage stood at 36% of the trunk, where the
extracted layout read the earliest gate at 1.256 ns and the insertion
delay at 3.416 ns (run 033). Release 4.1's routing put 46 fF of
coupling on the middle trunk net, against 13 fF in release 4.0, and at
36% its gates came at 1.30 ns and its insertion delay at 3.49 ns. The
middle stage therefore stands at 31%, so that the weaker clkbuf_8
drives less of the trunk, and the extracted layout reads 1.27 and
3.448 ns (run 034). The last trunk stage and the ungated
flops' root are fixed on the hub's centre line, because legalized
beside the gates the last stage was pushed 58 um west, which took
0.04 ns off the gates. A local gate below a region gate stands halfway
between that gate and its loads. A local gate with more than four
leaves drives one buffer beside it for every eight leaves, so the
capture sample group's twelve leaves hang on two, because a single one
took 0.45 ns to drive them over 199 fF (run 034).

Below each gate the regional
tree is planned by the clock script rather than by the tree builder:
leaves of up to 16 sinks, split again where their sinks spread over more
than 400 um, branches of eight leaves and roots of four branches beside
the gate, with every buffer pulled halfway towards its driver and each
SRAM clock pin on a leaf of its own. The leaf size keeps the load of a
leaf's clkbuf_16 near 100 fF, so that the clock pins stay under 150 ps
of slew at the typical corner. Each region is then
given delay stages at its root, and early leaves stages in front of them,
until the regions meet within the skew. A delayed leaf aims 50 ps below
the latest leaf, because the estimates before routing fall about 20 ps
short of the extracted arrivals. In release 3.0 the balance, planned
again from the new trees, gives the correlator region 2 delay stages and
the transmit region 3, and the other regions none. In release 4.0 a
region gate's roots are first sized down to clkbuf_8 where they have
room, nearest first, which took the decoder's gate stage from 0.587 to
0.551 ns; a delay stage that drives several roots is a clkbuf_16; and a
region tree more than half of whose leaves would take a stage is left
unpadded, so that its registers do not split into two groups a stage
apart. The balance then gives the correlator region 1 stage and the
transmit region 2 in release 4.0 (run 033), and each of them 2 in
release 4.1 (run 034). The tree builder only
builds the clk_fe and clk_host trees. The decoder's tree is the deepest,
because its far branches reach the survivor macros' read registers by
the north edge (about 1.25 mm from the gate in release 2.0), and it sets
the insertion delay with the capture sample group's far flops. The far
branch's buffers stand on the straight line from the gate, each pulled
halfway towards its driver, and the survivors keep their places of
section 7.2.

The table below gives the clock figures of the routed layouts at ss.

=======  =====  ===============  ===========  =========  ====  ==========
Release  Run    Gate arrival     Latest gate  Insertion  Skew  Flops
                (ns)             and far      (ns)       (ns)  behind a
                                 branch (ns)                   gate
=======  =====  ===============  ===========  =========  ====  ==========
1.1      023    1.22 to 1.35     not given    3.42       0.27  92.1%
2.0      027    1.21 to 1.34     not given    3.46       0.41  92.1%
2.1      028    1.21 to 1.34     not given    3.46       0.41  92.0%
3.0      030    1.27 to 1.40     3.42         3.49       0.33  92.0%
4.0      033    1.26 to 1.39     3.34         3.416      0.45  92.0%
4.1      034    1.27 to 1.40     3.37         3.448      0.44  92.0%
=======  =====  ===============  ===========  =========  ====  ==========

Release 2.0's clock-pin slew at the typical corner was at most 142 ps.

6.2 Region enables
==================

A region's clock is on whenever any unit uses its registers or memories:
while the region reports busy, while an upstream valid towards it is high,
and for a pending configuration write or telegram-store write. The capture
region stays on for the whole of a reception, because capture's sample
counter must see every sample, and while search or detection reads a
buffer, because the buffers' read registers are clocked by gate_capture.
The decoder region is turned on for every write into the egress FIFO. All
five enables are 1 while the core reset is asserted, so every region flop
sees the reset together with clock edges.

Each enable comes from one register in the clock controller, computed a
cycle ahead and wired to the gate with no logic between. The region's clock
ticks on edge t + 1 if the enable register holds 1 after edge t. No timing
exception is placed on an enable, so the path must close as it is. The
budget of the enable path at the slow corner is derived below for each
grade.

===========================================  ==============  ==============
Term                                         Standard (ns)   Fast (ns)
===========================================  ==============  ==============
capture edge, gate arrival plus one period   1.4 + 12.82     1.4 + 10.68
setup uncertainty                            -0.385          -0.321
gate setup                                   about -0.5      about -0.5
launch, full insertion                       -3.2            -3.2
enable register clock to output              about -0.7      about -0.7
available for the enable wire and buffers    about 9.4       about 7.4
===========================================  ==============  ==============

With OCV on both clock paths the wire is held under about 8 ns in the
standard grade and about 6 ns in the fast grade, buffers included, which
is why the controller sits beside the gates at the hub.

6.3 Gated share
===============

At least 85% of clk_core flops must sit behind a regional gate, so the
ungated flops may be at most 0.15 / 0.85, about 17.6%, of the gated ones.
Configuration registers are placed in the region that they configure.
Only control and the core side of the host bridge stay on the ungated
clock. These are the control registers (DECIM, RX_GAP, TX_GAP, IRQ_ENABLE
and IRQ_STATUS), the parser, the builder, the scheduler, the clock
controller and the FIFO pointers and synchronizers. The egress FIFO holds
64 x 33 = 2,112 storage flops, more than the whole allowance at the few
thousand gated flops expected, so its storage is clocked by gclk_decoder
and only its pointers and control stay ungated. The synthesis
confirms this (section 8.2). The gated share is reported by the clock
report of the layout flow, which gives 92.1% at LANES = 3 up to release
2.0 and 92.0% from release 2.1 on, whose two bit 3 flops hang on the
ungated tree. The local gates of section 6.4 sit below the regional gates
and leave this share as it is.

6.4 Local gates
===============

Release 2.0 adds local clock gates below the regional gates to cut the
power of reception and idle. A local gate is an instance of the clock_gate
wrapper with scan_en on its test enable, and it clocks a group of
registers. Its enable is the group's load condition, that is the OR of
every condition under which a register of the group loads, in the cycle in
which that register's select takes the load. A group whose flops have an
asynchronous reset also opens its gate while that reset is asserted, as
the regional gates do (section 6.2). A reset net that is asserted from the
start gives such a flop no edge in simulation, so without the term it
would keep its start value until its first load. A group without a reset
(the ingress FIFO words, the ingress word register, the parser's word
register, the CONFIG_READ buffer) takes no reset term, so that it never
loads during reset where release 1.1 holds it. No enable carries a timing
exception. Every register
keeps its own select, so no register changes what it holds or when. Groups
of fewer than about 16 flops are not gated. The table below lists the
groups, 33 gates with 1,836 flops and the two capture buffers behind them,
and the tree that each gate hangs on. The flops are counted from the
register widths and agree with the synthesized netlist, except in the
capture sample group, where synthesis keeps 22 of the 32 bits of
sample_count and window_start and the table gives the 85 that remain.

========================  =================  ================  =====  =====  ==========================================
Group                     Module             Gate hangs on     Gates  Flops  Enable
========================  =================  ================  =====  =====  ==========================================
gate_ingress_word         async_fifo         clk_host tree     16     528    write_accept and write_binary[3:0] equal
                          (u_ingress_fifo)                                   to the word's index
gate_egress_output        host_bridge        clk_host tree     1      32     egress_take
gate_ingress_register     host_bridge        ungated clk_core  1      33     ingress_take
gate_config               control_registers  ungated clk_core  1      41     write_enable and write_address from 1 to 4
gate_parser_word          packet_parser      ungated clk_core  1      36     ingress_valid and ingress_ready
gate_upload               packet_parser      ungated clk_core  1      34     upload_begin or store_write
gate_read_buffer          packet_parser      ungated clk_core  1      128    read_store
gate_schedule             burst_scheduler    ungated clk_core  1      59     rx_command or tx_command, or window_seen
                                                                             in RX_WINDOW, or burst_seen in TX_BURST
gate_builder_word         packet_builder     ungated clk_core  1      41     the output word's load, given below
gate_telegram_bytes       packet_builder     ungated clk_core  1      33     pick_telegram, or byte_take and byte_valid
gate_burst_counters       packet_builder     ungated clk_core  1      32     rx_start or report_pop
gate_comb_low             cic_decimator      clk_fe tree       1      262    low_active
gate_comb_high            cic_decimator      clk_fe tree       1      260    high_active
gate_cic_output           cic_decimator      clk_fe tree       1      33     output_load
gate_capture_sample       capture            gclk_capture      1      85     sample_strobe
gate_capture_buffer0, 1   capture            gclk_capture      2      macro  buffer_select[0], buffer_select[1]
gate_detector_job         detector           gclk_detector     1      199    job_accept
========================  =================  ================  =====  =====  ==========================================

The ingress FIFO storage is an array written by index in async_fifo, which
the egress FIFO shares, so the sixteen word gates go into the ingress
instance alone. Their enable uses write_accept, which includes not
write_full as the storage write does. Note that this enable starts at the
host_s_axis_tvalid port, whose 15 ns input delay leaves about 15 ns for
the path. host_m_axis_tdata loads only at egress_take, because the
cut-packet branch after a bridge reset leaves the data flops as they are.
A write to address 5 (the IRQ_STATUS clear) loads no register of gate_config
and is left out of its enable. The parser's word register (word_data,
word_last and the three class bits) takes every word, headers included, so
its enable is the FIFO handshake and not a packet-in-flight term (Design
Review, row P6). In gate_upload, upload_word_done and upload_end both
imply store_write, and upload_begin or store_write therefore covers every
branch of the upload counters and of telegram_valid and telegram_length.
The CONFIG_READ buffer (16 x 8) takes one gate, since a gate per entry
would clock only 8 flops, and each entry keeps its address select. The
scheduler's burst settings (burst_total, burst_count, channel,
channel_step, schedule_decim, rx_length, rx_base, rx_step) load at a start
command, and burst_count and channel also at the end of each window or
transmitted burst.

In packet_builder the output word (out_data, out_last) shares one case
statement with state, out_valid and word_index, and sequence_number loads
at an accepted pick, inside the output word's load. The enable of
gate_builder_word is the OR of these terms:

* pick_telegram or pick_report, which load the header word even when the
  packet is dropped and out_valid loads 0,
* accept and either pick_config or pick_event,
* not flush and out_free in state CONFIG, in state REPORT with word_index
  not 7 or detector_enable, and in state TELEGRAM with word_index 1,
* state TELEGRAM with byte_take, byte_valid, and byte_lane 3 or
  byte_final (byte_take also runs in TELEGRAM_DROP, where the word holds).

In the front end the low-half comb ring, values and borrows load at
low_active, the high-half ring and values at high_active, and sample_data
with sample_toggle at output_load. Each load step has its own gate (Design
Review, row P4). In capture, sample_register, sample_count, window_start
and write_address load only at sample_strobe, the last two under further
terms within it. Each SRAM gate passes an edge only in a cycle where its
buffer is selected for a write or a read, the only edges on which the
macro acts. It clocks the macro's clock pin alone and stands beside the
macro, where the pin's own leaf buffer stood, and drives the pin directly,
because the pin loads it with about 7 fF against the 47 fF up to which it
keeps the slew limit. The wrapper's read-data
registers stay on gclk_capture, because they load in the cycle after a
read, when the buffer is often no longer selected. The detector's job fields (result fields, det_rd_buffer, offset,
bin, pilot_time and the held register values) load once per burst, at
job_accept, in three always blocks.

The other registers stay on their trees. The FIFO pointers and
synchronizers, the clock controller, state and valid registers,
IRQ_STATUS, mcu_irq, mcu_wake and event_pending load every cycle, the
builder's word_index in every IDLE cycle, and the parser's read_count, by
its synchronous clear in HEADER, in nearly every idle cycle. gap_count (17
flops, counting through every gap), the ctl_* fields with holdoff (22),
the saturating dropped count (16) and the detector's registers 0x20 to
0x22 (15) are small or depend on their own value. In the front end the
input registers load every cycle and the integrators and the decimation
count at every valid input. They stay ungated with the step flops, the
modulator and the radio control, so that the decimation phase and every
sample stay as they are. The capture buffers' read-data registers stay on
gclk_capture beside their macros. The pilot estimator and tracker (425
flops) and the jam test's scaling registers (110) also load a few times
per burst, but they wait for the measured power breakdown, because the
detector region runs for only a few percent of the workload run. The
correlator lanes and the transmit units load in most cycles while their
regions run. The decoder region takes no local gate, because its tree is
the deepest and sets the insertion delay (3.42 ns in run 021). The egress
FIFO storage therefore stays on gclk_decoder.

sdlclkp_4 meets the 150 ps clock-pin slew at the typical corner only up to
about 47 fF, less than a 33-flop word (about 59 fF), so each gate drives
leaves of up to 16 flops, and a gate that would drive more than four
leaves drives one buffer beside it that drives them. Driving twelve
leaves itself, the capture sample gate took 1.1 ns. Each local gate on
clk_core stands at the centroid of its flops and hangs on its region's
own net beside the roots (on the ungated tree's net for control and the
bridge), so that the gate and its buffer take the place of the root and
branch stages and not a stage more. The leaf balance then pads the gated
leaves like any early leaf. Hung on leaves of the ungated tree instead,
the control gates put their flops at 3.57 ns. On clk_host and clk_fe the
tree builder builds the gated nets first and then the clock's own tree,
which balances the gates' inputs with the other flops. The gated share
of section 6.3 still counts regional gates only, and the clock report
adds each local gate's arrival and the flops behind local gates. Unlike a
regional enable, a local enable is the load condition of its own cycle,
not a register. Its path ends at the gate's latch, which the clock reaches
1 to 2 ns before the group's flops, and it must close as it is. scan_en
opens every local gate, so the chains shift as before.

The idle power of the release 1.1 function (run 026, the folded sources
laid out with release 1.1's scripts) is all clock power: the clock pins
of flops that load nothing, and the trees that drive them. The ungated
clk_core tree takes 4.77 mW of the 7.11 mW (2.15 mW in 619 flops and
2.62 mW in its buffers), clk_host 1.31 mW (629 flops) and clk_fe 0.77 mW
(1,125 flops). Per flop that is about 6.0 uW on the ungated clk_core
tree, 1.8 uW on clk_host and 0.6 uW on clk_fe, counting the flop's own
clock pin and about 60% of its share of the tree, the leaf part that
stops behind a closed gate. The next table gives the estimated idle
saving of each group on an ungated clock from these figures, less about
10 uW for each gate's own clock pin at 78 MHz.

========================  =====  ===========  ===============
Group                     Flops  Clock (MHz)  Saved in idle
                                              (mW, estimate)
========================  =====  ===========  ===============
gate_ingress_word         528    32           0.88
gate_egress_output        32     32           0.05
gate_ingress_register     33     78           0.19
gate_config               41     78           0.24
gate_parser_word          36     78           0.21
gate_upload               34     78           0.19
gate_read_buffer          128    78           0.76
gate_schedule             59     78           0.34
gate_builder_word         41     78           0.24
gate_telegram_bytes       33     78           0.19
gate_burst_counters       32     78           0.18
gate_comb_low             262    9.75         0.16
gate_comb_high            260    9.75         0.15
gate_cic_output           33     9.75         0.02
total                     1,552               3.80
========================  =====  ===========  ===============

This takes the idle power to about 3.3 mW against the target of 4.3 mW.
The same saving applies through most of the workload run. There the two
capture buffers take 4.04 mW of SRAM power, and each is clocked by its
gate for about 42% of a reception (its writes, its own search and its
detection), which leaves a further 2 mW or so. The capture and detector
groups save nothing in idle, where their regional gates are closed.


==================
7. Floorplan
==================

7.1 Outline
===========

Release 3.0's outline is a 1.6:1 rectangle with the long side east-west
and a die of at most 3.2 mm2. The area is this release's own goal, set
for a derivative of the block (section 10), and the utilization follows
from it. Utilization counts the area of standard cells, taps and macros
over the core area, with every flop counted at the size of the scan flop
that replaces it. The table below derives the outline and the load of
its rows.

======================================  ==============  ========================================
Item                                    Release 3.0     Note
======================================  ==============  ========================================
core, 4,875 sites by 511 rows           3.117 mm2       2,242.50 x 1,389.92 um
die                                     3.194 mm2       2,262.74 x 1,411.68 um, aspect 1.60,
                                                        margins of 10.12 um (x) and 10.88 um (y)
standard cells                          0.543 mm2       synthesized netlist, flops counted as
                                                        scan flops
macros                                  1.438 mm2       the six SRAMs of section 5
taps                                    0.026 mm2       20,818 tap cells
utilization at the floorplan            64.5%           64.42% with the placed taps, as make
                                                        util-check reads it
halos, tie strips and clock channel     about 0.3 mm2   kept beside the macros (section 7.2)
rows left for logic                     about 1.54 mm2  outside the macros and their halos, tie
                                                        strips and clock channel included
placed cells over the rows, west half   38.7%           19.0% in release 2.0
placed cells over the rows, east half   39.4%           24.4% in release 2.0
======================================  ==============  ========================================

The halos, tie strips and clock channel of section 7.2 take about
0.3 mm2 beside the macros. The strips and the channel still carry rows,
which hold tie cells, spare groups and the trunk's first buffer as well
as logic, so they count among the 1.54 mm2 of rows. The outline is held
at these numbers, so that a later netlist moves the utilization and not
the outline. The floorplan prints the utilization, and ``make
util-check`` holds it to 64.5% within 1 point. Given release 2.0's
starting utilization of 45% as its target, the check fails, which
``make util-target-fault`` shows (Design Review, row D1).

Before it was held, the outline was tried by a placement with global
routing (``make trial``, Run Records, run 029). The trial asks for each
half of the core at most about 45% of its rows, no overflow, and no unit
whose hottest routing area is fuller than in release 2.0, within at most
three arrangements (Design Review, row D3). The arrangement with the two
channels of section 7.2 was held. No edge of its global route is short
of tracks, although 91 edges exceed the router's adjusted capacity by 96
tracks in all. The hottest areas of the decoder, control and the host
bridge are no fuller than in release 2.0. Those of the correlator bank,
the detector, capture, transmit, the front end and the cells that no
unit owns are fuller, so the third part of the rule is missed, and it is
listed among sign-off's pending items as outline_trial.

Releases 1.0 to 2.1 keep the first outline and are rebuilt from their
own commits. It was derived at RTL freeze at the same aspect and a
starting utilization of 45%. The estimate of about 0.42 mm2 of cells
beside 1.438 mm2 of macros gave a core of about 4.13 mm2, and the
synthesis at LANES = 3 (0.497 mm2 of cells) gave 4.55 mm2 with taps
counted. That outline was held at 5,869 sites by 620 rows (2,699.74 x
1,686.40 um) in a die of 2,719.98 x 1,708.16 um, 4.646 mm2. The sign-off
limit of 4.65 mm2 set for it stays in force, and release 3.0 meets it
too.

7.2 Macro placement
===================

The receive data flows from west to east, and each macro is placed near
its logic with port 0 facing that logic. Port 0 has its pins on the south
and west sides of the macro in R0, port 1 on the north and east sides. A
macro touches the die edge only with sides that carry no port 0 pins,
because the signal layers (met1 to met4) cannot pass over a macro and a
pin against the edge cannot be reached. Release 3.0 keeps the sides,
orientations and rules of the earlier releases on its smaller core. The
table below gives the placement, with each macro's lower left corner.

=================  ==================  ======  ==============================  ==============
Instance           Lower left (um)     Orient  Location                        Port 0 faces
=================  ==================  ======  ==============================  ==============
u_capture_buffer0  (41.88, 115.56)     R180    west edge, southwest corner,    north and east
                                               on a 100 um channel
u_capture_buffer1  (41.88, 950.46)     MY      west edge, northwest corner     south and east
u_llr_store        (1,022.46, 46.56)   MX      south edge, mostly east of the  north and west
                                               centre line
u_survivor0        (993.06, 969.50)    R0      north edge, across the centre   south and west
                                               line
u_survivor1        (1,672.84, 969.50)  R0      north edge, 100 um from the     south and west
                                               east edge
u_telegram_store   (1,765.56, 44.24)   MX      southeast corner                north and west
=================  ==================  ======  ==============================  ==============

The two capture buffers face the front-end logic between them and the
correlator bank to their east. The southwest buffer stands on a channel of
about 100 um above the south edge that carries the clk_core pin and the
start of the trunk. Survivor 1 stands 100 um from the east edge, and
survivor 0 stands 200 um west of it. On the compact core survivor 0
starts west of the centre line (x = 1,131.37 um), where in releases 1.0
to 2.1 both survivors stood east of it. The Viterbi array sits between
and below them, above the LLR store. The LLR store stands 60 um west of
the telegram store. Transmit and the host bridge are placed by the east
edge. Macros stand at least 60 um apart. Rows keep a halo of 10 um from
every macro for its supply ring and pin access, and a row piece narrower
than 14 um is removed. Every macro has its port-1 pins on the sides
toward the core's edges, and those pins are tied off. Each macro
therefore stands a strip of 8 rows (21.76 um) beyond its halo from the
core's edges, and the tie cells of its pins are placed in that strip
beside the pins and fixed before routing. A tie cell has no diffusion on
its output, so a tie net that reaches its pin over met4 breaks the
antenna rule, as the telegram store's clk1 did at 431 um.

Two soft placement blockages keep channels for routing. One covers the
gap between the survivors, from (1,472.8, 969.5) to (1,672.8, 1,400.8)
um, and the other the channel between the LLR and telegram stores, from
(1,705.6, 10.9) to (1,765.6, 463.1) um. Without them the placer filled
both with the ACS array, and global routing overflowed at their mouths,
by 83 tracks over the adjusted capacity in the first trial against 37
with them (Run Records, run 029). A soft blockage keeps global placement
out, but legalization and repair may still put buffers there.

The detector, control and the five gates share the centre. Control and
the gates are held in the hub fence, from (1,010.6, 584.8) to (1,251.7,
824.2) um at the core's centre. The fence lies in the band between the
LLR store, whose top edge is at 463.1 um, and survivor 0, whose bottom
edge is at 969.5 um, which leaves about 486 um between their halos.
Control therefore straddles the centre line. A fence moved east to start
at the centre line put the far end of the ungated tree at 3.9 ns of
insertion delay, so the fence stays centred.

7.3 Pins
========

The pins are placed on the edges given by the data flow, on met3 on the
east and west edges and on met2 on the north and south edges. Every edge
keeps the pin order of release 2.1, so that the block fits the chip's
routing as it stands and only the spans change with the outline.
``scripts/pin_order.py`` wrote the order from release 2.1's final DEF
into ``flow/pin_order.tcl``, which the floorplan reads. ``make
pin-order`` compares the floorplan's pins with that order, and ``make
pin-order-fault`` shows it failing on an order with two pins swapped.
The next table lists the pins by edge. The positions count from the
south on the east and west edges and from the west on the north and
south edges.

=====  ==================================  ====  ================================  =================
Edge   Ports                               Pins  Span, release 3.0                 Span, release 2.0
=====  ==================================  ====  ================================  =================
south  clk_core, then the scan, test and   20    clk_core 60 to 80 um from the     below the
       reset pins (scan_in, test_mode,           southwest corner, the other 19    southwest buffer
       scan_out, scan_en, rst_core_n)            from 100 to 725.0 um
west   clk_fe, rst_fe_n, fe_*              59    542.1 to 940.5 um (398 um)        about 730 um
                                                 between the capture buffers
east   clk_host, rst_host_n, host_*        72    500.7 to 959.5 um (459 um)        about 820 um
                                                 between the telegram store and
                                                 survivor 1
north  mcu_irq, mcu_wake                   2     883.1 to 983.1 um, the 100 um     100 um west of
                                                 west of survivor 0's halo         survivor 0, above
                                                                                   the hub
=====  ==================================  ====  ================================  =================

The spans are narrower than in release 2.0, because the macros that
bound them stand closer together on the smaller core. The pins' places
along each edge are given in the Fellhorn-MDM Integration Notes, section
2.2.

7.4 Power grid
==============

The grid has met1 rails along the rows, vertical met4 straps at a pitch of
46 um and horizontal met5 straps at a pitch of 47.6 um, all 1.6 um wide
above met1. Each SRAM has a met4 and met5 ring joined to the core straps,
with met5 straps across the macro to its met4 supply pins. Signals route
on met1 to met4. The met5 straps run out to the east and west edges,
where they form the block's supply pins. Release 3.0 keeps the layers,
widths, pitches and rings and fits the grid to its new core. The grid is
fed at its met5 pins alone, 29 straps of each net on each edge, which
gives 116 feed points. ``scripts/power_sources.py`` writes them into the
block's sign-off configuration from the floorplan's DEF. No point is more
than half the die's width from a feed, about 1,130 um against about
1,350 um in releases 1.0 to 2.1. Static IR drop is limited to 3% of the
supply on each rail, 48 mV at 1.60 V, with 5 mW assumed for each SRAM.
The limit applies from the block's supply pins, and the chip grid's own
drop to those pins is budgeted at the chip level.


================
8. Budgets
================

8.1 Logic depth
===============

At the slow corner a full adder or a 4-input mux takes about 1.2 ns. The
period of 12.82 ns, less 0.385 ns of uncertainty, the register's clock to
output and setup, skew and the 5% OCV derate, leaves room for about eight
such levels per stage. The RTL aims at six levels to leave margin for
wires and scan muxes, and every multiplier wider than 8 x 8 is pipelined.

The fast grade's period of 10.68 ns takes about 2.1 ns more from every
stage and leaves room for about six levels, the RTL's own aim, so the
margin for wires and scan muxes is what the layout's repair recovers.
The two one-cycle loops, the ACS recursion and the CORDIC step, cannot
be cut by moving registers. A trial placement of the unchanged RTL at
10.68 ns found no path too deep for the period (section 14.2).

8.2 Size
========

The size by unit is given below in thousands of cells, as estimated at
LANES = 4 and as synthesized at LANES = 3.

====================  ===================  ==================
Unit                  Estimate, 4 lanes    Synthesis, 3 lanes
====================  ===================  ==================
correlator bank       15.5 (3.5 per lane)  10.0
decoder               9.1                  14.0
detector              6.3                  7.6
front end             5.0                  4.2
control               3.0 with the bridge  2.8
host bridge                                7.9
transmit              1.0                  0.8
capture               0.4                  0.6
total                 about 40             48.0
====================  ===================  ==================

The estimate left out the egress FIFO, whose 2,112 storage flops and read
registers make up most of the host bridge. The synthesis has 9,544 flops,
7,790 of them on clk_core, so at most 1,168 clk_core flops may stay
ungated, which confirms that the FIFO storage must be gated (section
6.3). LANES is set within 3 to 6 to come nearest the first estimate of
36,000 placed cells, and the search must still fit the gap at that value.
The first synthesis at LANES = 4 gave 51,063 cells, about 2,300 cells per
lane, so LANES = 3, the least that the range allows, comes nearest, and
its search of 76,064 cycles fits the gap. The planned size is therefore
corrected to 48,000 cells, the three-lane synthesis, and the synthesized
count may reach 1.5 times that, 72,000 cells.

Synthesis reads the period of clk_core. Release 4.0 maps at the
standard grade's 12.82 ns for both grades, which gives 46,399 cells. At
the fast grade's 10.68 ns it gave 48,798 cells, 798 over the planned
48,000, because it maps the adders and comparators of whole units for
delay where only a few hundred paths need it (run 031).

The layout stages add cells to the synthesized netlist. The table below
gives the count after each stage of release 1.0's signed-off layout
(run 021), without taps and fill, as ``scripts/cell_growth.py`` reads it
from the saved DEFs. Synthesis under the final constraints gives 46,852
cells.

==============  =======  ==================================================
Stage           Cells    Added by
==============  =======  ==================================================
synthesis       46,852
floorplan       46,852   scan flops replace flops one for one
placement       50,433   3,613 repair buffers, 149 port buffers, 93 cells of
                         logic rebuilt by timing repair (274 removed)
clock tree      51,504   1,029 clock buffers, 414 cells rebuilt, 1 hold
                         buffer (373 removed)
routing         51,581   30 antenna diodes, 6 hold buffers, 41 others
ECO, final      51,581   no cells, 443 cells resized
==============  =======  ==================================================

The stages add 10%. A slew limit of 0.5 ns over the whole design, which
the constraints first set for the SRAMs' address and mask pins, added
about 16,000 buffers at the slow corner (Run Records, run 020). The
constraints keep the cells' own 1.5 ns instead, and the address and mask
pins are held to 0.5 ns by the layout flow's run-time SRAM views and the
project's own check.


=======================
9. Verification
=======================

The Python reference model in ``model/fellhorn`` is bit-exact to the RTL
for every unit. It generates the stimulus and the expected output words
into ``tests/cases`` for the standard grade and ``tests/cases_fast`` for
the fast grade, each at its grade's three clock periods, with the waits
and timed resets of every run converted at those periods (Fellhorn-MDM
Testbench Cases, section 5). The self-checking SystemVerilog testbench
drives the ports of ``fellhorn_mdm``, checks every output word and every
radio control change against the model, and runs at d = 2 so that
bursts arrive quickly. Sign-off gives the bench 40 s, and the bench time
of each grade is given in the release run (run 032). The table below
lists the runs, which are the same in both grades.

================  ==========================================================
Run               Case and checks
================  ==========================================================
workload          a 4-burst reception with a full 64-bin search, search,
                  detection, decoder and transmit idle between bursts, an
                  upload and a 2-burst transmission, interrupt and wake
                  pins, the figures search_cycles and combine_word_cycles,
                  activity for power
config            reset values and writes of every register, one bad word
                  per packet, write 1 to clear, empty and bad packets,
                  header-only and wrong-length uploads
uplink_reject     uploads and starts during a transmission and during a
                  reception, configuration packets in between
same_word         bursts that repeat coded bits, back-to-back updates of one
                  LLR word, a sparse store whose decisions after the first
                  traceback rest on their own step's branch differences
missing_jammed    a missing and a jammed burst in eight, erasure and
                  tracker coasting, a reception whose first burst is
                  missing, with combine_word_cycles 0 in its first report
overrun           a 36-bin search with a 64-cycle gap, overrun flag and
                  erasure, later bursts still decode
backpressure      egress tready low for ten bursts, then random, drop counts,
                  every delivered packet whole, telegram kept
telegram_room     from release 1.1 on: a register read answer and two events
                  that fit the stalled egress FIFO but not beside the
                  running telegram's room, dropped and counted, both
                  telegrams kept, then a report that fits alone but not
                  beside the room, dropped, and its telegram kept
reset_core        core reset during a search, a register read and an upload,
                  the first packet after release
reset_host        host reset in the middle of a report and an upload, the
                  receive path goes on, the first packet after release
reset_fe          front-end reset inside a window, FE_RESET_ABORT, transmit
                  and receive after release
idle              every region idle for 2 ms after reset and configuration,
                  activity for the idle power
================  ==========================================================

Release 2.0 keeps release 1.1's function with its local clock gates
read as load enables. ``make equiv-release`` at release 2.0's commit
proves the final netlist
against the current RTL, and every changed unit against its release 1.1
text with each local gate read as the enable of its flops, so that a
load condition missing from an enable fails the proof. The two capture
buffers' gates drive macro clock pins, which the proof compares as pins,
so they are held open there and rest on the runs that read the buffers.

A thirteenth run, room_start, puts a register read answer and an unknown
packet right behind the RX_START of each of two 84-byte receptions, so
that both are taken in the first cycle of the telegram's room. Sign-off's
bench takes at most twelve runs, so room_start runs in ``make
room-start`` on the RTL and the final netlist.

The workload run prints ``FIGURE search_cycles N``, the largest number of
clk_core cycles from a window's 512th sample to the sorter's result, and
``FIGURE combine_word_cycles N``, the largest number of cycles that the
combiner spends on one word. Both are also carried in every burst report.

A self-checking run at the service ratio d = 10 (run service) with
full-scale input over two bursts and the gap between them covers the
52-bit decimator and the gap of 9.77 sample periods (8.14 in the fast
grade). It takes too long for CI and is run by ``make d10`` and ``make
d10-fast``. The unit testbenches of the Correlator Bank section cover
LANES = 3 to 6 against the model.

The testbench also asserts that no macro is selected while its region's
clock is off. Short scripts of the project cover a scan shift simulation
through every chain, a four-state simulation in which no control output is
unknown after reset, and the clock report of gate arrivals and gated
share.


=========================
10. Sign-off Targets
=========================

Each grade is signed off at the slow corner (ss, 1.60 V, 100 C with
OCV), with hold also checked at the fast corner, at its own clk_core
period and against the targets below. The fast grade has locked sign-off
limits of its own, set for its period.

==========================================  ===================================
Target                                      Limit
==========================================  ===================================
setup and hold                              closed in func and shift at the
                                            grade's period, gate enables
                                            included, no exceptions on the
                                            enables
clk_core insertion delay                    at most 3.5 ns to every flop and
                                            SRAM
clk_core skew                               at most 0.6 ns
clock arrival at each regional gate         1.2 to 1.6 ns
clk_core flops behind a regional gate       at least 85%
static IR drop                              at most 3% per rail
search, window's 512th sample to result     at most 80,000 cycles
combiner                                    at most 4 cycles per word
reception power, workload run, typical      at most 21.2 mW
idle power, idle run, typical               at most 4.3 mW
==========================================  ===================================

The two power targets apply from release 2.0 on. They are taken from the
hand-off power report at tt_025C_1v80 on the testbench's workload and
idle runs, with activity on every pin, and they stand 10% and 40% below
release 1.1's 23.55 mW and 7.18 mW. Sign-off's own power figure adds 5.0 mW
for each SRAM for the IR analysis, so its goals are the targets plus 30 mW.

Each grade also has goals of its own, given in the next table.

==========================================  ================  ================
Goal                                        Standard grade    Fast grade
==========================================  ================  ================
die area                                    at most           at most
                                            3,200,000 um2     3,200,000 um2
earliest regional gate                      at least 1.25 ns  at least 1.25 ns
latest gate and far branch                  at most 3.45 ns   at most 3.45 ns
clk_core insertion delay, clock report      at most 3.45 ns   at most 3.45 ns
reception power, workload run, typical      at most 16.17 mW  at most 21.2 mW
idle power, idle run, typical               at most 2.55 mW   at most 4.3 mW
==========================================  ================  ================

The standard grade keeps release 3.0's goals. Its power goals hold the
reception and the idle run at 78.0 MHz to release 2.1's power, while the
fast grade's are the specification's targets at 93.6 MHz. The die area
goal is release 3.0's and lies below the locked sign-off limit of
4,650,000 um2, which was set for the first outline and stays in force
(section 7.1). The far branch is the decoder tree from the latest gate
to survivor 1's read registers. The three clock budgets are figures of
the one layout, judged by the clock report on extracted wires at ss
(section 6.1), so they hold for both grades. Like the targets, the power
goals are checked on sign-off's power figure less the 30 mW of the SRAM
allowance.


=========================
11. Freeze Record
=========================

The RTL is frozen at each release. Every later change to rtl/ is listed
below with its reason.

=======  ========  ==========================  ==========================================
Release  Commit    Files                       Reason
=======  ========  ==========================  ==========================================
1.0      8ca1196   every file                  RTL freeze with the synthesized, macro and
                                               die areas
1.1      981d6de   packet_builder.sv, as a     the running reception's telegram room is
                   patch on a copy (ECO 1)     kept free against answers and events
                                               (Design Review, row C9)
2.0      6199f8d   packet_builder.sv           ECO 1 folded into the sources, unchanged
                                               from release 1.1's patch
2.0      c57eb18   async_fifo.sv               one local gate per ingress storage word
                                               (parameter WORD_GATES), for clk_host idle
                                               power
2.0      c57eb18   host_bridge.sv              local gates on the core-side ingress word
                                               register and the host-side output data
2.0      c57eb18   control_registers.sv        local gate on DECIM, RX_GAP, TX_GAP and
                                               IRQ_ENABLE, opened by writes to 1 to 4
2.0      c57eb18   packet_parser.sv            local gates on the word register, the
                                               upload counters and the CONFIG_READ buffer
2.0      c57eb18   burst_scheduler.sv          local gate on the burst settings
2.0      c57eb18   packet_builder.sv           local gates on the output word with its
                                               sequence number, the telegram bytes and
                                               the reception counters
2.0      c57eb18   cic_decimator.sv            local gates on the low and high comb
                                               halves and the output register
2.0      c57eb18   capture.sv, sram_32x512.sv  local gates on the sample registers and on
                                               each capture buffer's macro clock, which
                                               the wrapper now takes apart from its
                                               read-data registers
2.0      c57eb18   detector.sv                 local gate on the per-burst job fields
2.0      c57eb18   control.sv, frontend.sv,    scan enable brought to the local gates,
                   decoder.sv,                 the LLR store's macro clock tied to its
                   fellhorn_mdm.sv             region clock
2.0      c57eb18   sram_32x512.sv,             the region-clock assertion starts at the
                   sram_32x256.sv,             second edge, because a reset asserted
                   sram_8x1024.sv              from the start acts only at the first
                                               edge in simulation (no function)
2.0      7e4c775   clock_controller.sv         assertions that each region's enable
                                               falls in the cycle after its last
                                               request (no function)
2.1      33d8466   control_registers.sv,       IRQ_STATUS and IRQ_ENABLE bit 3
                   control.sv,                 (DROPPED), set by a dropped pick or a
                   packet_parser.sv,           TELEGRAM cut by a host reset, as a patch
                   packet_builder.sv           on a copy made in metal alone (section 12)
3.0      0fbc524   control.sv,                 release 2.1's ECO folded into the sources,
                   control_registers.sv,       no other RTL change (section 13)
                   packet_builder.sv,
                   packet_parser.sv
=======  ========  ==========================  ==========================================

Release 4.0 changes no file in rtl/. The fast grade's trial found no
path too deep for 10.68 ns, so both grades are built from release 3.0's
RTL (section 14.2).


==================================
12. Release 2.1 Metal-Only ECO
==================================

12.1 Function
=============

Release 2.1 adds IRQ_STATUS bit 3 (DROPPED) to release 2.0, so that a
reception whose TELEGRAM is dropped ends with an interrupt. The bit is set
in every cycle in which the builder drops a pick for lack of room or while
the host side is in reset, and in the cycle in which a host reset cuts a
TELEGRAM. That is the dropped counter's increment condition before its
saturation test (packet_lost), so a drop at a count of 65,535 sets the bit
too. IRQ_ENABLE and IRQ_STATUS become 4 bits wide, a write with bit 4 or
above set stays BAD_PACKET, and mcu_irq takes bit 3 into its OR. The
Fellhorn-MDM Interface, sections 4, 6 and 9, and the control unit's
sections 2.2 and 2.4 change with it. Packets, report fields, events and
radio outputs are those of release 2.0.

12.2 Patch
==========

Release 2.0's sources, constraints and layout stay as they are. The RTL,
model, test and document changes are patches in eco/ that make applies to
a copy of the sources, and the copy is synthesized. The patch is computed
against release 2.0's final netlist: the changed endpoints are found by
simulation on random and structured patterns and by an exact compare of
every endpoint that the patch reaches, and the new logic is built from the
spare cell types alone (nand2, nor2, inv, a21oi, o21ai, mux2, buf and
dfrtp). An existing net is read only where its function is proved to be
the one needed. Where every load of an old net would move to one new net,
the old net's driver moves instead, so that the loads keep their wires.
The patch takes 13 cells in the eight hub groups.

The two registers are spare flops. IRQ_STATUS bit 3 is clocked from the
ungated control leaf of bits 0 to 2 and IRQ_ENABLE bit 3 from the
gate_config leaf of bits 0 to 2, below the leaf balance, so that both
arrive with their neighbours (Design Review, row E2). Their RESET_B joins
the synchronized core reset. Neither is on a scan chain, which leaves at
most 100 of about 420,700 stuck-at pin faults of the logic (0.024%)
without a scan path. No cell is added, removed, moved or resized, and the
filler cells stay.

12.3 Layout and frozen masks
============================

Only the masks below via3 may change. The changed nets are routed in a
scratch copy of the routed DEF in which every other net is special wiring,
with via3 blocked around the patch except at the changed nets' own via3
cuts, and with new wire kept to met1 to met3. Their wiring is then spliced
into release 2.0's DEF. A pin that leaves a net takes with it only the
branch that served it, down to the first shape on via3 or above. Antennas
on new wire may be mended by routing alone. The layout has no metal fill,
so none is redone. The layer comparison and sign-off's frozen check hold
via3, met4, via4 and met5 to release 2.0.

12.4 Targets
============

Every target of sections 10 and 6.4 stands. The ECO's own goals are no cell
added, removed, moved or resized and at most 100 nets rerouted, and its
[frozen] table keeps release 2.0's base layers, ports, pins, pin order,
outline and clock tree, with the two new sinks excepted.


====================================
13. Release 3.0 Compact Outline
====================================

13.1 Function
=============

Release 3.0 has the function of release 2.1. The patch of section 12,
which adds IRQ_STATUS and IRQ_ENABLE bit 3 (DROPPED), is folded into the
sources, and no other RTL changes (section 11). The two bits are ordinary
register bits beside bits 0 to 2 and ordinary flops on the scan chains,
where release 2.1 held them in spare flops without a scan path. The
clk_core chains hold 1,298 flops in one chain and 1,299 in each of the
other five, the clk_fe chain 1,125 and the clk_host chain 629. The ports,
packets and registers are those of release 2.1, as the Fellhorn-MDM
Interface gives them.

13.2 Layout
===========

The layout is new, on a compact outline of 2,262.74 x 1,411.68 um
(3.194 mm2) against the first outline's 4.646 mm2, at a utilization of
64.5% at the floorplan (section 7.1). The macros keep their sides,
orientations and rules, two soft blockages keep the gap between the
survivors and the channel between the LLR and telegram stores for
routing, and the hub fence stays at the core's centre, between the LLR
store and survivor 0 (section 7.2). Every edge keeps release 2.1's pin
order on shorter spans (section 7.3), and the grid is fed at 116 points
on the east and west edges (section 7.4).

The spare cells follow release 2.0's rule on the new core. It holds 140
groups, 16 in the hub fence, 116 on the 140 um grid and 8 added at the
core's edges, with 1,680 cells in 12,262 um2, and no row point lies more
than 99.7 um from a group. Each group has its own conb_1 tie, and the
spare flops' clocks are tied, so they stay off the chains. The hub
cluster grows from release 2.0's 8 groups to 16, with 16 mux2, 16 flops,
32 nand2 and 16 a21oi, because release 2.1's patch took 8 mux2, 2 flops,
2 nand2 and 1 a21oi from the eight hub groups and left no mux2 there.
Release 2.0 had 204 groups in all.

13.3 Clock
==========

The trunk is 1,632 um long, with a clkbuf_8 at the pin and clkbuf_16
stages at 35% of its length and at the hub (section 6.1). The region
balance gives the correlator region 2 delay stages and the transmit
region 3. On the routed layout (run 030) the gates read 1.27 to 1.40 ns,
the latest gate and far branch 3.42 ns, the insertion delay 3.49 ns and
the skew 0.33 ns, and 92.0% of the clk_core flops stand behind a
regional gate. Release 2.1 read 1.21 to 1.34 ns, 3.46 ns and 0.41 ns
(run 028).

13.4 Targets and power
======================

Every target of section 10 stands. Release 3.0 adds its own goals there,
a die of at most 3,200,000 um2, the two clock budgets of section 6.1,
and a reception and an idle power of at most 16.17 mW and 2.55 mW on
sign-off's power figure less 30 mW. The power goals leave almost no room
above release 2.1's own figures, while the new layout's clock tree can
add power in its trunk, its root padding, its hold buffers and its spread
leaves. The clock tree is therefore budgeted by tree and by unit against
run 028's breakdown at the clock stage (``make power-budget``), and the
trunk is lifted by resizing a stage before any is added (Design Review,
row D4).

13.5 Verification
=================

The fold was checked against release 2.1 up to release 4.0. At 082e6fc
``make fold-check`` shows rtl/ and tb/ equal, file for file, to release
2.1's patched copy. Release 4.1 changes the RTL and the run list for the
reset rules of the Interface document, sections 2.3, 5.3 and 8, so the
check is run at that commit and is not part of ``make checks``. ``make
cases-check`` compares the cases of every run with release 2.1's. Every
run equals release 2.1's, except that reset_host, overrun,
missing_jammed, config and telegram_room are extended, and each of these
five begins with exactly release 2.1's steps. ``make mutants-killed``
puts each of two one-line faults of the RTL into a copy and requires
the run that catches it to fail, telegram_room for a report's room test
inverted in the packet builder and missing_jammed for the combiner's
clear of combine_word_cycles at RX_START removed. With release 4.1's
cases both faults pass every run. ``make saturation`` proves on the RTL that a drop
at a saturated count sets IRQ_STATUS bit 3 (section 12.1). ``make
cases-cut`` stops the case generator when a timed host reset misses the
builder's REPORT, TELEGRAM or CONFIG state. ``make units`` compares the
decimator and the modulator with the model at every ratio d = 2 to 10.
Each of these checks has a fault target that shows it failing on a bad
input.


====================================
14. Release 4.0 Fast Grade
====================================

14.1 Function
=============

Release 4.0 adds the fast grade of section 2.4 to release 3.0 and keeps
its function, ports, packets and registers. Every count of clk_core
cycles is unchanged, among them the search of 76,064 cycles, the
combiner's 4 cycles per word and the retune gap of RX_GAP cycles. Only
the ratios of clk_core to the other clocks change, from 8.000 to 9.603
for clk_fe and from 2.438 to 2.926 for clk_host, so the symbol, the
window and the decimator's response take more core cycles (section 3.1)
and the gaps less time. At the reset gap the search still ends 3,936
cycles (0.042 ms) before the next window opens in the fast grade, and
the gap of 0.854 ms stays longer than the decimator's response of
0.420 ms (section 3.2).

14.2 Synthesis and layout
=========================

The RTL and release 3.0's outline, floorplan and scripts were first
tried at 10.68 ns, before any change (run 031). The trial placed a
netlist and read the worst paths at global route by unit and by class
(cell delay, fan-out, wire and detour), and each class was given its fix
before anything was changed. No path was too deep for the fast period.
The two one-cycle loops kept 0.60 ns (ACS recursion) and 0.79 ns
(CORDIC step) of slack, nearly every path near failing was of the
cell-delay class, and none was of the wire class. The decoder core
stays the hottest routing area of the layout (96.1% in release 3.0,
run 029).

The RTL is therefore unchanged. Synthesis maps at the standard grade's
period, which keeps the cell count under 48,000 and the standard grade's
power (section 8.2), and the layout is timed and repaired at the fast
grade's period. The one layout is signed off in each grade's
configuration at that grade's period.

14.3 Targets and power
======================

Every target of section 10 stands in both grades. The standard grade
keeps release 3.0's goals, which leave only 0.36 mW in reception and
0.05 mW in idle above release 3.0's figures at 78.0 MHz, on sign-off's
power figure less 30 mW (run 030). A fix for the fast period adds power
in the standard grade too, because both grades share one layout. No
flop is added for the fast grade, and the fast period is met by sizing
in the layout's repair (Design Review, row F3). The clock tree is
budgeted at the clock stage as in release 3.0 (section 13.4), and the
power of both grades on the final layout is compared by tree and unit
with release 3.0's breakdown (run 032).

14.4 Verification
=================

Each grade's bench runs its own cases, written by the generator at that
grade's three periods, with the host reset lags measured again at
10.68 ns (Fellhorn-MDM Testbench Cases, section 5). The fast grade's
sign-off configuration names its own case folder through its design
description, so its bench never reads the standard grade's cases. The
generator's reset check stops at the fast period on a lag that moves a
timed host reset off its packet, which a fault target shows.
