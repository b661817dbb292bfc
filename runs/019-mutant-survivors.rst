==============================================
019  Mutant survivors and idle region clocks
==============================================

Sign-off's mutants check of run 017 caught 26 of 30 drawn mutants and 19
of 20 in control logic. The five survivors are answered below, one with
a new test and four with an argument that no test at the ports can tell
them apart from the design by the specification's behaviour. The last
of them keeps the transmit clock on while its region is idle, which
nothing in the testbench checked, so the testbench now counts the edges
of the five gated clocks in idle spans. A
new run, idle, holds the block idle after reset and configuration for a
power estimate. The RTL is unchanged.

1. Survivors
============

The survivors of run 017 were the following.

.. code-block:: text

   survivor 17 (all): rtl/gmsk_modulator.sv:277: u_frontend.u_radio_control.decim[2] stuck at 1 in
                      'k + 2 < 32'(decim)', in the logic of u_frontend.u_gmsk_modulator.count_mask
   survivor 25 (all): rtl/branch_metric.sv:98: u_decoder.u_viterbi.u_branch_metric.stage2_load stuck at 1
                      as the condition of 'if (stage2_load) begin', in the logic of half_difference
   survivor 26 (all): rtl/detector_multiplier.sv:35: u_detector.u_multiplier.step[4] inverted
   survivor 31 (all): rtl/sync_2ff.sv:20: u_capture.u_toggle_sync.stage1 is never reset
   survivor 94 (control): rtl/clock_controller.sv:65: u_control.u_clocks.transmit_busy stuck at 1 in
                      'transmit_busy | store_request', in the logic of transmit_next

Survivor 17 is equivalent. The loop is unrolled, and the drawn bit sits
in the comparison for k = 5 alone, 7 < decim. That comparison is true
exactly when decim[3] is set, whatever decim[2] holds, so forcing
decim[2] to 1 leaves count_mask unchanged for all 16 codes of DECIM,
legal or not.

Survivor 25 was killed by a new test. The mutant reloads the half
differences of pattern 6 in every cycle instead of with the branch
metrics. That matters only while the array waits for a traceback. At the
end of the first window the branch metrics of step 192 are held, while
stage 1 already holds the LLRs of step 193, so the eight ACS units of
pattern 6 make the decisions of step 192 from the LLRs of step 193. With
strong LLRs the path metrics are far apart and the decoded bits do not
move. The same_word run now ends with three bursts of a 34-byte
telegram, which leave most of the LLR store at zero, so that many path
metrics tie and each decision of step 192 turns on that step's own
branch differences. The run caught the mutant in sign-off's mutants
check.

.. code-block:: text

   25,all,caught,test=same_word,"rtl/branch_metric.sv:98: ... in the logic of ...half_difference"
   BENCH FAIL at 3504361 ns: packet 17 (TELEGRAM arg 34) word 7: telegram bytes 20..23 expected
   0300ba00 got 2500ba00

Survivor 26 is equivalent. Every multiplication starts with step at 0,
and step has no reader but the end test step == 21. With bit 4 read
inverted, the counter reads 16, 1, 18, 3, 20, 5, ... and first reads 21
at the 21st step, as the true counter does, so done and the product come
in the same cycle. Between multiplications the stored bit 4 toggles with
each detector clock, but nothing reads it before start writes 0 again.

Survivor 31 is equivalent at the ports. All five region clocks run while
the core reset is asserted, so the first synchronizer stage already
holds sample_toggle when the reset ends, and the synchronizer output
differs only until the capture clock's first edges after the reset and
at the next RX_START. No window can open then, because it follows a
retune and at least 64 cycles of RX_GAP. The mutant can move the sample
count by two for the whole of the next reception. The detector uses
window start times only as differences between bursts of one reception,
so no output changes.

Survivor 94 keeps the transmit clock on, which costs power, and it also
moves the transmit schedule by one clk_core cycle, because encode_start
and burst_start no longer wait a cycle for the enable register. At the
pins this shifts fe_retune, fe_tx_on or fe_tx_valid by one clk_fe cycle
in the workload, config, uplink_reject, reset_core and reset_fe runs,
for example the first fe_tx_valid of the config run's transmission at
52,155 ns in place of 52,258 ns. The specification bounds these
latencies but does not fix them, so a check at the ports would hold the
design to its own latency and not to the specification. The idle clock
checks of the next section catch the mutant, but sign-off's runs do not
contain them.

