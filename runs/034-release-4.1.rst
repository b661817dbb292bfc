##############################################
Run 034: Release 4.1, Reset Rules
##############################################

Release 4.1 is release 4.0 with four faults of the reset rules mended in
the RTL and laid out anew on release 4.0's die, pins, grid and flow.
Both grades end with SIGNOFF OPEN, because the mutant check is open as
a tool row (section 5). The release commit is 997327c, whose build
inputs are those of a2f3719. Every layout run below used eight
threads.

1. Faults and mends
===================

Each fault was seen at the ports of ``fellhorn_mdm`` on release 4.0's
RTL and broke a rule of the Fellhorn-MDM Interface.

=================================  ===================================  ===================================
Fault                              Cause                                Mend
=================================  ===================================  ===================================
a TX_START taken during a          the framer synchronized              tx_symbol_ready is synchronized on
front-end reset that outlasts its  tx_symbol_ready on the transmit      transmit's ungated clock; a
encoding never sends its burst,    region's gated clock, which stopped  burst_start that meets the link
and the block hangs (Interface     after the encoding and kept a stale  down, or a burst that loses it,
5.3)                               low, and it dropped the burst_start  ends with burst_lost, which control
                                   without telling the scheduler        takes as a front-end reset abort
a short core reset retunes the     the clk_fe side saw the core reset   the core reset reaches clk_fe
radio to channel 0 or leaves       only as a level through two flops,   through a reset synchronizer,
fe_rx_on high; the two toggles of  unordered against the toggles that   asserted at once, and radio control
one update split across a clk_fe   the reset clears; the two toggles    waits three edges after stop as
edge (Interface 2.3)               crossed as independent bits          after its own reset; one toggle
                                                                        carries the update, with the
                                                                        retune request as a level beside
                                                                        the other radio fields
a window cut by a front-end reset  capture had no front-end reset       capture drops an open window while
is completed by later samples and  input and dropped a cut window only  the synchronized front-end reset
reported (Control 3.4, Capture 2)  at the next window_open              is high, and the abort drain waits
                                                                        for capture's window_busy
a transmission aborted during its  encode_done set a retune in every    the retune of encode_done counts in
encoding still sends its first     scheduler state, also in the abort   TX_ENCODE only
retune (Control 3.4)               drain
=================================  ===================================  ===================================

Every synchronizer on a gated clock was read for the same fault. The
framer's request toggle moves only during a burst, or at the front-end
reset that cuts one, while busy holds the region clock on. Capture's
sample toggle can leave one strobe stale when the capture clock
restarts, which only moves the sample counter outside any window. Both
stay on their region clocks.

2. Tests
========

The run list of the testbench names four new runs, written for both
grades by the case generator (Fellhorn-MDM Testbench Cases, section 1).
Each fails on release 4.0's RTL in both grades and passes on release
4.1's:

==================  ======================================================
Run                 Failure on release 4.0's RTL
==================  ======================================================
fe_reset_tx_start   watchdog: 0 of 5,376 samples, 2 of 12 radio events
core_reset_short    radio event 3: retune to channel 0 in place of channel 8
fe_reset_window     report of the cut window in place of the next
                    reception's report 0
fe_reset_encode     radio event 0: retune to channel 58 after the abort
==================  ======================================================

Sign-off's bench takes twelve runs at most, so the four runs run in
``make cases-bench`` and ``make cases-fast-bench``, with every other run
of the list and room_start (17 runs, 20.4 s and 22.6 s), and in the
start-state runs on the RTL and the final netlist. The unit bench of the
radio control (``make units``) drives 70 orders of arrival of the core
reset, the toggle and the bundled fields around a clk_fe edge, which
zero-delay simulation of the top cannot show. Release 4.0's radio
control fails 39 of them.

The differences between the runs and the inputs that found the faults
are given in the cases' README, section 1.1. The shortest core reset in
core_reset_short is three clk_core cycles, because a reset that no
clk_host edge sees leaves the bench expecting the wrong sequence number.

3. Layout
=========

The flow is release 4.0's. Synthesis gives 46,434 cells (release 4.0:
46,393). On the first layout every sign-off target held in the router's
own timing, but the project's clock report failed:

