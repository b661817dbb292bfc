=====================================================
025  Start states from seed 3 and mutant survivors
=====================================================

Two weaknesses that runs 018, 019 and 023 list are answered here. The
start-state sweep stopped at the first clk_core edge from seed 3 on the
SRAM wrappers' region-clock assertion, and sign-off's mutants check kept
survivors 17, 26, 31 and 94. Both changes are assertions and hold no
function. The synthesized netlist of the clock controller is the same
file with and without its new checks.

1. Start states
===============

Cause. A register whose asynchronous reset net starts asserted sees no
falling edge of that net and is reset only at its first clock edge in
simulation. At that edge the wrappers' assertion sampled select and the
region enable at their start values, so from seed 3 every run reported a
macro selected with its clock off at 7.41 ns. The simulator of the sweep
marks such runs ``pass*``, and Verilator stops on them.

Fix. The assertion now starts at the second edge of the free clock, in
sram_32x512.sv, sram_32x256.sv and sram_8x1024.sv alike. From that edge
on the enable registers are out of their start values, and they hold 1
for as long as the reset lasts.

.. code-block:: text

   -    @(posedge free_clock) select |-> clock_enable;
   +    @(posedge free_clock) 1'b1 |=> !select || clock_enable;

The wrappers have no reset port, so ``disable iff`` on the reset would
have needed a new port and changes in the units that instantiate them.
Verilator does not take a cycle delay in the antecedent (``##1 select
|-> clock_enable``), which is why the check is written with ``|=>``.

``make start-states-rtl`` runs the twelve runs of the bench's run list
from all zeros, all ones and seeds 1 to 3 (the simulator's
``--two-state=random:N``). The table below compares the RTL of commit
6199f8d before and after the fix with the current RTL, which also has
the local clock gates and the checks of section 2.

==========================================  ====================  ====================  ====================
Run                                         Before the fix        After the fix         Current RTL
==========================================  ====================  ====================  ====================
make start-states-rtl, 60 runs              60 passed, 12 marked  60 passed, none       60 passed, none
                                            pass* (seed 3)        marked, 28 s          marked, 47 s
Verilator, test=config, seeds 1 to 100      62 passed             94 passed             94 passed
(``+verilator+rand+reset+2``)
==========================================  ====================  ====================  ====================

.. code-block:: text

   before:  telegram_room seed3: exit 1, ERROR: rtl/sram_32x512.sv:54: sram_32x512 selected while its region clock is off
   after:   start_states RTL: passed, 60 runs in 28 s

In the Verilator sweep the wrappers stopped 34 seeds before the fix and
none after it. The six seeds that still stop do so at 7 ns on the
capture's and the correlator bank's own assertions, which have
``disable iff (!rst_n)`` but see an internal reset net that starts at 1
and falls only at the first edge. They are outside the wrappers and
were left as they are.

The check was seen to fail on bad inputs. A small testbench drives all
three wrappers with select high and the enable low, first at the first
edge alone, which passes, and then at a later edge, where each of the
three reports the error. A copy of the RTL whose transmit enable leaves
out transmit_busy fails the workload and config runs on the telegram
store.

.. code-block:: text

   ERROR: rtl/sram_32x512.sv:58: sram_32x512 selected while its region clock is off  Time: 45000  Scope: wrapper_tb.u_a
   ERROR: rtl/sram_32x256.sv:57: sram_32x256 selected while its region clock is off  Time: 45000  Scope: wrapper_tb.u_b
   ERROR: rtl/sram_8x1024.sv:56: sram_8x1024 selected while its region clock is off  Time: 45000  Scope: wrapper_tb.u_c
   config: [22199000] %Error: sram_8x1024.sv:56: Assertion failed in fellhorn_mdm_tb.dut.u_transmit.u_telegram_store

2. Region clock checks
======================

The clock controller now asserts, for each of the five regions, that the
enable register is 0 after a cycle in which none of the region's terms
was high. The terms are those of the enable itself, so the checks hold
the enables to their requests and fail where a term is stuck high or an
extra term keeps a clock on, as survivor 94 does. The transmit check is
given below.

.. code-block:: text

   property transmit_stops;
     @(posedge clk) disable iff (!rst_n)
       rst_n && !(transmit_busy | store_request | transmit_request) |=> !transmit_enable;
   endproperty

``disable iff`` alone was not enough. The enables load 1 on the edge
that releases the reset, and the four-state simulator tests the disable
condition after that edge, so the first version failed in the sweep's
runs at 1,533 ns, the first edge after the reset. The sampled rst_n in
the antecedent keeps that edge out. On the design all thirteen runs pass in Verilator, and the
sweep passes from every start. Each check was seen to fail on a copy of
the RTL whose next enable for that region is ORed with 1, as listed
below.

==============  ===========================================================
Enable held     First failure
==============  ===========================================================
transmit        every run, at 1,546 ns: clock_controller: transmit clock on
                with no request (survivor 94 by hand)
