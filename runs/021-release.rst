=====================================
021  Sign-off of release 1.0
=====================================

This run rebuilds the block from a clean clone of commit 4d95340 with
``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record``,
in a build folder that started empty: synthesis, floorplan, placement,
clock trees, routing, the ECO, fill, the GDS, the hand-off views beside
the whole sign-off run, and then the project's own checks and the long
run at the service decimation. It took 51 minutes. It carries the tie
strips, the antenna counting, the fixed outline, the 1.5 ns slew limit
and the clock-stage changes of run 020, the start-state sweep of run 018
and the testbench changes of run 019. The RTL is the frozen RTL.

The verdict was SIGNOFF PASS with 28 checks passed, and every own check
passed. The antenna net of run 017 is gone, and runs/signoff.csv now
holds this run's figures. The lines below are from the report, the whole
list of verdicts is in runs/021-signoff.txt.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 286 s
   PASS  clocks       22 of 22 items passed, 542 s
   PASS  mutants      2 of 2 items passed, 934 s
   PASS  drc          3 of 3 items passed, 2513 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fellhorn_mdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock was not applicable in the clone, which has no locked copy beside it. Record was not applicable because the run
wrote its figures. The equivalence check notes that 183 of 29,028
compare points, products of the correlator lanes, rest on 20,000 random
cycles and not on a full proof, and it compares with scan_en and
test_mode held low.

The release run followed on commit 1b7e4d9, which adds only this
record, the figures and the documents to 4d95340, in the working tree,
whose layout build matches the clean clone's: the final DEF and the
netlists are the same byte for byte, and the GDS differs only in its
time stamps (strmcmp finds no difference). The command was ``signoff
run signoff/fellhorn_mdm.toml --release -j 10`` and took 48 minutes. It applies the release bars, under which
no item may be open, and it compared the lock and the recorded figures.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2872 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fellhorn_mdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.0 is commit 9cc6150, which records this run. Its design,
constraints and scripts are those of 4d95340. An earlier version of this
record named a tag v1.0, which the repository does not hold, so the
release is named by its commit.

=============================  ==================  ==================
Figure                         Run 017             Run 021
=============================  ==================  ==================
Setup slack, worst             +1.16 ns            +1.196 ns
Hold slack, worst              +0.094 ns           +0.085 ns
Clock latency (sign-off)       3.06 ns             3.05 ns
Clock skew (sign-off)          0.27 ns             0.27 ns
Clock slew at typical          119 ps              126 ps
Insertion delay (own report)   3.43 ns             3.42 ns
Gate arrival (own report)      1.23-1.36 ns        1.22-1.35 ns
Gated clk_core flops           92.1 %              92.1 %
Antenna nets                   1                   0
DRC markers                    0                   0
Router violations              0                   0
Static IR drop                 0.22 % (3.9 mV)     0.21 % (3.8 mV)
Power, workload                54.4 mW             53.4 mW
Synthesized cells              48,472              46,852
Placed cells (no fill, taps)   66,342              51,581
Cell area                      681,950 um2         594,074 um2
Utilization                    47.7 %              45.7 %
Wire length                    2,584,100 um        2,501,198 um
Mutants, all and control       26/30, 19/20        27/30, 19/20
Line and branch coverage       98.1 %, 96.4 %      98.1 %, 96.4 %
=============================  ==================  ==================

The project's own checks passed on the same layout: the scan shift
through all eight chains (1,298, 1,298, 1,299, 1,298, 1,298, 1,299,
1,125 and 629 flops), the four-state reset check on the RTL and the
netlist, the start-state sweep of eleven runs from five start states on
the RTL and on the final netlist, the clock report, utilization at the
floorplan (44.67%), the idle clock counts of the workload and idle runs,
the SRAM pin slew (worst 0.352 ns), the view check, the read-back of
the six hand-off SDCs (all within 0.1 ps of the project's constraints)
and the long run at the service decimation (search 76,064 cycles,
combiner 4 cycles per word, BENCH PASS).

Known weaknesses that no check fails:

* From seed 3 the SRAM wrappers' assertion that no macro is selected
  while its region clock is off fires at the first clk_core edge in
  every RTL run of the start-state sweep, because a register whose reset
  net starts low gets no edge and is reset only at its first clock edge.
  The bench passes, the sweep marks those runs, and Verilator stops at
  that assertion when it starts from random values. The run-014
  gate-level miss of uplink_reject was not reproduced (run 018).
* The idle clock counts reach into the design, so they run only in
  ``make idle-clocks`` and not in sign-off's bench. Sign-off's mutants
  check therefore still counts the transmit-busy mutant as a survivor,
  while the idle counts catch it (run 019).
* CONFIG_DATA and EVENT packets are not held to the telegram's room
  reservation in the egress FIFO, as documented in the interface.
* The power of the SRAMs differs between sign-off (34.2 mW) and the
  hand-off power report (4.2 mW), whose cause was not examined. Every
  figure that rests on the SRAMs' typical-only views is an estimate.
