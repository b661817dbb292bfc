#######
Control
#######

Control is the only clk_core logic outside the five regions. It parses
the ingress packets, applies configuration writes, answers configuration
reads, runs the receive and transmit schedules, builds the egress packets
and computes the five region enables. The host bridge beside it carries
the two host streams across the clock boundary. Control stays small
because its flops are not gated: it holds its own five registers, the
packet and schedule state, and pointers, while every region register and
the egress FIFO storage sit behind a regional gate.

The modules are listed below.

=====================  ==========  ==================================================
Module                 Clock       Contents
=====================  ==========  ==================================================
control                clk_core    wiring of the five modules below
packet_parser          clk_core    ingress word register, checks, CONFIG_READ list,
                                   upload writes, start commands
packet_builder         clk_core    output word register, room rule, priority, seq,
                                   drop count, event flags, reception counters
control_registers      clk_core    DECIM, RX_GAP, TX_GAP, IRQ_ENABLE, IRQ_STATUS,
                                   read mux, mcu_irq, mcu_wake
burst_scheduler        clk_core    receive and transmit schedules, radio control
                                   toggle, front-end reset abort
clock_controller       clk_core    five enable registers, edge flags
host_bridge            both        read registers and reset handling of both
                                   streams, host reset synchronizer
async_fifo             both        Gray-pointer FIFO, 33 bits, release pointer
=====================  ==========  ==================================================

The packet formats, the register table and the behaviour at the ports
are given in the Fellhorn-MDM Interface. The port-level reference model
is ``fellhorn.modem`` in the model package.


====================
1. Packet parser
====================

1.1 Word path
=============

The parser takes one ingress word at a time into a word register and
keeps it there until the word has been applied. A new word is taken only
when the register is empty, so the parser accepts at most one word every
two cycles, which is faster than the 32 MHz host stream. The register
address of a payload word is checked as the word leaves the FIFO, and the
verdict is registered with the word.

1.2 Checks
==========

A payload word of CONFIG_WRITE is applied only if its register is known
and writable and its value is in range. The checks are given below. Every
bit above a register's width must be zero.

=========  =================  ==============================
Address    Register           Accepted values
=========  =================  ==============================
0x01       DECIM              2 to 10
0x02       RX_GAP             64 to 131,071
0x03       TX_GAP             64 to 131,071
0x04       IRQ_ENABLE         0 to 15
0x05       IRQ_STATUS         0 to 15 (bits written as 1 clear)
0x10       SEARCH_FIRST       0 to 63
0x11       SEARCH_COUNT       1 to 64
0x12       DETECT_THRESHOLD   0 to 255
0x20       JAM_THRESHOLD      0 to 255
0x21       LLR_SHIFT          0 to 15
0x22       TRACK_GAIN         0 to 7
=========  =================  ==============================

Any other word (ID, an unknown address or a value out of range) is
skipped. The packet then yields one BAD_PACKET event at its tlast, and
its other words are applied in order.

The parser raises BAD_PACKET at once, and discards the rest of the packet
up to its tlast, in these cases:

* an unknown type,
* a TELEGRAM_UPLOAD with L of 0 or above 84, or with no payload,
* a TELEGRAM_UPLOAD with more than ceil(L/4) payload words (at the first
  extra word),
* an RX_START or TX_START with no payload or more than one payload word,
* an RX_START with N = 0, L = 0 or L above 84, a TX_START with N = 0.

A TELEGRAM_UPLOAD with fewer than ceil(L/4) payload words is BAD_PACKET
at its tlast. A CONFIG_READ that asks for more than 16 registers is
BAD_PACKET at its tlast and is not answered. The arg, seq and count
fields of an ingress header are ignored except the arg of TELEGRAM_UPLOAD,
and so are the low 24 bits of a CONFIG_READ word and the second byte of
the TX_START word.

1.3 Rejections
==============

An upload with L of 0 or above 84, or with no payload, is BAD_PACKET
even while a transmission runs. Any other TELEGRAM_UPLOAD that arrives
during a transmission is discarded whole and raises UPLOAD_REJECTED,
whatever its payload length. A well-formed RX_START or TX_START
while a reception or transmission runs, or a TX_START with no valid
telegram, raises START_REJECTED. The length checks of section 1.2 come
first, so a malformed start is BAD_PACKET even while a schedule runs.

1.4 Configuration writes
========================

A control register is written in the cycle the word is seen. A region
register is written over the configuration bus (cfg_write, cfg_addr,
cfg_wdata). The parser requests the target region's clock and holds the
word until that region's enable register is 1, then asserts cfg_write for
one cycle, so the region always takes the write on an edge of its own
clock. cfg_addr and cfg_wdata come straight from the word register.