capture         idle, at 1,546 ns: capture clock on with no request
correlator      idle, at 1,546 ns: correlator clock on with no request
detector        idle, at 1,546 ns: detector clock on with no request
decoder         idle, at 1,546 ns: decoder clock on with no request
==============  ===========================================================

Note that ``make idle-clocks-fault`` now fails on its bad input through
the transmit check, before the idle span is reached. Built with
``--no-assert``, the same copy still fails on the clock count, with the
figures of run 019.

.. code-block:: text

   BENCH FAIL at 2375830 ns: the transmit clock ticked 7315 times in the idle span from 2282049 ns
   BENCH FAIL at 2005861 ns: the transmit clock ticked 156008 times in the idle span from 5830 ns

3. Survivors
============

``signoff run signoff/fellhorn_mdm.toml --only mutants -j 4`` on the
current RTL drew the mutants below as survivors. The check passed in
796 s.

.. code-block:: text

   survivor 1 (all): rtl/cic_decimator.sv:201: u_frontend.u_cic_decimator.ring_high is never reset
   survivor 17 (all): rtl/gmsk_modulator.sv:277: u_frontend.u_radio_control.decim[2] stuck at 1 in 'k + 2 < 32'(decim)'
   survivor 26 (all): rtl/detector_multiplier.sv:35: u_detector.u_multiplier.step[4] inverted (Yosys's $aldff, pin Q)
   survivor 31 (all): rtl/sync_2ff.sv:20: u_capture.u_toggle_sync.stage1 is never reset
   survivor 94 (control): rtl/clock_controller.sv:65: u_control.u_clocks.transmit_busy stuck at 1 in 'transmit_busy | store_request'
   survivor 95 (control): rtl/burst_scheduler.sv:322: 'state == TX_BURST' stuck at 1, in the logic of u_control.u_scheduler.burst_advance

The arguments of run 019 for 17, 26 and 31 were checked again and hold,
so the three stay listed as equivalent.

* Survivor 17. In the netlist that the check simulates, the drawn bit
  sits in ``3'h7 < {decim[3], decim[2] | mutant, decim[1:0]}``, the
  comparison for k = 5. It is true exactly when decim[3] is set, whatever
  bit 2 holds.
* Survivor 26. With bit 4 read inverted by every reader, the increment
  and the hold path included, step n reads n xor 16 for even n and n for
  odd n, so 21 first appears at n = 21, as in the design. A bounded proof
  of 70 cycles on a miter of the multiplier and a copy with that
  inversion found no difference in done from any order of starts. The
  product follows, because running falls with done and the data path is
  shared. The same miter fails at cycle 13 with bit 0 inverted.
* Survivor 31. The RTL was read again. The synchronizer's first stage
  holds sample_toggle at the end of the core reset, so the one extra
  sample count comes a few capture edges earlier than in the design, and
  always before the next window opens. Window start times are used only
  as differences within one reception. This was not simulated again.

Survivor 94 stays listed. The new transmit check stops every bench run
of the mutant at 1,546 ns, in Verilator and in sign-off's bench on the
RTL, but the mutants check reads the RTL without assertions (its
``read_slang --ignore-assertions`` and ``chformal -remove``), so the
mutant still survives there. No check at the ports can kill it without
holding the design to its own latency (run 019).

Survivors 1 and 95 are new. Both sit in code that commit c57eb18
changed for the local clock gates, and section 5 answers them.

4. Before and after
===================

The table below compares run 023 with the current RTL. The bench figures
come from ``signoff run signoff/fellhorn_mdm.toml --only design,bench``,
and coverage from ``--only coverage``.

==============================  ==================  ==================
Figure                          Run 023             This run
==============================  ==================  ==================
Mutants caught, all             27 of 30 (90.0 %)   26 of 30 (86.7 %)
Mutants caught, control logic   19 of 20 (95 %)     18 of 20 (90 %)
Survivors                       17, 26, 31, 94      1, 17, 26, 31, 94,
                                                    95
Line coverage                   98.1 %              98.0 %
Branch coverage                 96.5 %              94.8 %
Bench runs                      12                  12
Bench simulation time                               30.3 s
Design and bench checks         pass                pass
==============================  ==================  ==================

The checks of this run hold no function, and the mutants check does not
read them. The two new survivors account for the lower mutant figures.
The fall in branch coverage came with the local clock gates and was not
analysed.

5. Survivors of the gated RTL
=============================

Each of the two survivors was applied by hand to a copy of the current
RTL, and the copy was built with Verilator as the room-start check builds
the bench. The twelve bench runs and room_start pass on both copies.
Survivor 1 is not equivalent at the ports, but no case can show it while
every reception runs at d = 2. Survivor 95 is equivalent. The
comparisons below come from copies that also write the unit's values to
a file. Each build took 30 s, and the 39 runs of the three builds took
26 s on four jobs.

.. code-block:: text

   survivor 1 (all): rtl/cic_decimator.sv:201: u_frontend.u_cic_decimator.ring_high is never reset

The upper halves of the comb delays keep their old contents through a
front-end reset, or their start values after power-up, and the first
four decimated samples after the reset carry them. A sample takes comb
bits 4d - 4 to 4d + 11 and the upper halves start at bit 26, so the
error reaches the sample port only at d = 4 and above. One sequence that
shows it is a reception, a front-end reset and then a reception at d = 6
whose first window holds the first decimated samples after the reset.
The reset_fe sequence of the bench gives this, because the radio sends
64 zero inputs after the reset, of which the decimator counts 63, and
no sample is delivered before the next window opens. On that window of
zero samples the model's search over bins 30 to 32 gives four candidates
of metric 0 for the design. With the four samples that the mutant gave
at d = 6 in the unit testbench below, it gives a best metric of 3,436
at offset 1, so P1 to P4 of the burst report differ.

A new case could catch the mutant. It would repeat the reset_fe sequence
at d = 6 or above, where all four settling samples fall into window 0.
At d = 4 only the fourth does, as sample 0. The model restarts its
decimator from zero at every front-end reset, so the case would hold the
design's values. Note that the Interface document (section 2.1) leaves
these four samples to the filter's settling, so such a case holds the
design to values that the host is told not to use. A case that relies
on power-up alone is weaker, because the error then depends on the start
state. From all ones at d = 4 it moves only samples 1 and 3, which the
search never reads.

A testbench drives the decimator and the mutant side by side with 32
outputs at each ratio: 8 after power-up, 8 of zero input after a reset
that follows data, 8 more of data and 8 after a second reset. The table
below gives the outputs that differ.

=====  =====================  =====================
d      Start from zeros       Start from all ones
=====  =====================  =====================
2, 3   0                      0
4      8                      10
5, 6   8                      12
8      8                      12
10     8                      8
=====  =====================  =====================

The table below lists the other runs on survivor 1.

============================================  ======================================
Run                                           Result
============================================  ======================================
Bench, 13 runs, start from zeros              13 passed
Bench, 13 runs, start from all ones           13 passed
(``+verilator+rand+reset+1``)
Sample port against the design, 13 runs       37,743 decimated samples, all equal
Upper comb halves against the design          8 differ, the four after each of the
                                              two front-end resets of reset_fe
                                              that follow received samples
Synthesis of the mutant with d tied           no ring_high register left at d = 2
                                              and 3, all 8 in the fan-in of
                                              sample_data at d = 4, 5 and 10
Bounded check against the design, d = 4       fails at step 22
============================================  ======================================

.. code-block:: text

   survivor 95 (control): rtl/burst_scheduler.sv:322: 'state == TX_BURST' stuck at 1, in the logic of u_control.u_scheduler.burst_advance

The mutant differs from the design only in a cycle in which burst_seen is
high outside TX_BURST, and then in both the gate's enable and the
registers' select. The framer raises burst_done only at the end of a
burst begun by burst_start, at whose edge the scheduler enters TX_BURST,
and the scheduler leaves TX_BURST only on burst_seen or on a front-end
abort. An abort needs the front-end reset to have passed the core's
two-flop synchronizer, and the framer's link synchronizer samples
tx_symbol_ready at the same clk_core edges from the edge of burst_start
on. The modulator holds that pin low until a clk_fe cycle (eight clk_core
cycles) after the reset ends, so the link falls no later than the abort
while a burst runs, and within two edges of an abort at the edge of
burst_start, long before that burst could end. A burst_done just before
the abort is still seen in TX_BURST, where the design advances as well.

The argument holds with test_mode low and assumes that the two
synchronizers resolve alike, as they do in every simulation. With
test_mode high the reset pin bypasses the front end's synchronizer, so a
front-end reset shorter than two clk_core cycles at the start of
TX_BURST_START could let the framer run a whole burst in ABORT_DRAIN,
which the mutant would count. That case was not simulated.

The scheduler's outputs and registers, schedule_load included, were
written on every change in both copies. They are equal in all 13 runs,
and burst_seen never came outside TX_BURST. The runs end 12 bursts in
TX_BURST and abort 38 transmit schedules, 30 of them in TX_BURST, 2 in
TX_BURST_START and 6 in TX_GAP. The comparison was seen to fail on a copy
whose advance leaves out the last burst, where workload still passes on
the bench and 5 lines of the record differ.

6. Not run
==========

The start-state sweep on a netlist was not run, because netlists carry
no assertions and no netlist with the local gates was at hand. Gate-level
simulation, the equivalence checks and a whole sign-off were not run.
Survivor 31 rests on reading alone, and the proof for survivor 26 is
bounded. The capture's and the correlator bank's assertions still stop 6
of 100 Verilator seeds at the first edge. ``make idle-clocks-fault`` no
longer shows the idle clock count failing by itself.

No formal check was made for survivor 95. On its own the scheduler takes
burst_done as a free input, and the argument needs the framer, the clock
controller and the front-end reset path. A bounded check of the whole
decimator against survivor 1 at d = 2 did not finish (step 20 after 15
minutes), so d = 2 and 3 rest on the synthesis result. No case at d = 4
or above was written for survivor 1.
