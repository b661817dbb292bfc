########################
Fellhorn-MDM Interface
########################

The ports of ``fellhorn_mdm`` form four interfaces. The RF transceiver
connects on the west edge, the host streams of the MCU subsystem on the
east edge, wake and interrupt on the north edge, and the core clock,
reset and test pins on the south edge. The host controls the block with
packets on the ingress stream, and every result comes back as a packet on
the egress stream. The design behind the ports is described in the
Fellhorn-MDM Specification.


=============
1. Ports
=============

Every port belongs to one interface and its name starts with that
interface's prefix. The table below lists the ports. The edge is the side
of the block on which the pin is placed. Every output is driven by a
register in the domain of its clock.

==================  ====  =====  ==========  =====  ==========================================
Port                Dir   Width  Clock       Edge   Function
==================  ====  =====  ==========  =====  ==========================================
clk_core            in    1                  south  core clock, 78.0 or 93.6 MHz by grade, scan_clk in shift mode
rst_core_n          in    1      async       south  core reset, active low
test_mode           in    1      static      south  1 in test, 0 in service
scan_en             in    1      scan_clk    south  scan shift enable
scan_in             in    8      per chain   south  scan chain inputs
scan_out            out   8      per chain   south  scan chain outputs (low until stitched)
clk_fe              in    1                  west   9.75 MHz front-end clock
rst_fe_n            in    1      async       west   front-end reset, active low
fe_rx_i             in    12     clk_fe      west   received I, two's complement
fe_rx_q             in    12     clk_fe      west   received Q, two's complement
fe_rx_valid         in    1      clk_fe      west   fe_rx_i and fe_rx_q valid
fe_tx_i             out   10     clk_fe      west   transmit I, two's complement
fe_tx_q             out   10     clk_fe      west   transmit Q, two's complement
fe_tx_valid         out   1      clk_fe      west   fe_tx_i and fe_tx_q valid
fe_rx_on            out   1      clk_fe      west   receiver on
fe_tx_on            out   1      clk_fe      west   transmitter on
fe_channel          out   8      clk_fe      west   channel of the next hop
fe_retune           out   1      clk_fe      west   one-cycle request to tune to fe_channel
clk_host            in    1                  east   32 MHz host clock
rst_host_n          in    1      async       east   host reset, active low
host_s_axis_tdata   in    32     clk_host    east   ingress stream data
host_s_axis_tvalid  in    1      clk_host    east   ingress stream valid
host_s_axis_tlast   in    1      clk_host    east   last word of an ingress packet
host_s_axis_tready  out   1      clk_host    east   ingress stream ready
host_m_axis_tdata   out   32     clk_host    east   egress stream data
host_m_axis_tvalid  out   1      clk_host    east   egress stream valid
host_m_axis_tlast   out   1      clk_host    east   last word of an egress packet
host_m_axis_tready  in    1      clk_host    east   egress stream ready
mcu_wake            out   1      clk_core    north  wake request to the MCU subsystem
mcu_irq             out   1      clk_core    north  interrupt to the MCU subsystem
==================  ====  =====  ==========  =====  ==========================================

The ports are timed against the budgets below, counted from the mean
clock arrival at the port registers, with a minimum delay of zero. The
scan budgets are 20% of the chain's clock period.

==========================  =================  ==============  ===============
Interface                   Clock              Input delay     Output delay
==========================  =================  ==============  ===============
fe_*                        clk_fe             46 ns           46 ns
host_*                      clk_host           15 ns           15 ns
mcu_wake, mcu_irq           clk_core                           6.4 ns
scan_in, scan_out 0 to 5    clk_core           2.564 ns [1]_   2.564 ns [1]_
scan_in, scan_out 6         clk_fe             20.5 ns         20.5 ns
scan_in, scan_out 7         clk_host           6.25 ns         6.25 ns
scan_en                     clk_core           2.564 ns [1]_
==========================  =================  ==============  ===============

.. [1] Standard grade. The fast grade's clk_core budgets are 2.136 ns,
   20% of its 10.68 ns period. Every other budget is the same in both
   grades.

In the shift mode the clk_core budgets count from scan_clk, and chains 0
to 5 get 8.0 ns, 20% of its 40 ns period. The scan_en budget serves the
layout flow only, because sign-off holds scan_en and test_mode constant in
each mode. The reset
pins and test_mode are asynchronous, and their paths are bounded to
10.0 ns in both grades, below the fast grade's core period, with no
hold check. Every input is taken to be driven by a
sky130_fd_sc_hd__buf_4 and every output to drive 0.020 pF.


