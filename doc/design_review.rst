#############################
Fellhorn-MDM Design Review
#############################

The plan of the block was checked, before design work, against concrete
cases worked through it step by step. The table below lists every fault
that was shown, with its failing case, its severity, the fix that the
design takes and the test or run that covers it. Rows R1 to R7 come from
the first check of the plan, rows C1 to C6 from a second check of the
fixed plan, rows C7 and C8 from the layout runs after RTL freeze,
which changed the floorplan and the constraints of the plan, and row C9
from a testbench case run on release 1.0 after its sign-off, which
changed the plan's room rule in release 1.1. Rows P1 to P6 come from a
check of the release 2.0 plan (local clock gates and spare cells),
rows G1 to G3 from a check of the local gates' groups and enables
(Fellhorn-MDM Specification, section 6.4) before their RTL was written,
and row G4 from the testbench's first runs on that RTL. Rows E1 to E5
come from a check of the release 2.1 plan, a metal-only ECO on release
2.0 that adds IRQ_STATUS bit 3 (Fellhorn-MDM Specification, section 12).
Rows D1 to D5 come from a check of the release 3.0 plan, a compact
outline for release 2.1's function with bit 3 folded into the sources
(Fellhorn-MDM Specification, section 13). Rows F1 to F5 come from a
check of the release 4.0 plan, a fast grade of the block at 93.6 MHz on
release 3.0's layout (Fellhorn-MDM Specification, sections 2.4 and 14).
A make target that a row names and the current sources no longer hold
belongs to the commit of that row's release, as the README's release
table gives it. In release 3.0, ``make saturation`` takes the place of
eco2-saturation, and ``make cases-check`` compares every run with
release 2.1's.

===  ======================================  ======  ========================================  ====================
ID   Failing case                            Sev.    Fix                                       Covered by
===  ======================================  ======  ========================================  ====================
R1   A capture buffer read on port 1 and     high    Every macro is used through port 0        floorplan check in
     written on port 0, flush in a corner,           alone, port 1 tied off, and oriented      CI, global routing
     has one used port against the die               with port 0 towards its logic (R180,      of the first placed
     edge, where no wire reaches it. The             MY, MX, R0, MX). The southwest buffer     run with no overflow
     survivors had the same fault, and the           stands on a 100 um channel for the        at macro pins
     southwest buffer hid the clock pin.             clock pin and the trunk.
R2   After a window fills, capture idles     high    A region's clock is on whenever any unit  workload run,
     and gate_capture turns off, so the              uses its registers or memories.           assertion that no
     search reads one repeated word and              gate_capture covers capture, search and   macro is selected
     reports a tie. Uploads while transmit           detection, gate_transmit covers pending   with its region's
     is idle are lost the same way.                  store writes.                             clock off
R3   At d = 2 a buffer fills in 16,384       high    Capture never fills a held buffer, and    overrun run,
     cycles against a 55,296-cycle search,           that burst is reported with overrun and   workload run
     so capture overwrites the buffer being          erased. The symbol is 2^(d+5) clk_core
     searched. Symbol timing ignored d.              cycles, the gap stays 80,000 cycles.
R4   The macros have a typical timing view   medium  Macro arcs are derated by 2.0 late at     sign-off timing and
     only, so a read path that passes with           ss, read data is registered beside the    electrical checks,
     the 10% minimum derate can fail at ss.          macro. The slow pins are named as macro   macro read paths in
     The address and mask pins have a                pins, with a maximum transition and a     the run record
     0.04 ns slew limit that no cell meets.          repair copy of the view without it.
R5   While the MCU sleeps with tready low,   medium  The receive path never waits for the      backpressure run
     reports fill the egress FIFO, and the           host. A packet that does not fit whole
     receive path must stall, so capture             is dropped and counted in the next
     overruns, or drop a report.                     report.
