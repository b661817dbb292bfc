#########
Front End
#########

The front end runs on clk_fe (9.75 MHz) without a clock gate. It
registers the transceiver's receive samples, decimates them with a
four-stage CIC filter and hands each decimated sample to capture. In the
other direction it GMSK-modulates the bits that transmit passes over and
drives one 10-bit I/Q pair per clk_fe cycle. It also turns the radio
control fields held by control into the fe_channel, fe_rx_on, fe_tx_on
and fe_retune outputs. The module ``frontend`` contains ``radio_control``,
``cic_decimator`` and ``gmsk_modulator``. The reference model is
``model/fellhorn/frontend.py``.


====================
1. Ports
====================

The ports of ``frontend`` are listed below. All outputs to the pins come
straight from registers.

===================  ====  =====  ==================================================
Port                 Dir   Width  Function
===================  ====  =====  ==================================================
clk_fe               in    1      front-end clock
rst_n                in    1      front-end reset, synchronized
core_reset_fe        in    1      core reset, asserted at once, released on clk_fe
fe_rx_i, fe_rx_q     in    12     receive samples, two's complement
fe_rx_valid          in    1      sample pair valid
fe_tx_i, fe_tx_q     out   10     transmit samples, two's complement
fe_tx_valid          out   1      transmit pair valid
fe_rx_on, fe_tx_on   out   1      receiver and transmitter on
fe_channel           out   8      channel of the next hop
fe_retune            out   1      one-cycle retune pulse
sample_data          out   32     decimated sample {Q[15:0], I[15:0]}
sample_toggle        out   1      toggles once per decimated sample
ctl_channel          in    8      held by control, clk_core
ctl_rx_on, ctl_tx_on in    1      held by control, clk_core
ctl_decim            in    4      d, held by control, clk_core
ctl_retune           in    1      retune request, held by control, clk_core
ctl_toggle           in    1      toggles on every update of the fields
tx_symbol_bit        in    1      next burst bit, clk_core, see section 6
tx_symbol_toggle     in    1      toggles when tx_symbol_bit is new
tx_symbol_request    out   1      toggles when the modulator wants a bit
tx_symbol_ready      out   1      high while the front end is out of reset
===================  ====  =====  ==================================================


====================
2. CIC decimator
====================

2.1 Filter
==========

fe_rx_i, fe_rx_q and fe_rx_valid are registered at the pins. Each channel
then has four integrators and four combs of 52 bits, all wrapping. On
every cycle with the registered valid high, the integrators advance
together from their previous values.

=========  ===============================================
Stage      Update on a valid input x
=========  ===============================================
I1         I1 + x (x sign-extended to 52 bits)
I2         I2 + I1
I3         I3 + I2
I4         I4 + I3
=========  ===============================================

A 10-bit count of valid inputs runs from reset. After every input that
leaves the low d bits of the count at zero, that is after every 2^d-th
valid input since reset, I4 is taken into the combs. The combs form
C1 = I4 - D1, C2 = C1 - D2, C3 = C2 - D3 and C4 = C3 - D4, where each Dk
holds the comb input of the previous output and starts at zero. The
output is C4 shifted right by 4d - 4 bits and truncated to 16 bits, which
is bits 4d + 11 down to 4d - 4 of C4. The gain of 2^(4d) fits because the
12-bit input leaves four bits of headroom, so a full-scale input of 2047
gives 32,752.

The count keeps running when d changes, so the decimation phase stays
tied to the number of valid inputs since reset. The first four outputs
after reset or after a change of d carry the filter's settling and are
not meaningful.

2.2 Implementation
==================

Each 52-bit adder is split into two 26-bit halves. The lower halves of
the integrators add on the valid cycle and register their carries, and
the upper halves add one cycle later with those carries. Because all four
stages use the same one-cycle lag, the upper half of I4 is complete one
cycle after its lower half. The combs run over one subtractor pair per
channel, one stage per cycle, with the upper halves again a cycle behind
the lower halves and the borrow registered between them. One output takes
five cycles and the next can start in the fifth, so an output every four
valid inputs at d = 2 is sustained. The delays D1 to D4 form a ring that
turns once per output, so no multiplexer selects among them.

The longest path in the decimator is one 26-bit ripple adder, about
21 ns at the slow corner against the 102.56 ns period.

2.3 Sample handshake
====================

A new output is written to ``sample_data`` and ``sample_toggle`` is
inverted on the same edge, six clk_fe edges after the edge that registers
the 2^d-th valid input at the pins. ``sample_data`` then holds until the
next toggle, at least four clk_fe cycles later. Both reset to zero.


