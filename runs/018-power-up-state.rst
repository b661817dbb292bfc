==========================================
018  Register start states
==========================================

Run 014 failed its gate-level check on the final netlist in one run
only, test=uplink_reject, and only from all ones and from seed 2. Two
tracked burst reports carried a wrong phase with the right frequency.
Equivalence proofs hold from reset on and the RTL runs start from one
fixed value, so neither can show a register without reset whose start
value reaches a port. This run adds that check and looks for such a
register in the phase path.

.. code-block:: text

   FAIL  gatesim      19 of 20 items passed, 1022 s
         fail final/test=uplink_reject: fails from seed2, ones: BENCH FAIL at 3249393 ns: packet 14
         (BURST_REPORT arg 1) word 6: P5 phase/frequency expected 8739/fe7d got 86b6/fe7d

The new target ``make start-states`` runs every run of the bench from
all zeros, all ones and three seeded random starts (seeds 1, 2 and 3),
first on the RTL and then on a netlist (``START_NETLIST``, by default
the final one). The RTL is held in two states, so every register and
memory of the design takes the start value. In the netlist only the
flops, latches and clock gates of the cell models do, and the SRAMs
start unknown. A run passes on the bench's pass line. Errors that the
simulator reports beside a pass are marked ``pass*`` and listed below
the table. Two runs go side by side with two threads each.
``make start-states-fault`` feeds the check an RTL copy whose tracker
gain (TRACK_GAIN) skips its reset, and passes only when the check fails.
The RTL part takes 19 s, so CI runs it and its fault target.

Cause. No register's start value reached a port. The RTL and the
netlist of run 017 passed all 55 runs. The words at host_m_axis, the
transmit samples and the radio pins after the reset were identical
from zeros, ones and five seeds in every run, and equal to a four-state
run from unknown, which put no unknown on a port. A further 300 seeds of
test=uplink_reject on the RTL and 120 on the netlist of run 017 passed.
In the phase path every register without reset is written before it is
read, in the order that the detector's states impose, as listed below.

===================  ==========================================  ==========================
Unit                 Registers without reset                     Written at
===================  ==========================================  ==========================
capture              window_start, write_address,                every sample of a window
                     sample_register
capture              detect_buffer_delay                         every capture edge, also
                                                                 in reset
detector             offset, bin, pilot_time, held gains         job accepted
detector             read_address, pilot_angle, sample_word,     IDLE, FIRST_LATCH, BEAT
                     data_angle
pilot estimator      sum_x, sum_y                                cleared at job accepted
                                                                 and at each segment vector
pilot estimator      phases, steps, pairs, slope, residual,      each segment, then state
                     intercept, centre_phase                     by state before INTERCEPT
CORDIC, multiplier   x, y, z, operand, upper, lower              start
phase tracker        phase, frequency, interval, predicted,      INTERVAL to ANGLE, before
                     phase_error, frequency_error, start_angle   done
===================  ==========================================  ==========================

The netlist of run 014 is no longer kept. Its synthesized netlist and
the final netlists of runs 015 and 017 pass every start, so the failure
belonged to that layout's netlist or to its zero-delay simulation and
not to the frozen RTL. Its cause stays unknown. The RTL was not changed
and the freeze record has no new entry.

Reset at the first edge. From seed 3, every RTL run reports the SRAM
wrappers' region-clock assertion at 7.41 ns, the first clk_core edge,
while the bench still passes. A register whose asynchronous reset net
starts asserted, or sees no falling edge of it, is reset only at its
first clock edge in simulation, and the assertions sample the start
values at that edge. In silicon the reset acts as a level, so this is a
property of the simulation. Verilator stops on it, though. With
``+verilator+rand+reset+2`` seed 3 stops every run, and 38 of 100 seeds
stop test=config, at 7 ns on the region-clock assertions or on two
others of the capture and the correlator bank. The
sign-off runs do not show it, because the bench starts from zeros and
the netlists carry no assertions. Asserting the reset pins with a
falling edge in the bench does not help, because an internal reset net
can still start low.

.. code-block:: text

   run              zeros   ones    seed1   seed2   seed3
   uplink_reject    pass    pass    pass    pass    pass*
     uplink_reject seed3: exit 1, ERROR: rtl/sram_32x512.sv:54: sram_32x512 selected while its region clock is off
   [7000] %Error: sram_32x512.sv:54: Assertion failed in fellhorn_mdm_tb.dut.u_capture.u_capture_buffer0:
   sram_32x512 selected while its region clock is off

The bad input fails 45 of the 55 runs from every start. Its first miss
is the phase of the first tracked report, the symptom of run 014.

.. code-block:: text

   run              zeros   ones    seed1   seed2   seed3
   workload         FAIL    FAIL    FAIL    FAIL    FAIL
   uplink_reject    FAIL    FAIL    FAIL    FAIL    FAIL
   reset_fe         pass    pass    pass    pass    pass*
     uplink_reject zeros: BENCH FAIL at 1552768 ns: packet 9 (BURST_REPORT arg 1) word 6: P5 phase/frequency expected 6dd9/fbdb got 7122/fbae
     uplink_reject ones: BENCH FAIL at 1552768 ns: packet 9 (BURST_REPORT arg 1) word 6: P5 phase/frequency expected 6dd9/fbdb got 6a9e/fc07
   start_states RTL: FAIL, 45 of 55 runs failed in 18 s
   start-states: failed on the bad input, as it must

The sweeps are compared below. Each ran on 4 threads.

==========================  ===========  ===========  ======
Design                      Runs passed  Marked pass  Time
==========================  ===========  ===========  ======
RTL, tracker gain unreset   10 of 55     2            18 s
RTL, frozen                 55 of 55     11           19 s
Netlist of run 017          55 of 55     0            147 s
RTL in Verilator            44 of 55                  16 s
==========================  ===========  ===========  ======

The Verilator row was run by hand with ``+verilator+rand+reset+0``,
``+1`` and ``+2`` with seeds 1 to 3, and its 11 misses are the seed-3
stops at 7 ns. Not run were the netlist of run 014, which is gone, a
netlist synthesized for this run, which no RTL change called for, and
sign-off's own gate-level check, whose last result (run 017) passed.
The long run at the service decimation is outside the runs file and was
not swept.