1.5 Telegram upload
===================

The bytes of an upload are written to the telegram store one per cycle
(store_write, store_address, store_data), byte i to address i, in the
order of the payload. Each write waits, like a configuration write,
until the transmit enable is 1. Bytes beyond L in the last word are not
written.

The stored telegram is marked invalid when the payload of an accepted
upload starts, and valid with length L when that upload ends with exactly
ceil(L/4) payload words. An upload cut by a reset or ended with the wrong
length leaves no valid telegram, although the bytes already received
stay in the store. An upload whose header is its only word writes
nothing and leaves the old telegram valid.

1.6 Configuration reads
=======================

The register addresses of a CONFIG_READ are kept in a 16-entry list.
After the packet's tlast the parser stops taking ingress words until the
builder has answered or dropped the CONFIG_DATA packet. The values are
read when the answer is built, from control's own registers and from the
register outputs of the correlator and detector regions. An unknown
address returns 0.


====================
2. Packet builder
====================

2.1 Choice and room
===================

The builder writes one packet at a time into the egress FIFO, one word
per cycle. When it is idle and its output register is empty, it looks at
the sources below in this order and takes the first that is ready.

==========  =============================================  =====================
Packet      Ready when                                     Room needed (words)
==========  =============================================  =====================
CONFIG_DATA the parser holds a complete CONFIG_READ        1 + registers asked
                                                           + R
TELEGRAM    the decoder offers a byte (byte_valid)         2 + ceil(L/4)
BURST       the detector offers a result and the decoder   8 + 2 + ceil(L/4)
REPORT      has combined more bursts than were reported
EVENT       an event flag is set                           1 + R
==========  =============================================  =====================

L is the length of the running reception. R is the telegram's room,
2 + ceil(L/4), while the register telegram_owed is set, and 0 otherwise.
telegram_owed is set by rx_start and cleared when a telegram is picked
(written or dropped), by FE_RESET_ABORT and by the core reset. Release
1.0 has no telegram_owed and takes R as 0. The free space is the FIFO
depth less the words between the write pointer and the read pointer as
last seen through the synchronizer, so it is never more than the true
free space. A packet whose room is not free is dropped at once: a
CONFIG_DATA answer is discarded, a report's result is taken from the
detector and discarded, a telegram's bytes are taken from the decoder
and discarded, and an event flag is cleared. Each drop adds one to the
16-bit saturating drop count.

The report's condition on the decoder makes a burst's report follow its
combining, so that combine_word_cycles in P6 includes that burst.

2.2 Words
=========

The seq field is an 8-bit count of packets written, taken when the
header is written and cleared only by the core reset. The channel in P0
of report k is base + k * step modulo 256, kept by an adder that starts
at base at rx_start. The drop count is placed in P0 and cleared in the
cycle P0 is written. P5 and P1 to P4 are passed from the detector as
they are. The telegram's status word counts the results taken since
rx_start, written or dropped: bursts_erased counts those with
result_erased and bursts_received the others.

Telegram bytes are packed into words as they arrive. A word is written
after its fourth byte, and the last word, with zeros above byte L - 1,
after byte L - 1 with tlast.

2.3 Events
==========

Each of the five event codes has one flag. A flag is set by its cause and
cleared when its EVENT is written or dropped. When several flags are set,
the lowest code goes first. A cause that repeats before its EVENT has
left is merged into the flag, so it yields one EVENT.

2.4 Interrupt status
====================

IRQ_STATUS bit 0 is set in the cycle the last word of a TELEGRAM is
taken, bit 1 when an EVENT is written and bit 2 when the last word of a
report is taken. Bit 3 is set in every cycle in which the builder drops a
pick (packet_drop) or the flush cuts a TELEGRAM. That is the dropped
counter's increment condition before its saturation test, so a drop at a
count of 65,535 still sets the bit. mcu_irq and mcu_wake are registered
once more.
mcu_wake counts the egress FIFO as holding a word while its free space,
as seen by control, is below 64.


====================
3. Scheduler
====================

3.1 Reception
=============

RX_START latches N, L, base and step, and latches DECIM for the front
end. The schedule is given below as the scheduler runs it.

#. rx_start is asserted to the detector and the decoder in a cycle where
   both their enables are 1. In the same cycle fe_rx_on is set and a
   retune to channel base is requested.
