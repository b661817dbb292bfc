====================================================
022  Telegram room against answers and events
====================================================

Release 1.0 writes a BURST_REPORT only if the space left after it still
holds the running reception's TELEGRAM packet, 2 + ceil(L/4) words, but a
CONFIG_DATA answer and an EVENT need only their own length. Runs 018 to
021 list this as a known weakness. While the host holds
host_m_axis_tready low during a reception, a register read or a few
events can take the words that the telegram needs, and the decoded
telegram is then dropped and counted. This run writes the failing case
from the interface before any change and shows it on release 1.0.

1. The case
===========

The run telegram_room holds the egress stream from before each of two
receptions of an 84-byte telegram (23 words of room) with one burst
each. The table below gives its two cases.

====  ===========================  ============  =============  ==============================
Case  Filled before the start      Free after    Sent after     Fits alone, not beside the
                                   the report    the report     telegram's room
====  ===========================  ============  =============  ==============================
1     answers of 17 and 8 words    31 words      CONFIG_READ    9 words, 31 < 9 + 23
                                                 of 8 registers
2     answers of 17 and 16 words   23 words      RX_START and   1 word each, 23 < 1 + 23
                                                 a bad packet
====  ===========================  ============  =============  ==============================

In case 2 the RX_START meets the running reception and gives
START_REJECTED, and the packet of unknown type gives BAD_PACKET. The
host then reads everything, and a short reception (L = 1) follows, whose
report carries the drop count of case 2, while case 1's count goes out in
case 2's report. The run sets drop mode with at least three drops, and
the telegrams keep the protection that the bench gives every TELEGRAM,
so a missing telegram fails it. The cases come from the reference model
through the case generator, seeded like every other run.

The run, the generator change and the testbench's path to the ECO's
copy of the cases are the test patch eco/telegram_room_test.patch.
``make eco1-case`` applies it to a copy of the sources and runs it on the
release 1.0 RTL and final netlist, and on the ECO's.

2. Release 1.0
==============

On the release 1.0 RTL and on its final netlist (build/final, the layout
of run 021) both telegrams are dropped. The lines are the same on both
views.

.. code-block:: text

   release-1.0-rtl: BENCH FAIL at 779643 ns: packet 4 (TELEGRAM) was dropped although the room rule protects it
   release-1.0-rtl: BENCH FAIL at 1104861 ns: packet 10 (TELEGRAM) was dropped although the room rule protects it
   release-1.0-rtl: BENCH FAIL at 1230299 ns: only 2 packets were dropped under backpressure, the run needs at least 3
   release-1.0-netlist: BENCH FAIL at 779643 ns: packet 4 (TELEGRAM) was dropped although the room rule protects it
   release-1.0-netlist: BENCH FAIL at 1104861 ns: packet 10 (TELEGRAM) was dropped although the room rule protects it
   release-1.0-netlist: BENCH FAIL at 1230299 ns: only 2 packets were dropped under backpressure, the run needs at least 3

Each telegram is counted as dropped and the count reaches the next
report, so the loss is visible to the host, but the block's product is
gone. Every release 1.0 run still passes on the same sources.

3. Decision
===========

The specification now reserves the telegram's room against CONFIG_DATA
answers and events as well (Fellhorn-MDM Interface, sections 7 and 9,
and Design Review, row C9). From the reception's start until its
telegram is picked, or until a front-end abort ends the reception, an
answer or an event is written only if the space left after it still
holds that room. One that does not fit is dropped and counted, like every
other dropped packet. It was not held back, for two reasons. The
receive path never waits for the host, and the answer would come after
the telegram, which changes the order that the backpressure run of
release 1.0 checks. A dropped answer still ends its CONFIG_READ, so the
parser moves on. The host sees the drop in the dropped field of the next
report written, which is the first report of the next reception when
the drop falls after the last report of this one.

No order of host reads, stalls and resets can block the stream for good,
because nothing waits for room. The largest need is a 16-register answer
beside an 84-byte telegram's room, 17 + 23 = 40 words, below the 64 words
of the FIFO, so a host that reads the stream gets every later packet
through. The reservation ends when the telegram is picked, written or
dropped under a host reset, at FE_RESET_ABORT, or at a core reset. No
answer is lost without a count, except those that the interface already
names: an answer cut by a host reset, and an event raised again before
its first instance was written. These were found by reading the RTL, and
no simulation covers every order.

The ECO that makes this change is run 023.
