#######
Decoder
#######

The decoder region combines the soft bits of a telegram's bursts and
decodes them. The combiner adds the 44 LLRs of each kept burst into the
LLR store at their de-interleaved positions and skips erased bursts. After
the last burst a 64-state Viterbi decoder reads the store at three LLRs per
trellis step, runs one add-compare-select step per cycle, writes the
decisions to two survivor macros and traces back in windows of 192 steps.
The decoded bytes leave in order through a valid/ready port to control.

The region holds three macros, all used through port 0 of their wrapper.

===============  ============  ==================================================
Instance         Wrapper       Contents
===============  ============  ==================================================
u_llr_store      sram_32x512   combined LLRs, four per word
u_survivor0      sram_32x256   decisions of states 0 to 31, one word per step
u_survivor1      sram_32x256   decisions of states 32 to 63, one word per step
===============  ============  ==================================================

The reference model is the module ``fellhorn.coding`` of the model
package. ``encode``, ``interleave_index`` and ``burst_coded_bits`` give the
transmitted bits, ``combine`` gives the store contents after a reception
and ``viterbi_decode`` gives the decoded bytes. The RTL matches the model
bit for bit in the store contents and in every decoded byte.


====================
1. Code
====================

1.1 Encoder
===========

A telegram of L bytes (1 to 84) gives the info bits u_t, t = 0 to 8 L - 1,
with u_(8i+k) = bit 7 - k of byte i, so each byte is sent MSB first. Six
tail bits u_t = 0 follow, for T = 8 L + 6 trellis steps and C = 3 T coded
bits. The encoder register at step t is r_t = {u_t, u_(t-1), ..., u_(t-6)}
with u_t in bit 6 and zeros before the first bit. Coded bit
c_(3t+i) = parity(r_t AND G_i) for the generators below.

=====  ==========  ========
i      G_i octal   binary
=====  ==========  ========
0      133         1011011
1      171         1111001
2      165         1110101
=====  ==========  ========

Every generator has bit 6 and bit 0 set. The two branches that leave one
state, or that enter one state, therefore expect complementary bit
patterns.

1.2 Interleaver
===============

The n-th bit on air (n counted over all bursts of the telegram) is coded
bit pi(n) = ((n mod C) 2053) mod C. 2053 is prime and larger than any C, so
pi is a permutation of 0 to C - 1 that repeats with period C. Data symbol j
(0 to 43) of burst k carries coded bit pi(44 k + j). When 44 N > C, coded
bits are sent more than once and the receiver adds their LLRs.

The hardware steps the index with idx_0 = 0 and
idx_(n+1) = idx_n + (2053 mod C), minus C when the sum reaches C.


====================
2. Operation
====================

2.1 Ports
=========

The ports of module ``decoder`` are listed below. Every port is on the
region's gated clock, except free_clock, which only serves the SRAM
wrappers' clock assertions.

=====================  ===  =====  ==================================================
Port                   Dir  Width  Function
=====================  ===  =====  ==================================================
clk                    in   1      gated clock gclk_decoder
rst_n                  in   1      core reset, synchronized, asynchronous assert
region_enable          in   1      enable register of gate_decoder
free_clock             in   1      ungated clk_core
rx_start               in   1      pulse: start a reception, take telegram_length
telegram_length        in   7      L, valid with rx_start
burst_valid            in   1      burst-start beat from the detector
burst_erased           in   1      the burst adds nothing, valid with burst_valid
burst_ready            out  1      beat taken
llr_valid              in   1      LLR from the detector
llr                    in   8      signed LLR, -127 to +127
llr_ready              out  1      LLR taken
decode_start           in   1      pulse: decode after the last burst
bursts_combined        out  8      bursts finished since rx_start
byte_valid             out  1      decoded byte offered
byte_data              out  8      decoded byte, in telegram order
byte_ready             in   1      byte taken
decode_done            out  1      pulse after the last byte was taken
combine_word_cycles    out  8      largest cycles spent on one word since rx_start
busy                   out  1      region needs its clock
=====================  ===  =====  ==================================================

2.2 Reception
=============

A reception proceeds as follows.

#. rx_start latches L, clears the store words 0 to 6 L + 4 (that is
   ceil(C / 4) words), resets the burst count and the interleaver index,
   and abandons any decode in progress. burst_ready stays low until the
   clear is done.
#. Each burst-start beat of a kept burst is followed by exactly 44 LLRs,
   which the combiner adds at positions pi(44 k + j). An erased beat is
   followed by no LLR, but the index still advances over the burst's 44
   positions, so the next burst lands at its own positions.