=================================
2. Front-End Interface
=================================

2.1 Receive samples
===================

A sample pair is taken on each rising edge of clk_fe with fe_rx_valid
high. The decimator advances on valid inputs only and delivers one sample
every 2^d valid inputs, where d is the DECIM register. The scheduler counts
time in clk_core cycles, so the transceiver must assert fe_rx_valid in
every clk_fe cycle while fe_rx_on is high. Samples are not captured while
the front end or the core is in reset. The decimation phase counts valid
inputs from the front-end reset, and the first four decimated samples
after that reset, or after a change of d, carry the filter's settling.
The first input taken after a front-end reset is the one at the third
rising edge of clk_fe after rst_fe_n rises.

2.2 Transmit samples
====================

While a burst is sent, the front end drives one 10-bit I/Q pair in every
clk_fe cycle with fe_tx_valid high. A burst lasts 84 symbol periods of
2^(d+2) clk_fe cycles. The first period ramps the amplitude up, the next
80 carry the burst bits, and the amplitude ramps down in the last of the
three periods that follow. fe_tx_valid is
high for exactly 84 x 2^(d+2) cycles per burst (344,064 at d = 10) and
only while fe_tx_on is high. Outside a burst fe_tx_i and fe_tx_q are
zero. The modulator tables are given in the Front End section.

2.3 Radio control
=================

fe_channel holds the channel of the next hop, and fe_retune pulses for
one cycle when the radio is to tune to it. fe_channel takes a new value
only in the cycle of the fe_retune pulse for that hop and holds until the
next pulse, so the radio can take the channel with the pulse. fe_rx_on
and fe_tx_on change as given in section 5. During and after a front-end
reset the outputs are fe_channel = 0, fe_rx_on = 0, fe_tx_on = 0 and
fe_retune = 0. A core reset forces fe_rx_on, fe_tx_on, fe_retune and
fe_tx_valid low within three clk_fe cycles and leaves fe_channel as it
was.


============================
3. Host Streams
============================

3.1 Framing
===========

Both streams are 32-bit AXI4-Stream. A word moves on a rising edge of
clk_host with tvalid and tready high, and tlast marks the last word of a
packet. Every packet starts with a header word, shown below.

=========  ======  ==============================================================
Bits       Field   Meaning
=========  ======  ==============================================================
31:24      type    packet type
23:16      arg     argument of the type, ignored on ingress except in
                   TELEGRAM_UPLOAD
15:8       seq     running count of egress packets written to the egress FIFO,
                   0 after core reset, dropped packets take no number,
                   ignored on ingress
7:0        count   number of payload words that follow an egress header,
                   ignored on ingress, where tlast delimits the packet
=========  ======  ==============================================================

3.2 Packet types
================

The packet types are listed below. L is the telegram length in bytes
(1 to 84) and N the number of bursts (1 to 255).

======  ====  ================  ==========  ================================================
Type    Dir   Name              arg         Payload
======  ====  ================  ==========  ================================================
0x01    in    CONFIG_WRITE      0           any number of {reg[7:0], value[23:0]}, applied
                                            in order