R6   A burst lost to a fade still yields     medium  The sorter declares a burst not found     missing_jammed run,
     four noise peaks that are demodulated,          below a threshold scaled from the mean    correlator unit runs
     combined and tracked. With LANES = 3,           metric, and the burst is erased while     at LANES = 3 to 6
     5 or 6 the last pass searched bins              the tracker coasts. The sorter ignores
     above 63, which wrapped to bins 0, 1.           lanes whose bin would pass 63.
R7   The decimator delays its output by      medium  The window closes at its 512th sample,    search_cycles goal
     about 16,400 cycles at d = 10. With             delay included, and only then is the      of every sign-off
     the retune at the burst's end, a                radio retuned. Each pass may add at most  run
     LANES = 3 search (76,032 cycles) would          180 cycles at LANES = 3, and the search
     run past the next hop.                          as built takes 76,064. LANES stays the
                                                     sizing parameter within 3 to 6.
C1   Unread burst reports fill the egress    high    A report is written only if room for the  backpressure run
     FIFO and the decoded telegram is                running reception's whole telegram
     dropped.                                        remains after it. The egress FIFO holds
                                                     64 words.
C2   A second uplink telegram overwrites     high    An upload while transmit needs the store  uplink_reject run
     the one being sent through the single           is discarded whole with UPLOAD_REJECTED.
     store port.                                     Configuration packets still pass, and
                                                     sending starts only after TX_START.
C3   What a reset of one domain alone does   medium  Both FIFOs are reset by the OR of the     reset_core,
     to the stream FIFOs was undefined.              core and host resets, cut packets are     reset_host and
                                                     closed at the host side, and no port      reset_fe runs
                                                     accepts a transfer while in reset.
C4   A jammed burst is detected only after   high    The jam verdict is taken in a first pass  missing_jammed run
     its LLRs were combined.                         over the held buffer, and the combiner
                                                     receives it before any LLR.
C5   d = 10 is never simulated, so an error  medium  A long self-checking run at d = 10 with   service run,
     in the 52-bit decimator or the gap of           full-scale input over two bursts and      make d10
     9.77 sample periods would pass.                 their gap, outside CI.
C6   An ungated egress FIFO uses up the      high    The FIFO's storage is clocked by          gated share in the
     whole 15% allowance for ungated flops.          gclk_decoder, turned on for each write.   clock report
                                                     Pointers and control stay ungated.
C7   With each macro flush with the core's   medium  Each macro keeps a strip of 8 rows        sign-off antenna
     edge on its port-1 sides, no row lies           outside its halo toward the core's edge.  check (run 021),
     beside those pins. Their tie cells              The tie cells of its pins are placed      tie distances in the
     stood up to 431 um away and reached             there and fixed before routing.           placement log
     clk1 over met4, against the antenna
     rule.
C8   A maximum transition in the SDC for     medium  The constraints keep the cells' own       make sram-slew,
     the SRAM pins covers the whole design,          1.5 ns. The run-time SRAM views hold the  cell growth by stage
     because SDC sets no limit on a pin.             address and mask pins at 0.5 ns in        (run 020)
     At 0.5 ns it added about 16,000                 repair, and an own check holds them on
     buffers at the slow corner (+25%).              the extracted layout.
C9   A host that holds host_m_axis_tready    high    The telegram's room is reserved from the  telegram_room run,
     low during a reception loses the                reception's start pulse until the         run 022 (release
     decoded telegram when a CONFIG_READ             telegram is picked or FE_RESET_ABORT      1.0), run 023
     answer fits the free space but not              ends the reception. A CONFIG_DATA answer  (release 1.1)
     beside the telegram's room, or when             or an EVENT is written only if that room
     events are raised. Answers and events           remains after it, and is otherwise
     needed only their own length.                   dropped and counted. Nothing waits, and
                                                     the largest need, 40 words, is below the
                                                     64-word FIFO. Release 1.1 makes the
                                                     change as a functional ECO on the 1.0
                                                     layout.