#. The gap counter starts when the retune has been passed to the front
   end and counts RX_GAP cycles. window_open is then asserted in the
   first cycle with the capture enable at 1, which is the next cycle
   during a reception.
#. When window k closes and k < N - 1, the channel advances by step and
   a retune is requested, and step 2 follows. When the last window closes,
   fe_rx_on is cleared.
#. When bursts_combined equals N and N results have been taken by the
   builder, decode_start is asserted in a cycle with the decoder enable
   at 1.
#. The reception ends at decode_done.

3.2 Transmission
================

TX_START latches N, base and step and the DECIM value. encode_start is
asserted with the telegram length in a cycle with the transmit enable at
1. After encode_done, for each burst k the channel is set, a retune is
requested, TX_GAP cycles are counted from its publication, and then
burst_start with burst_index = k and fe_tx_on = 1 are asserted together.
burst_done clears fe_tx_on. After the last burst_done a TX_DONE event is
raised.

3.3 Radio control
=================

The front end sees ctl_channel, ctl_rx_on, ctl_tx_on, ctl_decim and
ctl_retune as registered copies, qualified by the single toggle
ctl_toggle. The copies are updated, and ctl_toggle inverted, when any of
the first four differs from the scheduler's value or a retune is pending.
ctl_retune is loaded with the pending retune in every update, so it is 1
exactly in the updates that carry a retune and travels with the fields.
The front end takes ctl_channel only from an update with ctl_retune high,
so after a front-end reset fe_channel stays 0 until the next retune.

After an update the next one waits 64 cycles, about eight clk_fe cycles,
so that the front end's synchronizer never sees two toggles merge.
Changes within that time are merged into one update. Updates are held
while the front end is in reset, and one update is sent 63 cycles after
control sees the reset end, so that the front end takes the current
values again. The front end ignores the toggle until its synchronizer has
filled, three clk_fe edges after its own reset ends, and an update sent
earlier, with the retune of a schedule started during the reset, would be
lost. The same wait follows a core reset, which control sees as a
front-end reset for its first two cycles, so the first update comes at
least 65 cycles after the core reset ends (694 ns in the fast grade).
The front end's own wait ends at most five clk_fe edges (513 ns) after
that release.

3.4 Front-end reset
===================

The front-end reset reaches control through a two-flop synchronizer.
Its rising edge aborts a reception that is still in steps 1 to 3 of
section 3.1, or a transmission before its last burst_done. A burst_lost
from transmit while a burst is sent aborts the transmission in the same
way, and whichever of the two arrives second finds the scheduler already
draining, so one abort yields one event. fe_rx_on and fe_tx_on are
cleared at once, a pending retune is cancelled, and no further window,
retune, burst or decode is started. An encode_done that arrives during
the drain is ignored. The scheduler then waits until capture holds no
open window, no capture job is waiting and the correlator, detector,
decoder and transmit regions are not busy, so that the bursts already
captured are reported, and then raises FE_RESET_ABORT and returns to
idle. Capture drops a window that is open when the reset starts at its
first edge with the synchronized reset high (Capture section, section
2), so that window yields no report and FE_RESET_ABORT follows the drop.
A schedule started while the front-end reset is asserted is not aborted.
Its first retune is published with the update that follows the reset
(section 3.3), and its gap is counted from there.


=======================
4. Clock controller
=======================

Each region enable is a register whose output drives the GATE pin of
its clock gate with no logic between. The register is loaded every
cycle with the condition below, so the region's clock ticks at edge
t + 1 if the condition held in the cycle before edge t.

==========  ================================================================
Region      Next enable
==========  ================================================================
capture     capture busy, correlator busy, detector busy, a reception in
            progress, or a window_open waiting
correlator  correlator busy, cap_job_valid, or a configuration write to
            0x10 to 0x12 waiting
detector    detector busy, job_valid, a configuration write to 0x20 to
            0x22 waiting, or rx_start waiting
decoder     decoder busy, burst_valid, llr_valid, rx_start or decode_start
            waiting, or the builder holding a packet or an output word
transmit    transmit busy, a store write waiting, or encode_start or
            burst_start waiting
==========  ================================================================

The capture clock runs for the whole reception because the capture
unit's sample counter must see every decimated sample, and search and
detection read the capture buffers through registers on that clock.
Capture busy includes an open window, so the clock also runs while
capture drops a window cut by a front-end reset.

