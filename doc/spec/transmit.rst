########
Transmit
########

Transmit holds the uploaded telegram, encodes it with the rate-1/3
convolutional code into the coded area of the same store, and hands the
bits of each burst to the front end's modulator, pilot first, then the
interleaved coded bits. It sits in the transmit region on gclk_transmit.
The module ``transmit`` contains the telegram store ``u_telegram_store``
(wrapper ``sram_8x1024``), ``conv_encoder``, ``interleaver`` and
``burst_framer``. The reference model is ``model/fellhorn/transmit.py``
with the code of ``model/fellhorn/coding.py``.


====================
1. Ports
====================

The ports of ``transmit`` are listed below. All are on the region's
clock except free_clock and the two handshake inputs from the front end.

==================  ====  =====  ===================================================
Port                Dir   Width  Function
==================  ====  =====  ===================================================
clk, rst_n          in    1      region clock, core reset
region_enable       in    1      region enable, to the macro check
free_clock          in    1      ungated clock, ready synchronizer and assertions
store_write         in    1      write one telegram byte
store_address       in    7      byte address 0 to 83
store_data          in    8      byte value
encode_start        in    1      pulse, encode a telegram of telegram_length bytes
telegram_length     in    7      L, 1 to 84, valid with encode_start
encode_done         out   1      pulse, coded area written
burst_start         in    1      pulse, send burst burst_index
burst_index         in    8      k, valid with burst_start
burst_done          out   1      pulse, the burst has left the front end
burst_lost          out   1      pulse, the burst was cut or not started, section 5
tx_symbol_bit       out   1      bit to the modulator
tx_symbol_toggle    out   1      toggles once per bit handed over
tx_symbol_request   in    1      from the front end, clk_fe
tx_symbol_ready     in    1      from the front end, clk_fe
busy                out   1      encoding, computing the step, or in a burst
==================  ====  =====  ===================================================


====================
2. Telegram store
====================

The store is used through port 0 alone and holds the telegram and its
coded bits as follows.

==============  ==========================================================
Address         Contents
==============  ==========================================================
0 to 83         telegram bytes, byte i at address i
256 to 510      coded bits, bit c at address 256 + c / 8, bit position c mod 8
==============  ==========================================================

The coded area of a telegram of L bytes holds C = 24 L + 18 bits in
3 L + 3 bytes. Unused bit positions of the last byte are written as zero.

Three users share the port. An upload write from control's parser always
takes it, because the parser cannot wait. The encoder comes next and the
framer last, and a user that loses a cycle repeats its request. The
scheduler never uploads, encodes and sends at the same time, so the
priority only guards the store against a misordered request. Read data
is valid two cycles after the request (the macro, then the register
beside it).


====================
3. Encoder
====================

encode_start latches L and clears the encoder register. The encoder then
runs through the T = 8 L + 6 trellis steps, forming the coded bits
c_(3t+i) for i = 0, 1, 2 in that order, one per cycle, from the generators
133, 171 and 165 (octal). Each info byte is read once, in the cycle
before its first step, MSB first, and shifts in zeros as it is used, so
the six tail steps see u = 0. Coded bits are collected into a byte
register and written when the byte is full or the last bit is done.
Reads and writes take separate cycles.

An encoding takes 4 L + C + (3 L + 3) + 2 cycles, which is 2,627 cycles
(33.7 us) for L = 84. encode_done pulses in the cycle after the last
write.


====================
4. Interleaver
====================

The n-th bit on air within a telegram carries coded bit
pi(n) = (n x 2053) mod C. The interleaver keeps the position pi(n) and
advances it by the step S = 2053 mod C, subtracting C once when the sum
reaches it.

S is computed after each encoding by subtracting C from 2053 until the
remainder is below C. The interleaver takes C from the encoder's bit
count at encode_done and clears the position at the same time. The
computation takes at most 98 cycles (L = 1), and S is first needed at
the 37th symbol of burst 0.