P1   Release 1.1's 23.55 mW of reception     high    The reception target is at most 21.2 mW   power breakdown of
     is 8.53 sequential, 3.57                        (10% less), in line with the idle         run 026, hand-off
     combinational, 7.28 clock and 4.17              target. The capture buffers' SRAM         power reports and
     macro. The decoder region is on for             clocks join the gated groups, because     sign-off's power
     about 1,300 of over 400,000 workload            their views charge every edge.            goals of the
     cycles, so gating inside it saves                                                         release run
     little, and the planned 18.8 mW
     reception target is out of reach.
P2   A local gate cannot stand in for a      high    Each local gate is budgeted as the gate   clock report of
     leaf driver. sdlclkp_4 meets 150 ps             plus a leaf buffer, about 0.3 ns, taken   every layout (local
     only up to about 47 fF, against 59 fF           out of the delay stages at its region's   gate arrivals),
     for a 33-flop word, and at ss it                root. No local gate goes into the         sign-off's clocks
     takes 0.62 ns at 100 fF. Decoder                decoder region, and the egress FIFO       and clock-pin slew
     sinks reach 3.42 ns, so a gate in a             storage is not gated.                     checks
     decoder leaf breaks 3.5 ns.
P3   An enable forced on during reset        medium  A local gate's enable is its group's      equivalence of the
     loads FIFO words and the parser's               load condition alone, with no reset       final netlist with
     word register, which have no reset              term.                                     release 1.1's RTL
     and hold their value in release                                                           (make equiv-release)
     1.1, so about 2,640 flops differ.                                                         and its fault target
P4   Restarting the front end at             medium  Only the CIC's comb and output registers  locked runs with
     RX_START cannot meet the CIC's                  are gated, by their own load step. The    short gaps (overrun,
     16-input response within the 64-cycle           input registers, decimation count and     same_word,
     gap, and any input missed while                 step flops stay ungated.                  missing_jammed,
     stopped shifts the decimation phase                                                       backpressure,
     and every later sample.                                                                   reset_host),
                                                                                               equivalence
P5   One percent of spare cells, 47          medium  About 150 groups on a 140 um pitch, so    spare counts and
     groups at a 253 um pitch, leaves                every point has one within about 100 um,  largest distance in
     points 179 um from a group, and                 and a cluster in the hub fence sized for  the CI floorplan
     control's share, about three groups,            a fix of ECO 1's size.                    check, Integration
     cannot carry a fix of ECO 1's size                                                        Notes
     (81 cells, a 7-bit add-and-compare
     and a register).
P6   Gating the parser and builder while     low     Every group is gated by its own load      equivalence of the
     a packet is in flight drops the                 condition, as P3 requires.                final netlist with
     header word register and the                                                              release 1.1's RTL
     header-state clear of the read count,
     which load while no packet is in
     flight.
G1   The local gates' saving was given       high    The saving is restated in mW from the     power breakdown of
     in flop clock edges only. At the                measured idle breakdown of the folded     run 026 (before),
     plan's own loads (about 6 fF a flop,            sources: every idle milliwatt is clock    hand-off power
     20 fJ a cycle) the 57 x 10^9 edges              pin and tree power, about 6.0 uW a flop   reports and
     saved per second give 1.2 mW, short             on the ungated clk_core tree, so the      power breakdown of
     of the 2.9 mW that the idle target              groups save about 3.8 mW (Specification,  the release run,
     needs.                                          section 6.4).                             sign-off goals
G2   Each SRAM gate was to drive its         medium  Each SRAM gate stands beside its macro    clock report
     macro's clock pin in place of the               and drives the clock pin alone, about     (capture buffer
     pin's clkbuf_16 leaf, against the               7 fF with its wire, well below the 47 fF  clock pins),
     plan's own limit of about 47 fF for                                                       sign-off's
     sdlclkp_4 at 150 ps, with no load                                                         clock-pin slew
     given for the pin and its wire.                                                           check