Every pulse and transfer between control and a region happens in a cycle
where that region's enable is 1, so the region takes it at its next
edge. Control asserts window_open, rx_start, decode_start, encode_start,
burst_start, cfg_write and store_write only then, and ANDs result_ready
and byte_ready with the region's enable. A pulse from a region
(window_closed, encode_done, burst_done, burst_lost, decode_done) stays
high until the region's next edge, so control counts it only in the
cycle after an edge of that region, which it knows from a copy of the
enable delayed by one cycle.

All five enables are 1 while the core reset is asserted, so that every
region flop sees the reset together with clock edges. They fall in the
first cycles after release unless a region is busy.


==================
5. Resets
==================

The core, host and front-end resets each pass through their own
``reset_sync``. The two stream FIFOs are reset by the AND of the
rst_core_n and rst_host_n pins, released through one further
``reset_sync`` on each side. In test_mode every synchronizer is bypassed.
The effect of each reset alone is given below.

============  =================================================================
Reset         Effect in control and the host bridge
============  =================================================================
rst_core_n    All control state returns to its reset value, the schedules
              end, and both FIFOs are emptied on both sides. The host side
              keeps its own record of whether each stream was inside a
              packet, and after release discards the rest of a cut ingress
              packet up to its tlast and closes a cut egress packet with one
              all-zero word with tlast.
rst_host_n    Both FIFOs are emptied. The core side sees the host reset
              through ``sync_2ff`` as a flush that lasts until two cycles
              after the host side is out of reset. During the flush the
              parser drops the packet it was reading and its pending
              CONFIG_READ answer, and the builder abandons the packet it was
              writing and drops every packet that becomes ready, counting
              each report, telegram or event. A telegram cut in mid-packet
              is counted once and its remaining bytes are taken and
              discarded. The schedules carry on.
rst_fe_n      Control and capture see it through ``sync_2ff`` and a running
              schedule is aborted as in section 3.4.
============  =================================================================

While the bridge is in reset, and in the first host cycle after its
release, host_s_axis_tready and host_m_axis_tvalid are low. A transfer
offered when tready rises is taken in that cycle.


=====================
6. Host bridge
=====================

Each stream crosses in an ``async_fifo`` with Gray-coded pointers one bit
wider than the address, each passed to the other side through
``sync_2ff``. Full and empty are registered. The storage is read through
a multiplexer addressed by the read pointer, and the selected word is
loaded into a register on the reader's clock, so every crossing of the
data ends at a flop with no logic after the multiplexer.

==========  =====  =======  =================  =============================
FIFO        Depth  Width    Storage clock      Written by
==========  =====  =======  =================  =============================
ingress     16     33 bits  clk_host           host_s_axis beats
egress      64     33 bits  gclk_decoder       packet builder
==========  =====  =======  =================  =============================

The egress storage is 2,112 flops, so it is clocked by the decoder
region's gated clock. The builder writes only in cycles with the decoder
enable at 1 and requests that enable while it holds a packet, so every
write meets a clock edge. Its pointers and the free-space count stay on
the ungated clock.

6.1 Read registers
------------------

The reader's side keeps two pointers. The read pointer advances when a
word is loaded into the read register. The release pointer advances when
that word leaves the register, and it is the one passed back to the
writer. A word therefore keeps its slot until it has left the bridge,
and the depths above include the word in the read register. The core
side's free space uses the release pointer converted from Gray code and
registered once, so it lags the host by about three clk_core cycles and
is never too large. mcu_wake stays high while the last word waits in
the egress read register.

The registers at the reading ends are listed below.

======================================  ========  ================
Register                                Clock     Reset value
======================================  ========  ================
host_m_axis_tvalid                      clk_host  0 (bridge reset)
host_m_axis_tdata, host_m_axis_tlast    clk_host  0 (bridge reset)
host_s_axis_tready                      clk_host  0 (bridge reset)
ingress_valid                           clk_core  0 (bridge reset)
ingress_data, ingress_last              clk_core  none
======================================  ========  ================

A word is loaded when the FIFO is not empty and the register is empty or
its word is taken in the same cycle, so either stream carries one word
per cycle of its reading clock. tvalid, tdata and tlast are held while
tready is low. A word reaches host_m_axis one clk_host cycle after the
egress FIFO's empty flag falls, and reaches the parser one clk_core
cycle after the ingress FIFO's empty flag falls.

host_s_axis_tready is computed a cycle ahead from the next discard state
and the ingress FIFO's next full flag, so every host port is driven by a
clk_host flop or captured by one before its data reaches clk_core.

The all-zero word with tlast that closes a cut egress packet is loaded
into the egress read register at the first clk_host edge after the
bridge reset ends. It is not taken from the FIFO and does not advance
the release pointer.
