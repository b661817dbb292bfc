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
changed for the local clock gates, and they are not answered here.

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

5. Not run
==========

The start-state sweep on a netlist was not run, because netlists carry
no assertions and no netlist with the local gates was at hand. Gate-level
simulation, the equivalence checks and a whole sign-off were not run.
Survivor 31 rests on reading alone, and the proof for survivor 26 is
bounded. The capture's and the correlator bank's assertions still stop 6
of 100 Verilator seeds at the first edge. ``make idle-clocks-fault`` no
longer shows the idle clock count failing by itself.