G3   With the SRAM gate in capture, the      medium  The wrapper takes the macro's clock on a  equivalence of the
     wrapper's read-data register is                 port of its own, which the gate drives,   final netlist with
     clocked behind it. A read in cycle t            and its read-data registers stay on       release 1.1's RTL,
     with no access in t + 1 blocks edge             gclk_capture.                             workload and
     t + 2, so the register never takes                                                        missing_jammed
     the word, and the last read of every                                                      runs
     search is lost.
G4   With enables exactly the load           medium  A group whose flops have an asynchronous  config,
     conditions, a group with an                     reset also opens its gate while that      backpressure,
     asynchronous reset sees no clock edge           reset is asserted, as the regional gates  telegram_room and
     while a reset asserted from the start           do. Groups without a reset take no reset  reset_fe runs,
     is held, and the simulator resets a             term, so none loads during reset (row     start-state sweep,
     flop only at an edge. DECIM read back           P3). Every flop keeps its own select.     equivalence with
     0 in the config run, and three more                                                       release 1.1's RTL
     runs failed.
E1   The config run writes IRQ_ENABLE = 8    high    The config run is listed as changed. Its  config run on the
     and IRQ_STATUS = 8 as bad words. With           two bad words set bit 4 (16), and its     ECO's RTL and
     bit 3 legal, neither raises                     cases are written again, so both          netlists, make
     BAD_PACKET, later sequence numbers              addresses keep a rejected write.          eco2-cases-check
     shift and no run tests the width check
     above bit 3.
E2   IRQ_ENABLE bit 3 clocked from           high    The spare flop joins the gate_config      clock report of the
     gate_config's output, about 2.2 ns at           leaf that clocks IRQ_ENABLE bits 0 to 2,  ECO layout (both new
     ss, while the group's flops sit at 3.0          and IRQ_STATUS bit 3 the ungated leaf of  sinks), sign-off's
     to 3.3 ns behind the leaf balance,              bits 0 to 2.                              hold at ff
     sets skew to about 1.2 ns and fails
     hold at ff against mcu_irq and
     mcu_wake.
E3   Detailed routing on the routed          medium  The changed nets are routed in a scratch  sign-off's frozen
     database moves neighbours and clock             copy of the DEF with every other net      check (via3 to
     trunks, and a lowered top layer stops           held as special wiring and via3 blocked   met5), nets_rerouted
     at the old guides, so via3 and met4             around the patch, then spliced back. No   goal, layer
     change and a moved trunk can push the           new wire or via may stand on via3 and     comparison, clock
     earliest gate (1.21 ns) out of its              up.                                       report against
     window.                                                                                   release 2.0
E4   The dropped counter's increment         medium  Bit 3 is set by a dropped pick or a       make eco2-saturation
     carries its saturation test. With the           TELEGRAM cut by the flush, before the     (proof from every
     count at 65,535 a net taken after that          saturation test. A reused net must carry  start state),
     test sets nothing, and a dropped                exactly that function.                    equivalence of the
     TELEGRAM gives no interrupt.                                                              ECO netlist
E5   A host that never touches bit 3 lets a  medium  The claim is limited to runs that         make
     TELEGRAM drop, clears IRQ_STATUS with           neither write bit 3 nor read IRQ_STATUS   eco2-cases-check
     7 and reads it back: 0x000008, where            after a drop. Interface sections 4 and 6  against release
     release 2.0 gave 0. The claim that              change with the model, and every changed  2.0's sources
     runs which never write bit 3 are                run is listed with its reason.
     unchanged does not hold.
D1   The outline was to start at 45%         high    The plan is made clear and the target     make util-check at
     utilization, but the six macros alone           moved to 3.2 mm2. The 45% sets the first  64.5% and
     take 1.438 mm2, so no die near 3.0 mm2          outline, which releases 1.0 to 2.1 keep.  util-target-fault
     is at 45%. The project's utilization            Release 3.0's outline is stated in the    (45% fails), the
     and floorplan checks held 45% and               Specification (section 7.1) as its own.   floorplan check with
     release 2.0's die, so every compact             The checks take each configuration's die  --die and
     outline would fail them.                        and utilization as arguments.             --utilization in
                                                                                               ci-floorplan,
                                                                                               ci-floorplan-fault
                                                                                               and ci-hub-fault
