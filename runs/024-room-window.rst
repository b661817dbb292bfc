===============================================
024  Telegram room in the cycles after RX_START
===============================================

The packet builder reserves the running telegram's room with the register
telegram_owed, which rx_start sets. rx_start follows the accepted RX_START
by one or two clk_core cycles, because it waits for the detector and
decoder enables that its request turns on. Run 023 listed this window as
untested: no case placed a CONFIG_READ answer there. This run shows from
the RTL that no answer and no event of the parser can be picked in the
window, and adds a case that puts both into the first cycle the parser
allows. The RTL is unchanged.

1. The window
=============

Cycle c0 is the clk_core cycle in which the parser holds the RX_START
payload in its word register and raises rx_command. The table below
follows the parser, the scheduler and the builder from there.

=====  ==============================  ==============================  ===========================
Cycle  Parser                          Scheduler and enables           Builder
=====  ==============================  ==============================  ===========================
c0     START_RX, payload consumed      IDLE, rx_command taken          telegram_owed 0
c1     HEADER, word register empty,    RX_BEGIN, rx_start_request;     telegram_owed 0
       loads the next word             rx_start if both enables were
                                       already on
c2     HEADER, decodes the next        RX_BEGIN, both enables 1,       telegram_owed 0 or 1
       header: a header-only           rx_start
       CONFIG_READ goes to ANSWER, an
       unknown type raises BAD_PACKET
c3     ANSWER, read_pending            RX_GAP                          telegram_owed 1, first
                                                                       possible pick
=====  ==============================  ==============================  ===========================

The word register takes a word only while it is empty, so the word
behind the RX_START payload is loaded at the end of c1 at the earliest
and decoded in c2. The parser offers an answer only in its ANSWER state,
which a header-only CONFIG_READ reaches at the end of c2, and a read with
addresses two cycles later per address. A BAD_PACKET or START_REJECTED
event is raised in c2 at the earliest and enters event_pending at the end
of c2. On the scheduler's side, the enables' next values contain
rx_start_request, so both enables are 1 from c2 on, rx_start is high in
c1 or c2, and telegram_owed reads 1 from c2 or c3 on. Every answer and
every parser event is therefore picked with the room. The margin is zero
cycles when both enables were off in c1, which is the usual case, because
the detector is idle between receptions.

A CONFIG_READ sent before the RX_START cannot move into the window. The
parser waits in ANSWER until the answer is picked, so that pick comes
before the RX_START is decoded and needs only its own length, as the
Fellhorn-MDM Interface, section 9, gives. The scheduler's TX_DONE and
FE_RESET_ABORT are registered pulses in the first IDLE cycle of the
scheduler. An RX_START accepted in that same cycle leaves such an event
pending in c1, where the builder can pick it before the start pulse,
which section 9 also allows.

2. The case
===========

The new run room_start holds the egress stream from before each of two
receptions of an 84-byte telegram with one burst. Answers of 7, 17 and 17
words leave 23 words free, exactly the telegram's room. The parser waits
on the last answer while the RX_START and the packet behind it queue in
the ingress FIFO, so it takes them at its full rate. Behind the first
start comes a CONFIG_READ with no address, whose 1-word answer fits alone
but not beside the room. Behind the second comes a packet of unknown
type, whose BAD_PACKET event behaves the same way. The reports need 31
words and are dropped too, the telegrams fit, and a short reception
carries the four drops in its report. The run sets drop mode with at
least four drops, so a telegram dropped in either reception fails it.

A monitor bound into control for the trial printed the cycles of the
first reception as below (times in ps).

.. code-block:: text

   3546000 c0 parser=START_RX rx_command=1 scheduler=IDLE det_en=0 dec_en=0 rx_start=0 owed=0 read_pending=0
   3559000 c1 parser=HEADER rx_command=0 scheduler=RX_BEGIN det_en=0 dec_en=0 rx_start=0 owed=0 read_pending=0
   3571000 c2 parser=HEADER rx_command=0 scheduler=RX_BEGIN det_en=1 dec_en=1 rx_start=1 owed=0 read_pending=0
   3584000 c3 parser=ANSWER scheduler=RX_GAP owed=1 read_pending=1 pick_config=1 egress_free=23 room=23 fits=0

The second reception shows the same cycles, with pick_event in c3 in
place of pick_config. To see the case fail, a copy of the RTL sets
telegram_owed from rx_start delayed by one register, one cycle later than
the design does. The results are compared below.

=================================  ==============  ==============  ==============
RTL                                room_start      telegram_room   backpressure
=================================  ==============  ==============  ==============
design                             pass, 0.8 s     pass            pass
telegram_owed one cycle late       FAIL            pass            pass
=================================  ==============  ==============  ==============

.. code-block:: text

   BENCH FAIL at 944611 ns: packet 5 (TELEGRAM) was dropped although the room rule protects it

On the design the run also passes from all five start states of ``make
start-states-rtl`` (zeros, ones, seeds 1 to 3). The twelve earlier cases
are unchanged, and ``make cases-check`` passes.

3. Not run
==========

The run is not in design.json, because sign-off's design check allows
twelve bench runs and fails on a thirteenth (``fail bench/runs: 13 runs
(at most 12)``). It was run by hand on the RTL only, and no automatic run
keeps it from going stale. Gate-level simulation of the case was not run.
The argument covers the parser's answers and events. The order of a
TX_DONE or FE_RESET_ABORT against a start in the same cycle was found by
reading the RTL and is not simulated.