#. bursts_combined counts up when a burst is finished, after the write of
   its 44th LLR or after the index has passed an erased burst. Control
   starts the decode when the count equals N.
#. decode_start runs the Viterbi decoder. A decode_start that arrives
   while the combiner is still inside a burst is held until the burst is
   finished. No burst beat is taken while a decode is pending or running.
#. The L decoded bytes leave in order on byte_valid and byte_ready.
   decode_done pulses for one cycle after the last byte has been taken.

A reception that control abandons needs no separate abort: the next
rx_start stops the combiner and the decoder in any state, drops a byte on
offer and starts the clear. A burst cut short by an abort leaves the
combiner waiting for its next LLR without the region being busy.

2.3 Region clock
================

burst_ready and llr_ready are ANDed with region_enable, and so are
byte_valid and decode_done, so that every transfer falls in a cycle in
which the region's clock ticks. The read and write selects of the three
macros are ANDed with region_enable too.

busy is high while the store is being cleared, while a taken LLR is not yet
written, while an erased burst is being skipped, while a decode
is pending or running, while a byte is on offer and during the decode_done
pulse. It is low while the combiner waits for a burst beat or for the next
LLR of a burst, because the detector's valid keeps the clock on then.


====================
3. Combiner
====================

3.1 Store layout
================

Coded bit idx is held in word idx >> 2 of the LLR store, in byte lane
idx AND 3 (bits 8 (idx AND 3) + 7 down to 8 (idx AND 3)), as an 8-bit
two's complement LLR. A positive LLR means that the coded bit is 1.

3.2 Clear
=========

The clear writes one zero word per cycle from address 0. In parallel the
step 2053 mod C is formed by repeated subtraction of C from 2053, one per
cycle. The clear ends when both are done, which takes max(6 L + 5, s + 1)
cycles for s = floor(2053 / C) subtractions, and one further cycle forms
C minus the step for the index update. The longest clear is at L = 84 with
509 words. The shortest telegram, L = 1, needs 48 subtractions.

3.3 Update of one LLR
=====================

Every LLR is a read of its word followed by a write of the same word with
only its byte lane enabled. The next LLR is taken only after that write,
so two updates of one word never overlap. The cycles of one update are
listed below, counted from the cycle in which the LLR is taken. The read
request comes from a register a cycle after the handshake, so the
detector's valid never reaches a macro pin.

=====  =========================================================
Cycle  Action
=====  =========================================================
0      LLR taken
1      read of word idx >> 2 requested
2      macro read
3      read data valid, sum of the byte lane and the LLR registered
4      saturated sum written to the byte lane, index advanced
5      next LLR can be taken
=====  =========================================================

The sum of the stored value and the LLR is saturated to -127 to +127, so
-128 is never stored. combine_word_cycles holds the largest count of
cycles from a read request to the write of the same word, both included,
since rx_start. Every update takes 4 cycles, so the figure is 4 after the
first kept burst and 0 when every burst so far was erased. A kept burst
takes 220 cycles after its beat when every LLR is ready in time, and an
erased burst takes 44 cycles after its beat.


====================
4. Viterbi decoder
====================

4.1 Trellis
===========