D2   The shorter trunk brings the gates      high    The gates are lifted until the earliest   clock report at the
     early, and any lift of the trunk                reaches 1.25 ns and no further, by        clock stage
     delays every sink, with 40 ps of                resizing a trunk stage before any is      (estimates) and on
     insertion delay left (3.46 ns in                added. The latest gate plus the decoder   the extracted
     release 2.1). A stage added for the             tree to survivor 1's read registers must  layout, run 030
     lift breaks the 3.5 ns target.                  stay within 3.45 ns (Specification,       (1.27 ns, 3.42 ns,
                                                     sections 6.1 and 10).                     insertion 3.49 ns)
D3   At 3.0 mm2 the centre and the east      high    The target moves to 3.2 mm2, and the      make trial, run 029
     half are crowded beyond routing, the            outline is held only after a trial        (halves 38.7% and
     east half at 88 to 98% of its rows,             placement with global routing. Each half  39.4%, no edge short
     and release 1.0's first global route            may fill at most about 45% of its rows,   of tracks, 91 edges
     overflowed around the Viterbi array.            no edge may overflow, and no unit's       96 tracks over the
                                                     hottest area may be fuller than in        adjusted capacity),
                                                     release 2.0, within up to three           six units fuller,
                                                     arrangements. A unit that stays fuller    listed as pending
                                                     is listed as missed.                      (outline_trial)
D4   The power goals of 16.17 and 2.55 mW    medium  Clock power is budgeted by tree and unit  clock-stage budget,
     lie within 0.002 and 0.0006 mW of               against run 028's breakdown at the clock  final power
     release 2.1's figures, while a trunk            stage (make power-budget), and the trunk  breakdown of run 030
     stage, padding at the re-balanced               is lifted by resizing before anything is
     roots, hold buffers and spread leaves           added.
     all add power.
D5   The plan overstated the pin spans, the  medium  The figures are taken at 3.2 mm2 from     Integration Notes
     front-end bay and the band at the               the same rules, and the hub stands in     pin table, floorplan
     centre. At 3.0 mm2 its own rules give           the band between the LLR store and        check's pin sides
     a west span of about 350 um and an              survivor 0. The Integration Notes give    (west 398 um, east
     east span of about 410 um.                      the measured spans.                       459 um, band about
                                                                                               486 um)
F1   The plan cut the output budget of       high    The budget stays 6.4 ns in both grades,   sign-off's port
     mcu_wake and mcu_irq to half the fast           as every other port budget does           budget check in the
     period, 5.34 ns. The chip would then            (Fellhorn-MDM Specification, section      fast configuration
     time the two outputs differently in             2.4).
     each grade, and the MCU subsystem
     would lose 1.06 ns of the 6.4 ns that
     the Interface document gives it. With
     6.4 ns outside, the two register
     outputs still keep about 3.96 ns
     inside the block at 10.68 ns.
F2   The plan's register moves for 10.68 ns  high    A trial placement at the fast period      run 031 (no path too
     cannot shorten the ACS recursion and            comes first. Its worst paths are read at  deep, 0.60 ns of
     the CORDIC step, which are one-cycle            global route by unit and by class, and    slack on the ACS
     loops. The plan also placed the hot             each class is given its fix, gain and     recursion and
     routing area in the front-end bay,              power cost before anything is changed.    0.79 ns on the
     while the decoder core is the hottest                                                     CORDIC step at
     area of the layout (96.1%, run 029).                                                      global route, RTL
                                                                                               unchanged)
F3   The standard grade keeps release 3.0's  medium  No flop is added. Synthesis maps at the   power breakdowns of
     goals, which leave 0.36 mW in                   standard period, and the repair at the    both grades on the
     reception and 0.05 mW in idle at                fast period sizes cells only.             final layout against
     78 MHz (run 030). The plan's fixes for                                                    run 030 (run 032),
     the fast grade, added flops and a                                                         clock-stage power
     netlist mapped at 10.68 ns (2,399 more                                                    budget
     cells, run 031), can cost more than
     that in the standard grade, which
     shares the layout.