====================
3. Radio control
====================

ctl_toggle is synchronized with ``sync_2ff``, and the fields beside it
are held data. A change of ctl_toggle takes ctl_rx_on, ctl_tx_on and
ctl_decim into the front end's registers on the following edge, three
clk_fe edges after the toggle moved. If ctl_retune is high, the same
edge also takes ctl_channel into fe_channel and gives fe_retune a pulse
of one cycle, so fe_channel is valid in the cycle of the pulse. An update
with ctl_retune low leaves fe_channel as it was, so fe_channel changes
only with a retune and stays 0 after a front-end reset until the next
one. Control must hold the fields and ctl_retune stable from before it
moves the toggle until at least four clk_fe cycles after it.

The registered d drives both the decimator and the modulator.


====================
4. GMSK modulator
====================

4.1 Burst
=========

A burst of 80 bits x_0 to x_79 is sent as 84 symbol periods of 2^(d+2)
clk_fe cycles each, with fe_tx_valid high for exactly
84 x 2^(d+2) cycles (1,344 at d = 2 and 344,064 at d = 10). A period is
divided into 16 segments of 2^(d-2) cycles. The periods are used as
follows.

========  ===============  ======================================
Period    Symbol entering  Amplitude
========  ===============  ======================================
0         pad              rises in 16 steps
1 to 80   x_0 to x_79      full
81 to 83  pad              full, falls in 16 steps in period 83
========  ===============  ======================================

d must not change during a burst. Pads are zero bits. Every bit, pad or
data, is precoded as a = 1 - 2 (x XOR x_prev), where x_prev is the
previous bit and starts at zero, so a = +1 advances the phase by +pi/2
over a symbol. The symbol
entering in period p shapes the frequency over periods p, p + 1 and
p + 2. Before period 0 the filter holds pads of a = +1.

The phase of bit n is complete at clk_fe cycle (n + 3) x 2^(d+2), counted
from the first cycle with fe_tx_valid high. At that point the sample
follows b_n = j^n (1 - 2 x_n) exp(j phi0) apart from the intersymbol
interference of BT = 0.3, with phi0 = -pi/2.

4.2 Frequency pulse
===================

The frequency pulse is the BT = 0.3 Gaussian pulse over three symbols,
integrated over each of its 48 segments and scaled so that the entries
sum to 4096. The pulse is symmetric, entry 47 - k equals entry k. The
first 24 entries are listed below. Entries 24 to 47 repeat them in
reverse order.

=========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Entries    +0   +1   +2   +3   +4   +5   +6   +7   +8   +9   +10  +11
=========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
0 to 11    4    5    7    10   13   18   23   29   37   46   56   67
12 to 23   79   92   105  119  132  145  157  167  176  183  188  190
=========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

In segment s of a period, the frequency is
F = a_0 g[s] + a_1 g[16 + s] + a_2 g[32 + s], where a_0 entered in this
period, a_1 in the previous one and a_2 in the one before.

4.3 Phase and output
====================

The phase accumulator has 24 bits, a full circle being 2^24. It starts
at zero in the first cycle of the burst and adds F x 2^(12-d) after every
cycle, so one segment adds 4F x 2^8 and a symbol of a = +1 adds exactly
2^22, a quarter circle. The output in each cycle is computed from that
cycle's phase and registered, so fe_tx_i and fe_tx_q follow the phase by
one edge, aligned with fe_tx_valid.

The top nine phase bits select the sine and cosine. Bits 23:22 are the
quadrant q and bits 21:15 an index i. A quarter table holds
T[i] = round(511 sin(pi (i + 0.5) / 256)) for i = 0 to 127, which runs
from 3 to 511. The outputs before the ramp are given below.

=========  ==============  ==============
Quadrant   cos             sin
=========  ==============  ==============
0          T[127 - i]      T[i]
1          -T[i]           T[127 - i]
2          -T[127 - i]     -T[i]
3          T[i]            -T[127 - i]
=========  ==============  ==============

The ramp scales the magnitude before the sign is applied, as
floor(T x level / 16). The level is s + 1 in segment s of period 0,
16 - s in segment s of period 83, and 16 elsewhere. Outside a burst
fe_tx_i and fe_tx_q are zero.


====================
5. Symbol handshake
====================

Transmit (clk_core) passes the burst's bits to the modulator (clk_fe) one
at a time with two toggles, so that no multi-bit value crosses the
boundary. The signals are listed below.