========================================  =============  =========  ========
Layout                                    Earliest gate  Insertion  Skew
========================================  =============  =========  ========
release 4.0's flow, middle stage at 36%   1.30 ns        3.493 ns   0.46 ns
trunk spacing three times the minimum     1.30 ns        3.490 ns   0.46 ns
middle stage at 31%, two roots below the  1.27 ns        3.448 ns   0.44 ns
capture sample gate (release)
the same at 27%                           1.28 ns        3.471 ns   0.43 ns
leaves of at most 8 sinks below the       1.27 to        3.702 to   0.71 to
local gates, at 31, 33 and 36%            1.30 ns        3.730 ns   0.73 ns
release, and the two latest leaves split  1.27 ns        3.459 ns   0.45 ns
in the ECO
========================================  =============  =========  ========

The gates came 44 ps later than in release 4.0. The middle trunk net was
as long as before (1,067 um against 1,047 um), but it carried 46 fF of
coupling against 13 fF, to signal nets that routing laid along it, so
its clkbuf_16 drove 211 fF against 180 fF. Three times the minimum
spacing on the trunk changed neither the coupling nor the figures, so
the coupling lies on the layers beside it. A middle stage nearer the pin
lets the weaker clkbuf_8 drive less of the trunk, which took 30 ps off
the gates and 45 ps off the sinks.

Below the gates, the capture sample group's single root drove its
twelve leaves over 199 fF in 0.45 ns, and the detector job group's
leaves held up to 122 fF. Two roots of six leaves took 120 ps off the
capture region. Leaves of 8 sinks below the local gates put the local
gate's loads far from it and the balance then padded every region by a
stage. Splitting the two latest job leaves on the routed layout lightened
them but loaded their branch with the twin's input wire, so the
insertion delay grew. Neither is kept.

4. Clock figures
================

The released layout gives at ss on extracted wires:

=============================  ==============  ==============  ==============
Figure                         Run 033         Run 034         Budget
=============================  ==============  ==============  ==============
earliest regional gate         1.256 ns        1.27 ns         at least 1.25 ns
latest gate and far branch     3.34 ns         3.37 ns         at most 3.45 ns
insertion delay                3.416 ns        3.448 ns        at most 3.45 ns
skew                           0.45 ns         0.44 ns         at most 0.6 ns
flops behind a region gate     92.0%           92.0%           at least 85%
=============================  ==============  ==============  ==============

The latest sinks are the detector job group's, 3.448 ns at
u_detector_gate_detector_job_leaf11407 (120 fF). The clock stage's own
estimates read 1.21 ns and 3.462 ns, which miss its budgets of 1.23 and
3.438 ns, so the verdict is the extracted layout's.

5. Mutants
==========

Sign-off draws its mutants from the RTL, so release 4.1's draw differs
from release 4.0's. Of the 30 over all modules the benches catch 25,
against a bar of 26, and 18 of the 20 in control logic, against 14. The
five survivors are:

======  ==============================================  ==========================================
Mutant  Change                                          Why no run catches it
======  ==============================================  ==========================================
1       the decimator's upper comb delay line keeps     its stale values reach only the first four
        its value through a reset                       outputs after a front-end reset, the
                                                        settling samples that the Interface leaves
                                                        to the filter
16      bit 2 of decim forced in the modulator's        7 < decim and 7 < (decim | 4) agree for
        compare 7 < decim                               every ratio from 2 to 10 that DECIM holds
25      bit 4 of the multiplier's step count inverted   the count reads 16, 1, 18, 3, ... and still
        as it is read                                   reads 21 on the twenty-second step, so done
                                                        and the product come on the same cycle
28      the radio control's decimation follows          the ratio changes two or three clk_fe
        ctl_decim in every cycle but the first look     cycles before the toggle is seen, while the
                                                        radio settles and no sample is valid
32      capture's sample-toggle synchronizer keeps      one strobe after a core reset moves earlier
        its first stage through a reset                 by a cycle, outside any window
======  ==============================================  ==========================================

Sign-off proved two other mutants equivalent but left 16 and 25
undecided, although each is equivalent on every reachable state. Not
counting them, 25 of 28 would be caught. A run at d = 8 was added to the
config run for mutant 16 before its compare was read: it fails a hand-made
mutant of the mask bits 6 and 7 at sample 12,160, which sign-off's draw
does not contain, and it stays, since no run reached those bits before.
The two survivors in control logic are a stuck transmit-busy term of the
clock controller's enable and a stuck state term of the scheduler's
burst count.