For survivors 26 and 31 the arguments were also checked by simulation.
A copy of the RTL with each mutation by hand gave the same times of
every radio control change, fe_tx_valid edge, egress word, mcu_irq and
mcu_wake change and ingress stall as the design, in all eleven runs.

2. Idle region clocks
=====================

An idle span is a new ingress step of the testbench. The host waits a
given number of clk_host cycles, and the regions named must take no
clock edge. The gated clocks have no port, so the testbench reads
gclk_capture, gclk_correlator, gclk_detector, gclk_decoder and
gclk_transmit inside the design, but only when it is built with
IDLE_CLOCK_CHECK. Sign-off builds the testbench without it, because its
runs must stay at the ports and also run on netlists that lack these
nets, and its design check still finds no reference inside the design.
The spans are placed as listed below.

==========  ================================================  ==========================
Run         Span                                              Regions stopped
==========  ================================================  ==========================
workload    after each of reports 0 to 2, 3,000 clk_host      correlator, detector,
            cycles (7,300 clk_core cycles), ending about      decoder, transmit
            9,000 cycles before the next window closes,
            with an uploaded telegram waiting
idle        2 ms after reset and configuration                all five
==========  ================================================  ==========================

The capture region is left out of the spans between bursts, because it
stays on for the whole of a reception. On the design every span passes.
Stretched to 8,000 clk_host cycles on a copy of the case, the first span
fails, because window 1 closes and the correlator clock starts 3,261
clk_core cycles before the span ends.

Each region's check was seen to fail on a copy of the RTL whose clock
controller holds that region's next enable at 1, as listed below. The
first row is survivor 94.

==============  ======================================================================
Enable held     First failure
==============  ======================================================================
transmit        workload: the transmit clock ticked 7315 times in the idle span from
                2282049 ns, and idle: 156008 times in the span from 5830 ns
capture         idle: the capture clock ticked 156008 times in the idle span from 5830 ns
correlator      workload: the correlator clock ticked 7315 times in the idle span from
                2282049 ns
detector        workload: the detector clock ticked 7315 times in the idle span from
                2282049 ns
decoder         workload: the decoder clock ticked 7316 times in the idle span from
                2282018 ns
==============  ======================================================================

3. Idle run
===========

The idle run writes the configuration registers, reads some of them
back, checks that mcu_irq and mcu_wake are low, and then waits 2 ms
(156,000 clk_core cycles) with the radio off, no ingress packet and
every region idle, before checking the pins again. Its activity comes
from sign-off's power check, in the same way as the workload's, because
the testbench writes no file. The check takes the run named workload
unless the configuration's [power] workload names another run, so the
power figure stays on the workload. The idle activity is made by the
power check of a configuration that includes signoff/fellhorn_mdm.toml
and sets [power] workload = "test=idle", run with an output folder of
its own, whose activity/activity.tcl then holds the idle activity. A
trial of this on a copy of the routed layout of the time reported the
power on the run test=idle, with 100% of 210,899 pins annotated.

4. Results
==========

The table below compares run 017 with the sign-off runs
``signoff run signoff/fellhorn_mdm.toml --only design``, ``--only
bench,coverage`` and ``--only mutants`` on this testbench, and with
``--only design,bench,coverage`` on a copy whose design.json also lists
+test=idle.

==============================  ==================  ==================  ==================
Figure                          Run 017             This testbench      With the idle run
==============================  ==================  ==================  ==================
Mutants caught, all             26 of 30 (86.7 %)   27 of 30 (90.0 %)
Mutants caught, control logic   19 of 20 (95 %)     19 of 20 (95 %)
Line coverage                   98.05 %             98.05 %             98.05 %
Branch coverage                 96.44 %             96.44 %             96.44 %
Bench runs                      10                  10                  11
Bench simulation time           15.2 s              15.9 s              18.6 s
Design check                    pass                pass                pass
==============================  ==================  ==================  ==================

The simulation time is sign-off's rtl_simulation_s, the sum of the runs,
against the 40 s allowed. Line and branch coverage do not move, because
the new parts reach code that other runs already reach.

5. Not run
==========

The idle run is not yet among the runs that design.json gives sign-off,
so the mutants figures cover ten runs. The idle clock checks have no
make target yet and were run by hand on the RTL and on the five altered
copies, so no automatic run keeps them from going stale. Gate-level
simulation of the new parts of same_word and workload was not run, and
the idle run passed on a final netlist only inside the power trial.
Survivors 17, 26, 31 and 94 remain survivors in sign-off's count,
because its proof did not decide them within its time limit.