The state after step t is s = {u_t, ..., u_(t-5)}, with u_t in bit 5. The
successor of state s for input u is {u, s[5:1]}. The two predecessors of
state s' are p_d = {s'[4:0], d} for d = 0 and 1, and the encoder register
of that branch is {s', d}, with s' in the upper six bits. Its expected bits
are e_i = parity({s', d} AND G_i).

4.2 Branch metrics
==================

Step t uses the LLRs l_0, l_1, l_2 of coded bits 3t, 3t + 1 and 3t + 2. The
metric of a branch that expects bits e_0 e_1 e_2 is the sum over i of
127 - l_i when e_i = 1 and 127 + l_i when e_i = 0, in the range 0 to 762.
A smaller metric is better. An LLR of zero, as left by a clear or by erased
bursts alone, adds 127 to every branch.

The branch metric stage computes the eight metrics b_e, one per pattern
e = e_0 + 2 e_1 + 4 e_2, and the eight differences b_(7-e) - b_e, and
registers them one cycle before the array uses them.

4.3 Add, compare, select
========================

Path metrics are 14 bits and wrap modulo 2^14. Before step 0, state 0
holds 0 and every other state holds 1024. For each state s' the array forms

* sum0 = (pm[p_0] + bm_0) mod 2^14 and sum1 = (pm[p_1] + bm_1) mod 2^14,
* the decision D[s'] = 1 when (sum1 - sum0) mod 2^14, read as a signed
  14-bit number, is negative, and D[s'] = 0 otherwise, so ties keep p_0,
* the new pm[s'] = sum1 when D[s'] = 1, else sum0.

Any two path metrics differ by at most 6 x 762 = 4,572, below 2^13, so the
signed difference always gives the true order. The hardware takes the sign
from pm[p_1] - pm[p_0] + (bm_1 - bm_0), which equals sum1 - sum0 modulo
2^14 and does not wait for the sums.

4.4 Survivors
=============

The 64 decisions of step t are written one cycle after the step to
address t mod 256 of both survivor macros. Bit i of survivor 0 holds
D[i], and bit i of survivor 1 holds D[32 + i].

4.5 Traceback
=============

A traceback pass runs from state 0 after a step named top down to a step
named bottom. At each step t from top down to bottom it outputs
u_t = s[5], reads D_t[s] and moves to the previous state
{s[4:0], D_t[s]}. The passes of a telegram are listed below, where m is
the number of windows taken. The array waits during every pass.

=============  =============  ===========  ==================================
Pass           top            bottom       Bits output
=============  =============  ===========  ==================================
window k       128 k + 191    128 k        steps 128 k to 128 k + 127
final          T - 1          128 m        steps 128 m to 128 m + 127, at
                                           most up to 8 L - 1
second final   T - 1          128 m + 128  steps 128 m + 128 to 8 L - 1
=============  =============  ===========  ==================================

Window k is taken only if 128 k + 192 < T, so the array stops after step
128 k + 191 when that is not the last step. The final output can reach
184 bits, while the output buffer holds 128. When the telegram ends more
than 128 bits beyond step 128 m, a second final pass traces the same path
again from state 0 after step T - 1 and outputs the remaining bits. This
gives exactly the bits of one pass over the whole final range. With at most
4 windows (L = 72 to 84) and 192 steps per window, the survivor depth of
256 steps always holds the steps that a pass reads.

The bits of a pass are sent as bytes, MSB first. A pass outputs
min(16, L - 16 b) bytes for its bottom step 128 b. The array runs on after
a window while its bytes drain, and the next pass starts only when the
bytes of the previous one have all been taken.

4.6 Cycle budget
================

The array performs one step per cycle while branch metrics are ready.
Three LLRs per step come from a four-word prefetch queue that reads one
word per cycle, so the array only stalls for the five cycles of pipeline
fill at the start. A pass of n steps takes n plus about 10 cycles. The
table gives the cycles from decode_start to decode_done with byte_ready
held high and the region clock on.

=====  =====  ============  ========
L      T      passes        cycles
=====  =====  ============  ========
1      14     1             48
23     190    2             488
24     198    2             501
40     326    3             826
84     678    6             1,713
=====  =====  ============  ========

A decode of 84 bytes therefore takes 22.0 us at 78.0 MHz.


====================
5. Structure
====================

The region's module instances are listed below. Instance paths are
relative to the decoder instance. The 64 ACS units form one array that is
placed between the survivor macros, with the branch metric stage beside
it, because every unit takes the same eight metrics and the units feed
each other in a perfect shuffle.

=======================================  ===================  ==================================
Instance                                 Module               Function
=======================================  ===================  ==================================
u_combiner                               combiner             clear, index, read-modify-write
u_llr_store                              sram_32x512          LLR store
u_viterbi                                viterbi_decoder      step and pass sequence
u_viterbi.u_llr_reader                   viterbi_llr_reader   four-word queue, three LLRs per
                                                              step
u_viterbi.u_branch_metric                branch_metric        two stages: per-LLR terms, then
                                                              eight metrics and differences
u_viterbi.u_acs_array                    acs_array            64 units and the decision register
u_viterbi.u_acs_array.g_state[s].u_unit  acs_unit             path metric of state s
u_viterbi.u_traceback                    traceback            survivor reads, 128-bit output
                                                              buffer, byte output
u_survivor0, u_survivor1                 sram_32x256          decisions
=======================================  ===================  ==================================

Quick synthesis at the slow corner gives about 10,650 standard cells for
the region, 1,710 of them flip-flops, of which the ACS array takes about
8,500. The longest path runs from a branch metric register through a
candidate sum and the select into a path metric register. Before
placement it meets the 12.82 ns period with about 0.8 ns to spare when
synthesis aims at 11.0 ns, at 2% more cells, and it falls about 0.4 ns
short when synthesis aims at the period itself, because the candidate sums
are then built as ripple adders. These figures rest on the typical-only
SRAM views and are estimates.
