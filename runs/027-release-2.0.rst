########################################
Run 027: release 2.0 layout and sign-off
########################################

Release 2.0 lays out the release 1.1 function again, with ECO 1 folded
into the sources (run 026), 33 local clock gates (Fellhorn-MDM
Specification, section 6.4) and 204 spare groups (Fellhorn-MDM
Integration Notes, section 2.5). This run is a whole ``make signoff
FLOW_THREADS=4 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` in the working
tree of commit 9443087, from synthesis to GDS, the hand-off views, both
sign-off configurations, the proof against release 1.1 and the project's
own checks, followed by the checks that the run showed wrong and a release
run in a clean clone (section 3).

1. Before and after
===================

The table compares the folded sources laid out with release 1.1's scripts
(run 026) with release 2.0. Timing, slew, IR drop and sign-off's power
come from sign-off, the clock figures from the project's clock report at
ss on extracted wires, and the hand-off power from the power report at
tt.

==================================  ==================  ==================
Figure                              Folded sources      Release 2.0
                                    (run 026)           (run 027)
==================================  ==================  ==================
synthesized cells                   46,602              46,873
placed cells, spares included       51,297 (no spares)  54,368
cell area (sign-off)                not run             610,105 um2
design area (flow's count)          2,076,697 um2       2,098,658 um2
setup slack, ss                     +0.91 ns (flow)     +0.909 ns
hold slack, ff                      +0.09 ns (flow)     +0.087 ns
clk_core insertion delay            3.42 ns             3.46 ns
clk_core skew                       0.31 ns             0.41 ns
arrival at the regional gates       1.24 to 1.37 ns     1.21 to 1.34 ns
clk_core flops behind a gate        92.1%               92.1%
clock-pin slew at tt                126 ps (run 023)    142 ps
static IR drop                      0.21%               0.21%
reception power, hand-off           23.25 mW            16.21 mW
idle power, hand-off                7.11 mW             2.55 mW
reception power, sign-off, less     23.12 mW            16.16 mW
the SRAM allowance
idle power, sign-off, less the      7.06 mW             2.54 mW
SRAM allowance
==================================  ==================  ==================

The local gates take 7.0 mW off the reception power (23.2 to 16.2 mW)
and 4.6 mW off the idle power (7.1 to 2.5 mW). The design area grows by 22,000 um2, 17,867 um2 of it the spare groups. The insertion delay rises by 40 ps and the skew
by 100 ps, both inside their targets, and the earliest regional gate
moved from 1.24 to 1.21 ns, 10 ps inside its window.

2. Power by clock tree
======================

The table gives each tree's power in mW before and after, from the
hand-off power breakdown, and the part of it behind local gates after.

================  ======  ===========  =========  ===========  =========  ======
Tree              Flops   Workload run            Idle run                Local
----------------  ------  ----------------------  ----------------------  ------
\                         before       after      before       after      after
================  ======  ===========  =========  ===========  =========  ======
trunk             0       0.136        0.131      0.136        0.131      0.000
clk_core ungated  619     4.776        1.603      4.768        1.596      0.020
capture           175     5.416        2.373      0.042        0.039      1.366
correlator        1,601   10.126       10.704     0.010        0.010      0.000
detector          1,339   0.394        0.334      0.009        0.009      0.000
decoder           3,874   0.142        0.143      0.061        0.061      0.000
transmit          183     0.136        0.135      0.014        0.014      0.000
clk_host          629     1.308        0.252      1.308        0.252      0.015
clk_fe            1,125   0.815        0.534      0.766        0.436      0.063
spare flops       204     0.000        0.001      0.000        0.000      0.000
total             9,749   23.249       16.210     7.113        2.547      1.465
================  ======  ===========  =========  ===========  =========  ======

The ungated clk_core tree loses two thirds of its power, because 437 of
its 619 flops and the leaves below them now stop, and its root needs no
delay stages. clk_host loses 81%, since 560 of its 629 flops sit behind
the ingress word gates and the output gate. clk_fe loses less, because
the integrators and the input registers stay ungated by design (Design
Review, row P4), and the combs load at d = 2 in every cycle of a window.
In the workload run the two capture buffers' SRAM power falls from 4.04
to 1.35 mW, since each is clocked only in the cycles that select it. The
correlator region's power rose by 0.58 mW, all of it clock, because its
leaves were padded against a later target. The local column counts the
gates, their buffers, the flops behind them and their SRAMs. The power
behind each gate is given in the hand-off reports
``power_breakdown.workload.txt`` and ``power_breakdown.idle.txt``, whose
copies from the clean clone's release run (section 3), with the same
totals as this run, are runs/027-power-breakdown-workload.txt and
runs/027-power-breakdown-idle.txt. The estimate of section 6.4 of the
specification (3.8 mW saved in idle) compares with the measured 4.6 mW.

The power by report group is given next, in mW.

==============  ===========  =========  ===========  =========
Group           Workload run            Idle run
--------------  ----------------------  ----------------------
\               before       after      before       after
==============  ===========  =========  ===========  =========
sequential      8.466        5.767      3.502        1.046
combinational   3.431        3.412      0.000        0.000
clock           7.182        5.548      3.521        1.413
macro           4.170        1.483      0.090        0.087
total           23.249       16.210     7.113        2.547
==============  ===========  =========  ===========  =========

3. Sign-off
===========

Sign-off of the main configuration passed 28 checks and failed one, with
frozen, rebuilt, levels, faults and record not applicable (the record was
written). crossings failed, because the qualified crossing still named
the ingress FIFO's old storage array, which the word gates split into one
register per word.

.. code-block:: text

   FAIL  crossings    7 of 9 items passed, 202 s
       fail unlisted/func: 528 crossings with no [[crossing]] entry:
       u_host_bridge.u_ingress_fifo.word_gates.word_slot[9].word_data[32] (clk_host) to
       u_host_bridge.ingress_last (clk_core)
   PASS  drc          3 of 3 items passed, 3315 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: setup_slack_ns=0.90876 hold_slack_ns=0.08683 power_mw=46.163 reception_power_mw=16.163

With the crossing naming the word registers (commit 12cd755), ``signoff
run --only crossings`` passed 9 of 9. The idle configuration, judged with
``--only bench,placement,power,goals``, passed its goal at 2.54 mW.

Release runs
------------

Release 2.0 is commit 1ef8794. The commits after it add the results
below and change only the run records and the README. Two release runs
were made on it. runs/027-signoff.txt holds their
report lines.

* ``make signoff FLOW_THREADS=4 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release``
  in a clean clone with an empty build folder, from synthesis to GDS, the
  hand-off views, both configurations, the proof against release 1.1 and
  the project's own checks, in 94 minutes. The main configuration gave
  SIGNOFF PASS with 29 passed and nothing open. Its lock check was not
  applicable, because the clone holds no copy of the locked limits, and
  the record check passed 18 of 18 against runs/signoff.csv. The idle
  configuration passed its goals at 2.54 mW (``--only``, so its verdict
  is PARTIAL by design). Every own check of the run passed, with the
  lines of section 4 and the same figures. The layout is the one of the
  working-tree run: setup +0.90876 ns, hold +0.08683 ns and power 46.163
  mW are equal to the last digit, and the clock report gives the same
  figures.
* ``signoff run -j 8 --release signoff/fellhorn_mdm.toml`` in the
  working tree of 1ef8794, which holds the copy of the locked limits,
  reading the clean clone's build folder, in 63 minutes: SIGNOFF PASS with
  30 passed and nothing open, the lock check passing 3 of 3 and the
  record 18 of 18, with the same figures.

CI (``.ci/run`` in a fresh clone of 1ef8794 with an empty HOME) passed
in 826 s, beside the clean clone's release run.

4. Own checks
=============

Every own check of ``make signoff`` passed on the final layout, except
the first form of the proof against release 1.1 (section 5). The lines
below are from the run's log.

.. code-block:: text

   scan_shift: passed                      (8 chains, 9,545 scan flops)
   rtl: xcheck: passed, 1867 samples
   netlist: xcheck: passed, 1867 samples
   start_states RTL: passed, 60 runs in 27 s
   start_states NETLIST: passed, 60 runs in 227 s
   clock_report: passed
   utilization: passed, floorplan at 44.68%, target 45% within 1 point
   sram_slew: passed, every address and mask pin within 0.5 ns
   room_start: BENCH PASS on the RTL and on the final netlist
   cases: all 13 case folders of release 1.1 equal
   check_views: passed
   sdc_readback: 6 hand-off SDCs within 10 ps of the project's constraints
   d10: FIGURE search_cycles 76064, FIGURE combine_word_cycles 4, BENCH PASS

The idle-clock counts (``make idle-clocks``) passed in the workload and
idle runs with the local gates in place. The proof against release 1.1,
run again in its two-step form after the run (``make equiv-release``),
gave EQUIVALENT for the final netlist against the RTL and for all 17
changed units against release 1.1, with the two capture buffers' gates
held open, in 2 min 33 s with its fault target, and the fault target
ended NOT-EQUIVALENT with gate_config among the suspects.

.. code-block:: text

   equiv-release: 17 changed files, 17 unit proofs and the final netlist, 0 failed
   equiv-release-fault: control_registers with the fault     NOT-EQUIVALENT   exit 1 after   1 s

Sign-off's own checks of function passed as well: the twelve runs on the
RTL, and on the synthesized and final netlists from three random starts
and from all ones (gatesim, 24 of 24). Coverage reached 98.0% of lines
and 94.8% of branches (release 1.1: 98.1% and 96.5%), the drop coming
with the gates' new enable terms. The mutants check caught 26 of 30 and
18 of 20 in control, against 85% and 70%. Its survivors are 17, 26 and 31
of release 1.1 (equivalent, run 019), 94 (the transmit clock held on,
which the clock controller's new assertions stop in every bench run but
which sign-off reads without assertions), and 1 and 95 of the gated RTL
(run 025). The rtl check rests 185 of 29,033 compare points on 20,000
random cycles, as in release 1.1.

5. Attempts that failed
=======================

Local gates with the load condition alone failed the testbench. DECIM read
back 0 in the config run, and the backpressure, telegram_room and
reset_fe runs failed, because a flop with an asynchronous reset that is
asserted from the start is reset only at a clock edge in simulation, and
its gate passed none during reset. The groups with an asynchronous reset
now open their gate in reset as the regional gates do (Design Review,
row G4).

The first clock script hung the control gates on leaves of the ungated
tree. Each gate then drove up to four leaves itself, its flops came 1.1
to 1.2 ns after its clock pin, and the ungated tree's latest sink at
3.57 ns set a balance target that the other regions followed, for an
insertion delay of 3.58 ns. Every local gate on clk_core now hangs on its
region's net beside the roots, and the insertion delay is 3.46 ns. The
placement also fenced every clock gate at the hub until only the regional
gates and control stayed there.

The direct proof of the final netlist against release 1.1's sources, with
the clock gates read as enables, found no answer in 600 to 1,200 s in
four forms. The proof was split in two steps (section 4).

The new run room_start could not join the bench, because sign-off takes at
most twelve runs, so it runs in the project's own checks (run 024).

6. Not checked
==============

The capture buffers' clock gates change the macros' clock pins, which the
proof compares as pins, so those two gates are held open in the proof and
rest on the testbench runs that read the buffers (workload, same_word,
missing_jammed, overrun, backpressure, telegram_room). The enables of the
local gates are timed by sign-off like any other path, and no exception
touches them. Mutant survivor 1 (run 025) shows only in the four settling
samples after a front-end reset at d of 4 or more, and no run covers it.
The power of the SRAMs rests on their typical views and is an estimate.