Every 12-bit sum is formed in two cycles of six bits each, with the
carry registered between them, so that a stage holds six adder levels. An advance takes four cycles.

Bursts are expected in order. burst_start with burst_index = 0 sets the
position to zero, and any other burst continues from the position where
the previous burst ended, which is pi(44 k) for burst k when bursts
0 to k - 1 were sent before it.


====================
5. Burst framing
====================

Burst k carries 80 bits. Bits 0 to 35 are the pilot, x_n being bit
35 - n of PILOT = E4B1D287A (hex). Bits 36 to 79 are c[pi(44 k + j)] for
j = 0 to 43. A coded bit is read from the store with its address and bit
position taken from the interleaver's position, which then advances.

The framer drives the transmit side of the symbol handshake given in the
Front End section. On burst_start it places x_0 on tx_symbol_bit and
toggles tx_symbol_toggle, which starts the modulator. Each change of the
synchronized tx_symbol_request is answered with the next bit, placed on
tx_symbol_bit one cycle before the toggle moves. The toggle moves two
clk_core cycles after the synchronized request for a pilot bit and five
for a coded bit.
The change that follows the 80th bit is the end of the burst, and
burst_done pulses on the next edge. The front end sends that change with
the falling edge of fe_tx_valid, so control may drop fe_tx_on and retune
as soon as it sees burst_done.

tx_symbol_ready is synchronized with ``sync_2ff`` on free_clock, so its
level is current when the region clock restarts, and the framer takes it
as link_up. The request toggle has its own ``sync_2ff`` on the region
clock. It moves only during a burst or at the front-end reset that cuts
one, and the framer's busy keeps the clock on until that change has
passed.

Unless a core reset cuts it, each burst_start ends with one burst_done
or one burst_lost. burst_lost pulses in place of burst_done when burst_start arrives while
link_up is low, or when link_up falls while the framer is in a burst.
The framer is then idle with tx_symbol_toggle low, and busy stays high
until the region edge after the pulse. Control takes burst_lost as an
abort of the transmission (Control section, section 3.4).


====================
6. Resets
====================

Core reset returns every register to zero, abandons an encoding or a
burst, and sets tx_symbol_toggle low. The store keeps its contents, but
a telegram must be encoded again before it is sent.

When the front end is reset, tx_symbol_ready falls. Transmit sees it
through ``sync_2ff`` within three cycles, abandons a burst with
burst_lost in place of burst_done, and sets tx_symbol_toggle low to
match the modulator's reset state. Control aborts the schedule on the
same reset. An encoding is not affected.


====================
7. Verification
====================

A unit testbench ran transmit and the front end together in Verilator,
clk_core at 78 MHz and clk_fe at 9.75 MHz asynchronous. It uploaded a
random telegram, checked every byte of the coded area against the model,
and compared every fe_tx_i and fe_tx_q sample of each burst with
gmsk_modulate of the model's burst bits. The runs are listed below.

====  ====  ====  ======================================  ===========================
d     L     N     Case                                    Result
====  ====  ====  ======================================  ===========================
2     5     4     repeated coded bits                     all samples equal
2     84    3     largest telegram                        all samples equal
2     1     6     C = 42, position wraps often            all samples equal
4     43    5     plain                                   all samples equal
10    10    1     service ratio, 344,064 samples          all samples equal
3     17    2     front-end reset in mid-burst, resend    all samples equal, no hang
2     30    2     core reset in mid-burst, re-encode      all samples equal, no hang
====  ====  ====  ======================================  ===========================

In every run, fe_tx_valid was low and busy was low when burst_done
pulsed, and both handshake toggles were low after the bursts.

Synthesis at the slow corner gave 686 cells including the macro, 174 of
them registers. The longest path is the interleaver's upper six-bit
half and the choice it drives, about 9.3 ns against the 12.82 ns period.