F4   The cases count their waits and timed   medium  The generator takes all three periods,    the generator's
     resets in clk_core cycles, so at                the lags are measured again at 10.68 ns,  reset check failing
     10.68 ns they pass without cutting              and each case is written per grade with   on a shifted lag at
     what they claim. The standard grade's           its guards. The fast configuration names  the fast period
     delay of 8,201 cycles brings the host           its own case folder, tests/cases_fast.    (make
     reset that should cut a report to the                                                     cases-fast-cut-fault),
     builder six cycles before the report                                                      coverage of the
     is picked, so the report is dropped                                                       reset_host,
     whole, which looks the same at the                                                        missing_jammed and
     ports.                                                                                    overrun branches in
                                                                                               the fast
                                                                                               configuration
F5   The plan left the bounds of the three   medium  The resets, test_mode and every crossing  sign-off's
     reset pins and test_mode at 12.0 ns,            are bounded to 10.0 ns in both grades     constraint checks in
     above the fast period of 10.68 ns. In           (Fellhorn-MDM Specification, sections     both configurations
     the fast grade a reset path could then          2.1 and 2.3).
     take longer than one core period,
     which the bound is there to prevent.
===  ======================================  ======  ========================================  ====================


Release 3.0's open weaknesses
=============================

Release 4.0 takes up four of the weaknesses that run 030 left open in
release 3.0, which no check had failed. The table below gives each of
them with its closure and what covers it.

==========  ==============================  ==================================  ==================
Item        Weakness in release 3.0         Closure in release 4.0              Covered by
==========  ==============================  ==================================  ==================
insertion   The insertion delay stood       The clock report holds the          clock report on
            10 ps under the chip's budget   insertion delay to 3.45 ns on       the extracted
            of 3.5 ns (3.49 ns).            extracted wires, 50 ps inside the   layout: 3.416 ns,
                                            budget, with the earliest gate at   earliest gate
                                            1.25 ns (Fellhorn-MDM               1.256 ns (run 033)
                                            Specification, section 6.1). The
                                            first release commit missed the
                                            gate budget (1.234 ns, run 032);
                                            the regional trees were reworked
                                            below the gates.
leaf ECO    The clock leaf ECO chose        The ECO reads the clock-pin slew    make
            leaves by their sinks' slew at  at the typical corner, which        leaf-slew-fault (a
            ss against 0.225 ns, a limit    sign-off limits, and moves every    leaf of 16 sinks
            that rested on release 3.0's    leaf over 0.145 ns there.           pulled 600 um
            ratio of tt to ss slew.                                             toward its driver
                                                                                reads 192 ps and
                                                                                is listed)
estimates   The clock stage's estimates     The error is measured by gate and   clock report at
            were no verdict, and their      region against the extracted        the clock stage,
            error was known only roughly,   figures of releases 3.0 and 4.0.    runs 030, 032 and
            from release 3.0 alone.         The gates read 0.017 to 0.046 ns    033
                                            early, and each region's latest
                                            sinks between 0.115 ns late and
                                            0.012 ns early. The clock stage is
                                            budgeted with at least 1.23 ns at
                                            the gates and at most 3.438 ns at
                                            the sinks. Release 4.0's final
                                            clock stage misses both (1.215
                                            and 3.477 ns, errors 0.041 ns
                                            and 0.061 ns, run 033), so the
                                            verdict is the extracted
                                            layout's.
bench       The bench's twelve runs took    The bench time of each grade is     run 032
            about 40 s, at sign-off's       measured in the release run: 43.5
            limit.                          s standard and 35.5 s fast, under
                                            load; the standard grade stays
                                            over 40 s.
==========  ==============================  ==================================  ==================