0x02    in    CONFIG_READ       0           any number of {reg[7:0], 24'b0}, answered by
                                            one CONFIG_DATA packet
0x03    in    TELEGRAM_UPLOAD   L           ceil(L/4) words of telegram bytes
0x04    in    RX_START          0           {N[7:0], L[7:0], channel_base[7:0],
                                            hop_step[7:0]}
0x05    in    TX_START          0           {N[7:0], 8'b0, channel_base[7:0],
                                            hop_step[7:0]}, sends the uploaded telegram
0x82    out   CONFIG_DATA       0           one {reg[7:0], value[23:0]} per register asked,
                                            in the order asked
0x83    out   BURST_REPORT      k           seven words, section 3.3
0x84    out   TELEGRAM          L           {bursts_received[7:0], bursts_erased[7:0],
                                            16'b0}, then ceil(L/4) words of bytes
0x85    out   EVENT             code        none
======  ====  ================  ==========  ================================================

Telegram bytes are packed four to a word in both directions. Byte i sits
in bits 8 (i mod 4) + 7 down to 8 (i mod 4) of payload word i / 4, and the
unused bytes of the last word are zero. Within a byte the first bit on air
is bit 7.

3.3 Burst report
================

Every burst k of a reception yields one BURST_REPORT with arg = k, unless
it is dropped for lack of room. Its payload words are given below.

====  =======  ======================================================================
Word  Bits     Field
====  =======  ======================================================================
P0    31       found, the sorter's best metric passed the detection threshold
P0    30       jammed, the detector's jam test failed
P0    29       erased, the burst added nothing to the LLR store
P0    28       overrun, no buffer was free when the window opened
P0    27:24    zero
P0    23:16    channel of the burst
P0    15:0     dropped, packets dropped for lack of room (section 7) or during a
               host reset since the previous report was written (saturating at
               65,535)
P1-4  31:14    candidate metric, 18 bits unsigned, saturating
P1-4  13:7     candidate offset o (0 to 95), pilot start at window sample 2 o
P1-4  6:1      candidate bin b (0 to 63), frequency (b - 32) x 512 phase units per
               symbol
P1-4  0        zero
P5    31:16    phase at the pilot start, unsigned, full circle = 2^16
P5    15:0     frequency, signed, phase units per symbol
P6    31:14    search_cycles, clk_core cycles from the window's 512th sample to the
               sorter's result, saturating, zero for an overrun
P6    13:8     zero
P6    7:0      combine_word_cycles, largest cycles spent on one LLR word since
               RX_START
====  =======  ======================================================================

P1 to P4 hold the four best candidates in rank order and are zero where
the search found fewer. Candidates are ranked by the key {metric,
63 - bin, 95 - offset}, larger first, so no two rank equal. P5 is zero when
the burst was not found or overran. For a jammed burst P5 holds the phase
and frequency that it would have been demodulated with. For an overrun
burst found, jammed and every candidate are zero and erased is 1. A burst
that is not found or jammed is erased.

3.4 Telegram
============

After the last burst of a reception has been combined and reported, the
decoder runs and one TELEGRAM packet carries the decoded bytes with
arg = L. Its first payload word holds bursts_received, the number of
bursts that were not erased, and bursts_erased, the number of bursts
erased, counted whether or not their reports were dropped. A reception
aborted by a reset sends no telegram.

3.5 Events
==========

An EVENT carries its code in arg and has no payload. The codes are listed
below.

======  ==================  ============================================================
Code    Name                Cause
======  ==================  ============================================================
0x01    TX_DONE             the last burst of a transmission has been sent
0x02    UPLOAD_REJECTED     a TELEGRAM_UPLOAD arrived while a transmission was running
0x03    START_REJECTED      an RX_START or TX_START while a reception or transmission
                            was running, or a TX_START with no valid telegram
0x04    BAD_PACKET          unknown type, wrong length, or a bad register or value
0x05    FE_RESET_ABORT      a front-end reset aborted a reception or transmission
======  ==================  ============================================================

3.6 Ingress errors
==================

An ingress packet is checked as it arrives and yields at most one
BAD_PACKET event. The cases are:

* An unknown type. The packet is discarded up to its tlast.
* An RX_START or TX_START whose payload is not one word, or a
  TELEGRAM_UPLOAD whose payload is not ceil(L/4) words or whose L is 0 or
  above 84. Nothing of the packet is applied, and a wrong-length upload
  leaves no valid telegram.
* A CONFIG_WRITE word with an unknown register, a read-only register or a
  value outside the register's range. That word is not applied, the other
  words of the packet are.
* An RX_START with N or L of 0, or L above 84, and a TX_START with N of 0.
  The start is not taken.
* A CONFIG_READ that asks for more than 16 registers. It is not answered.

A CONFIG_READ of an unknown register is not an error and returns 0 for
that register. A CONFIG_WRITE or CONFIG_READ whose header is its only word
is legal and does nothing, except that the CONFIG_READ is answered by a
CONFIG_DATA packet with count 0. A TELEGRAM_UPLOAD whose header is its
only word is BAD_PACKET and leaves the stored telegram as it was.


==================
4. Registers
==================

Registers are 24 bits wide as seen in CONFIG_WRITE and CONFIG_READ, and
unused upper bits read as zero. The table below lists them.

======  ================  ==========  ====  ========  =============================================
Addr    Name              Region      Bits  Reset     Meaning
======  ================  ==========  ====  ========  =============================================
0x00    ID                control     24    0x4D444D  read only, "MDM"
0x01    DECIM             control     4     10        decimation exponent d, 2 to 10
0x02    RX_GAP            control     17    80000     retune gap before each receive window,
                                                      clk_core cycles, at least 64
0x03    TX_GAP            control     17    80000     retune gap before each transmit burst,
                                                      clk_core cycles, at least 64
0x04    IRQ_ENABLE        control     4     0         [0] telegram, [1] event, [2] report,
                                                      [3] dropped
0x05    IRQ_STATUS        control     4     0         same bits, set as section 6 gives, write
                                                      1 to clear
0x10    SEARCH_FIRST      correlator  6     0         first bin searched
0x11    SEARCH_COUNT      correlator  7     64        bins searched, 1 to 64, none above bin 63
0x12    DETECT_THRESHOLD  correlator  8     12        found if 4 best count >= threshold sum
0x20    JAM_THRESHOLD     detector    8     32        jam limit in sixteenths of the pilot's mean
                                                      magnitude, 0 turns the jam test off
0x21    LLR_SHIFT         detector    4     13        right shift of the matched-filter output
0x22    TRACK_GAIN        detector    3     1         phase tracker gain 2^-g
======  ================  ==========  ====  ========  =============================================

In DETECT_THRESHOLD, best is the largest metric of the search, count the
number of metrics in the search and sum their sum. A write with a value
outside the range given (for example DECIM = 11 or RX_GAP = 63), or with
bits set above the register's width, is not applied and raises
BAD_PACKET. A write to IRQ_STATUS clears the bits written as 1.


=================
5. Scheduling
=================

5.1 Reception
=============

An RX_START with N bursts, length L, channel base and hop step starts a
reception. Burst k uses channel (base + k step) mod 256. The events at the
ports are:

#. fe_channel is set to the channel of burst 0 and fe_rx_on rises, both
   with one pulse of fe_retune. The LLR store is cleared for L.
#. Window k opens RX_GAP clk_core cycles after its retune was passed to
   the front end, two to three clk_fe cycles before the fe_retune pulse
   at the pin. The window takes the next 512 decimated samples that
   reach capture.
#. When window k closes at its 512th sample and k < N - 1, fe_channel is
   set to the channel of burst k + 1 with a pulse of fe_retune, and
   window k + 1 follows as in step 2. When the last window closes,
   fe_rx_on falls without a retune.
#. The BURST_REPORT of each burst follows its search, detection and
   combining, in burst order.
#. When all N reports have been written or dropped, the decoder runs and
   the TELEGRAM packet follows. With a ready host the TELEGRAM's last word
   leaves the block at most 1,713 clk_core cycles after that of the last
   BURST_REPORT.

Control sends radio updates at least 64 clk_core cycles apart, so changes
at the pins are at least six clk_fe cycles apart, and closer changes are
merged into one.

5.2 Transmission
================

A TX_START with N bursts, channel base and hop step sends the telegram
last uploaded. The telegram is first encoded into the store. Then for
each burst k, fe_channel is set to the channel of burst k with a pulse of
fe_retune. TX_GAP clk_core cycles after that retune was passed to the
front end, fe_tx_on rises, the burst's samples follow with fe_tx_valid,
and fe_tx_on falls after its last sample. After the last burst an EVENT
TX_DONE is sent. The burst bits follow the coding and interleaving rules
of section 10 and the Transmit section.

5.3 Start rules
===============

A reception and a transmission never overlap. A reception runs from its
accepted RX_START until its TELEGRAM packet has been written or dropped.
A transmission runs from its accepted TX_START until TX_DONE. A schedule
aborted by a front-end reset runs until its FE_RESET_ABORT event. An RX_START
or TX_START that arrives while either runs is not taken and yields
START_REJECTED, and the running schedule goes on unchanged. A TX_START
with no valid uploaded telegram also yields START_REJECTED. A start
packet of the wrong length or with a bad field is BAD_PACKET, even while a
schedule runs. A schedule started while the front-end reset is asserted
goes on, and its first retune is sent 64 clk_core cycles after that reset ends, once the front end's synchronizers have filled. The stored
telegram becomes invalid when the payload of a new upload starts and valid
again when that upload ends whole, so a cut or wrong-length upload leaves
no telegram to send. A valid telegram can be sent more than once.


===================================
6. Interrupt and Wake
===================================

IRQ_STATUS bit 0 is set when a TELEGRAM packet, bit 1 when an EVENT and
bit 2 when a BURST_REPORT is written to the egress FIFO. A dropped packet
sets bit 3 (DROPPED) only. Bit 3 is set in every cycle in which a packet
is dropped for lack of room or while the host side is in reset, and in
the cycle in which a host reset cuts a TELEGRAM. A report cut by a host
reset is picked again and dropped, so it sets bit 3 as well. Bit 3 is set
whether or not the dropped count of the next report has saturated at
65,535. A bit set in the same cycle as a write that clears it stays set.
Both outputs are registered on clk_core:

* mcu_irq is high while any of the four bits of IRQ_STATUS and
  IRQ_ENABLE is set in both.
* mcu_wake is high while the egress FIFO holds a word, as seen from the
  core side, or while mcu_irq would be high.

Because the core side sees the FIFO's read pointer through a
synchronizer, mcu_wake can stay high for a few cycles after the host has
read the last word.

clk_host may be stopped while mcu_wake is low. A packet written meanwhile
raises mcu_wake and waits in the egress FIFO.


======================================
7. Egress FIFO and Packet Order
======================================

The egress FIFO holds 64 words of data and tlast. A packet is written
whole or not at all, with the free space checked before its first word.
While a reception runs, the room of its TELEGRAM packet, 2 + ceil(L/4)
words, is reserved. A BURST_REPORT (8 words with its header), a
CONFIG_DATA answer (1 + registers asked) or an EVENT (1 word) is then
written only if the space left after it still holds that room. The
TELEGRAM packet needs only its own length, and so does every packet
outside a reception. Section 9 gives the exact start and end of the
reservation. A packet that does not fit is dropped and counted, and the
count is carried in the dropped field of the next report that is written.
No packet waits for room, and the receive path never waits for the host.
Control sees the host's reads through a synchronizer, about three
clk_core cycles late, so the free space that it checks is never more than
the true free space and can be a few words less.

When several packets are ready in the same cycle they are written in the
order CONFIG_DATA, TELEGRAM, BURST_REPORT, EVENT. Packets are never
interleaved on the egress stream. Pending events are written in the order
of their codes, lowest first, and an event that is raised again before its
first instance has been written yields one EVENT packet only. A packet
whose header has been written is completed before the next one starts.

Release 1.0 reserved the room against reports only, and CONFIG_DATA and
EVENT packets needed only their own length.


=============================
8. Reset Behaviour
=============================

Each reset pin is asserted asynchronously and released through two flops
of its own clock, so the logic leaves reset on the second rising edge after
the pin rises. Each reset pin must stay low for at least one cycle of its
own clock. The host bridge is held in reset while either rst_core_n or
rst_host_n is low, and host_s_axis_tready and host_m_axis_tvalid can rise
no earlier than the third rising edge of clk_host after both pins are
high. No port accepts a transfer while the logic behind it is in reset.
The table below gives what each reset alone shows at the ports.

==============  ================================================================
Reset           Seen at the ports
==============  ================================================================
rst_core_n      host_s_axis_tready and host_m_axis_tvalid are low from the
                assertion until the bridge is out of reset.
                fe_rx_on, fe_tx_on and fe_tx_valid fall within three clk_fe
                cycles. mcu_irq and mcu_wake are low. Registers return to their
                reset values, an uploaded telegram is lost, and egress seq
                restarts at 0. Both FIFOs are emptied.
rst_host_n      host_s_axis_tready and host_m_axis_tvalid are low until the host
                side is out of reset. Both FIFOs are emptied, the packet that the
                core was reading or writing is abandoned, and the receive and
                transmit schedules go on without waiting. A report, telegram or
                event that control picks during the flush, from the second
                clk_core edge after rst_host_n falls until the second edge after
                the host side leaves reset, is dropped and counted, and so is a
                report or telegram that the reset cut. One picked before the
                flush is lost with the FIFO's contents, uncounted, and one
                picked after it is written. A cut CONFIG_DATA answer is lost
                with its request.
rst_fe_n        fe_* outputs are low and fe_channel is 0. Received samples are
                ignored. A reception whose windows are not all closed, or a
                transmission before its last burst has ended, is aborted. The
                reports of the bursts already captured are still sent, then
                EVENT FE_RESET_ABORT, and no telegram follows. A reception whose
                last window has closed is not affected and its telegram is
                sent. The host streams are not affected.
==============  ================================================================

A packet that a core reset cuts is completed at the host side once the
bridge is out of reset. The rest of a cut ingress packet is accepted and
discarded up to and including its tlast word. A cut egress packet is
closed with one all-zero word with tlast high, so its header count does
not match and the host can discard it. After a host reset the host side
starts with no packet open in either direction.

A transfer offered in the first cycle in which tready is high again is
accepted and handled as the first word of a packet, unless it is the rest
of a packet cut by a core reset.


==========================================
9. Requests that Meet on One Resource
==========================================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=================================  =============================================================
Case                               Outcome
=================================  =============================================================
two LLR updates to one store word  Strictly sequential read, add and write, one LLR after the
                                   other, so back-to-back updates to one word both count.
upload against transmit reads of   An upload that arrives while a transmission is running is
the telegram store                 discarded whole and reported with UPLOAD_REJECTED, and the
                                   telegram being sent is unchanged. Configuration packets
                                   still pass. Encoding and sending start only after TX_START,
                                   and an upload during a reception is accepted.
configuration write against a      The register takes the new value at once and reads it back
running region                     at once. It takes effect at the region's next use. A running
                                   search keeps the bins that it took from SEARCH_FIRST and
                                   SEARCH_COUNT at its start, and its found test uses the
                                   DETECT_THRESHOLD value at its end. A burst in the detector
                                   keeps the values of 0x20 to 0x22 that it took with its job.
                                   RX_GAP and TX_GAP apply from the next gap, DECIM from the
                                   next reception or transmission.
reports, answers and events        Room rule and priority of section 7. The room is reserved
against the telegram's room in     from the reception's start pulse, one or two clk_core cycles
the egress FIFO                    after its RX_START is accepted, until its TELEGRAM packet is
                                   picked for writing, whether it is then written or dropped.
                                   The reservation also ends when the reception ends in
                                   FE_RESET_ABORT, and at a core reset. An answer or event
                                   picked before the start pulse needs only its own length.
                                   Words already in the FIFO at the start pulse hold their
                                   space until the host reads them, so the telegram can still be
                                   dropped if the host leaves them unread. A dropped answer
                                   completes its CONFIG_READ as a written one does, and the
                                   parser goes on with the next ingress packet. The host sees
                                   such drops only in the dropped field of the next report
                                   written, so a drop after a reception's last report is carried
                                   by the first report of the next reception. No order of host
                                   reads, stalls and resets blocks the stream for good, because
                                   no packet waits for room, the reservation always ends, and
                                   the largest need, 17 + 23 = 40 words (a 16-register answer
                                   beside the room of an 84-byte telegram), is below the 64
                                   words of the FIFO. A host that reads the stream therefore
                                   always gets packets through.
capture against a held buffer      Capture never writes a held buffer. A window that opens with
                                   no free buffer stores nothing, and its burst is reported
                                   with overrun, erased and zero candidates.
CONFIG_READ of an unknown          Returns the register address with value 0, no event.
register
two START packets                  The second is rejected with START_REJECTED while the first
                                   runs, whatever the two types.
start against a front-end reset    The order is free. A start that control takes before it
                                   sees the reset is aborted with FE_RESET_ABORT, and one taken
                                   after goes on as in section 5.3.
IRQ_STATUS clear against a set     The bit stays set. This holds for bit 3 against a drop as
in one cycle                       for bits 0 to 2 against a written packet.
=================================  =============================================================


========================================
10. Air Interface Conventions
========================================

The conventions below fix the samples and bits at the front-end ports. The
unit sections give the same rules in the detail that the units need.

========================================  ==================================================
Item                                      Rule
========================================  ==================================================
burst                                     80 symbols, pilot x_0 to x_35, then 44 data bits
pilot                                     x_0 to x_35 are bits 35 down to 0 of 36'hE4B1D287A
precoding                                 a_n = 1 - 2 (x_n xor x_(n-1)), x_(-1) = 0,
                                          a_n = +1 advances the phase by +pi/2
telegram bits                             u_(8i+k) = bit 7 - k of byte i, six zero tail bits
encoder                                   K = 7, rate 1/3, generators 0o133, 0o171, 0o165
interleaver                               pi(n) = ((n mod C) x 2053) mod C
data bit j of burst k                     coded bit c[pi(44 k + j)], j = 0 to 43
decimated sample                          signed 16-bit I and Q
========================================  ==================================================