The item is open as the row ``fellhorn_mdm*:mutants:all`` in
signoff/pending, whose reason starts with 'tool:'. ``make
mutants-equivalent`` stands in for the two undecided mutants: the
modulator bench passes at all nine ratios with mutant 16, and a twin of
the multiplier with mutant 25 gives 3,120 products on the multiplier's
cycles over 200,000 random cycles. These are simulations of every legal
ratio and of random operands, not proofs. The same changes on count bit
6, and with the step's end count at 20, fail both benches (``make
mutants-equivalent-fault``). Survivors 1, 28 and 32 have no stand-in.

6. Open items and weaknesses
============================

- The mutant item above is open, so both grades end with SIGNOFF OPEN.
- The insertion delay stands 2 ps under its budget and the earliest gate
  20 ps above its own. Both are fixed at eight threads, but routed
  variants moved them by 20 to 40 ps (section 3).
- The clock stage's estimate budgets are missed at the clock stage.
- The trunk's middle net carries 46 fF of coupling from signal routes
  along it, which no rule of the flow bounds.
- The four new runs are not in sign-off's bench, coverage, mutants or
  gate-level runs, which take twelve runs at most. They run on the RTL
  in both grades and, from every start state, on the final netlist.
- core_reset_short's resets are three to five clk_core cycles long, not
  two, and the bound of three clk_fe cycles is checked through the
  segment that the bench would start with fe_rx_on still high, not
  cycle by cycle (Fellhorn-MDM Testbench Cases, section 1.1).
- A reception of silence reports its window as found, in the model and
  in the RTL alike. fe_reset_window expects that, and it is not judged
  here.
- The framer's request toggle and capture's sample toggle stay on their
  region clocks (section 1).
- After a front-end reset the core reset's synchronizer into clk_fe no
  longer holds stop high for two edges, so the modulator's ready rises
  two clk_fe edges earlier than in release 4.0. No pin of any run moved.
- Sign-off's RTL check leaves 188 of 29,033 compare points to 20,000
  random cycles (187 in release 4.0).
- Release 3.0's outline trial stays open (row ``outline_trial``), and
  the remaining items of run 032, section 6, and run 033, section 7,
  stand as written there.

7. Sign-off
===========

A clean clone of 997327c, whose build inputs are those of a2f3719, ran
``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record``
from an empty build folder in 57 minutes and exited 0. Its final DEF
equals the working tree's byte for byte. The first clean clone, of
a2f3719, gave the same figures, but its fast grade failed on the mutant
row, whose key then named only the standard grade's configuration.

==========================================  ============  ============
Figure                                      Standard      Fast
==========================================  ============  ============
verdict                                     OPEN          OPEN
checks passed                               27            27
setup, func and shift                       +2.488 ns     +0.412 ns
hold                                        +0.083 ns     +0.083 ns
IR drop, worst rail                         0.22%         0.23%
reception power (sign-off, less 30 mW)      15.842 mW     18.310 mW
idle power (sign-off)                       2.453 mW      2.795 mW
hand-off reception and idle power           15.90 mW,     18.38 mW,
                                            2.45 mW       2.79 mW
clock-stage power budget, reception         16.050 mW     18.551 mW
and idle                                    2.486 mW      2.832 mW
coverage, lines and branches                98.7%, 95.9%  98.7%, 95.9%
mutants, all modules and control logic      25/30, 18/20  25/30, 18/20
bench, twelve runs                          38.1 s        42.5 s
==========================================  ============  ============

Both idle configurations met their goals, the hand-off views, their
checks and the pin table against release 3.0 passed, and every own
check of ``make checks`` passed, as did both long runs at d = 10. The
bench times were taken while a CI run shared the machine. The sign-off
lines are in runs/034-signoff.txt.

``signoff run -j 7`` of each grade in the working tree, on the same
layout, gave SIGNOFF OPEN with 29 checks passed each: the lock (3 of 3)
and the record (18 of 18) were compared, and only the mutant row was
open. ``signoff lock`` passes. ``signoff run --release`` was not run,
since its bars allow no open item. With nothing else on the machine the
bench took 10 s in the standard grade and 11 s in the fast grade.

``.ci/run`` in a fresh clone of 997327c with an empty HOME passed in
669 s, with the new step ci-bench (94 s).