==================  ========  ==========================================
Signal              Source    Meaning
==================  ========  ==========================================
tx_symbol_bit       clk_core  the bit, stable before its toggle moves
tx_symbol_toggle    clk_core  toggles once per bit handed over
tx_symbol_request   clk_fe    toggles once per bit wanted, and at the end
tx_symbol_ready     clk_fe    high while the front end is out of reset
==================  ========  ==========================================

The sequence of one burst is as follows.

1. Transmit places x_0 on tx_symbol_bit and toggles tx_symbol_toggle.
   The modulator is idle, so this toggle starts the burst and x_0 is
   held as the next bit.
2. At the start of each period 1 to 80 the modulator takes the held bit.
   In periods 1 to 79 it then toggles tx_symbol_request, and transmit
   answers with the next bit and a toggle of tx_symbol_toggle.
3. One edge after the burst's last sample, with fe_tx_valid falling, the
   modulator toggles tx_symbol_request once more. Transmit takes this as
   the end of the burst.

Each side toggles 80 times per burst, so both toggles are low between
bursts. The modulator synchronizes tx_symbol_toggle with ``sync_2ff`` and
takes tx_symbol_bit when it sees the change, two or three edges after
the toggle moved. A request is answered within four clk_fe cycles (three
or fewer were seen in simulation), while the bit is needed one period of
2^(d+2) cycles later, at least 16 cycles at d = 2.


====================
6. Resets
====================

The front-end reset clears the decimator, the radio outputs
(fe_channel = 0, fe_rx_on = 0, fe_tx_on = 0) and the modulator, and drops
tx_symbol_ready, which tells transmit to abandon a burst. After the
reset the decimation d is taken from ctl_decim once the synchronizer has
filled (three edges), because control keeps its DECIM register. Toggle
changes are ignored during those three edges, so a toggle left high by
control is not taken as a request. fe_rx_on and fe_tx_on stay low until
control's next update, and fe_channel stays 0 until the next update with
ctl_retune high.

core_reset_fe comes from a ``reset_sync`` on clk_fe whose input is the
core's synchronized reset. It rises as soon as the core reset is
asserted and falls on the second clk_fe edge after the core leaves
reset, so every core reset, however short, holds it high for at least
two clk_fe edges. While core_reset_fe is high, fe_rx_on, fe_tx_on,
fe_retune and fe_tx_valid are forced low on the next edge, the modulator
stops, its request toggle returns to zero and tx_symbol_ready is low.
fe_channel keeps its value. d follows ctl_decim, which holds its reset
value of 10 while the core is in reset. The decimator is not affected.
The core reset clears ctl_toggle at a time that is not ordered against
core_reset_fe, so toggle changes are ignored while core_reset_fe is high
and for three edges after it falls, as after a front-end reset.


====================
7. Reference model
====================

The model functions are listed below.

=============================  ============================================
Function                       Result
=============================  ============================================
cic_decimate(i, q, valid, d)   decimated (I, Q) pairs, from per-cycle
                               inputs and valid flags since reset
gmsk_modulate(bits, d)         (fe_tx_i, fe_tx_q) for every cycle of a
                               burst of 80 bits, ramps included
gmsk_phase(bits, d)            exact 24-bit phase and ramp level per cycle
gmsk_baseband(bits, d)         ideal complex baseband per cycle, from the
                               exact phase without table rounding
symbol_centre(n, d)            cycle at which the phase of bit n is complete
=============================  ============================================


====================
8. Verification
====================

Unit testbenches compared the RTL with the model in Verilator, with
clk_fe at 9.75 MHz and clk_core at 78 MHz running asynchronously. The
runs are listed below.

==========================================  ====================================
Run                                         Result
==========================================  ====================================
CIC, d = 2, 3, 4, 6, 8, 10, full-scale      all outputs equal (258 to 4,085 per
steps, squares and random input, 85%        run)
valid
CIC, d = 2 and 10, valid in every cycle     4,000 and 303 outputs equal
CIC with 51-bit integrators, d = 10         fails, so the width is exercised
Modulator, d = 2 and 5, one burst           1,344 and 10,752 pairs equal
Transmit and modulator, d = 2, 3, 4, 10     every sample equal, see the
                                            Transmit section
==========================================  ====================================

Synthesis at the slow corner gave 3,903 cells, 1,121 of them registers.
The longest register-to-register path is the modulator's phase update at
about 28 ns, against the 102.56 ns period.
