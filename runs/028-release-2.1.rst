##############################################
Run 028: release 2.1, metal-only ECO on 2.0
##############################################

Release 2.1 adds IRQ_STATUS and IRQ_ENABLE bit 3 (DROPPED) to release 2.0
in the masks below via3 alone (Fellhorn-MDM Specification, section 12).
The ECO was built in the working tree of commit 33d8466 on release 2.0's
routed database of run 027 and judged by ``signoff run -j 10
signoff/fellhorn_mdm_eco2.toml``. The record was then written by ``make
signoff-eco2 FLOW_THREADS=4 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` in
the clean clone of commit 1ef8794 in which release 2.0's release run had
built release 2.0 from an empty build folder (run 027, section 3). The
clone was brought forward to commit 2576ce0, whose changes leave every
input of release 2.0's stages as it was, so make rebuilt only the ECO.
Section 4 gives both sign-off runs and the release run. Release 2.1 is
commit 84e870d.

1. Before and after
===================

The table compares release 2.0 (run 027) with release 2.1. Timing, IR
drop and sign-off's power come from sign-off, the clock figures from the
project's clock report at ss on extracted wires, and the hand-off power
from the power report at tt.

==================================  ==================  ==================
Figure                              Release 2.0         Release 2.1
                                    (run 027)           (run 028)
==================================  ==================  ==================
placed cells, spares included       54,368              54,368
spare cells in use                  0                   13
cells added, removed, moved,        \-                  0, 0, 0, 0
resized
nets rerouted                       \-                  39
via3, met4, via4 and met5           \-                  identical
setup slack, ss                     +0.909 ns           +0.796 ns
hold slack, ff                      +0.087 ns           +0.087 ns
clk_core insertion delay            3.46 ns             3.46 ns
clk_core skew                       0.41 ns             0.41 ns
arrival at the regional gates       1.21 to 1.34 ns     1.21 to 1.34 ns
clk_core flops behind a gate        92.1% (7,172 of     92.0% (7,172 of
                                    7,791)              7,793)
clock-pin slew at tt                142 ps              142 ps
static IR drop                      0.21%               0.21%
reception power, hand-off           16.21 mW            16.21 mW
idle power, hand-off                2.55 mW             2.55 mW
reception power, sign-off, less     16.16 mW            16.17 mW
the SRAM allowance
idle power, sign-off, less the      2.54 mW             2.55 mW
SRAM allowance
DRC, LVS, antenna                   pass                pass
==================================  ==================  ==================

The setup slack falls by 113 ps, since the new read-back and width-check
terms add mux2 stages in the control unit's paths. The clock figures do
not move. The two new sinks arrive with the other flops of their leaves,
as the clock report of the ECO layout gives:

.. code-block:: text

   Sink                         Arrival    Leaf flops             Leaf net
   spare_g002_dfrtp_0           3.252 ns   3.249 to 3.251 ns      u_control_u_registers_gate_config_leaf5052
   spare_g004_dfrtp_0           3.322 ns   3.323 to 3.324 ns      free_leaf5088

The flops behind a regional gate fall from 92.06% to 92.03%, because the
two new flops are ungated. The earliest sink stays at 3.05 ns and the
latest at 3.46 ns.

2. Patch
========

The copy of the sources with the patches of eco/ synthesizes to 46,691
cells. Against release 2.0's final netlist the patch finder found four
changed endpoints (the CONFIG_DATA word bit 3, the parser's width check,
mcu_irq and mcu_wake) and the two new registers. Its first form, which
copied the changed cones, took 46 cells in 15 groups and 123 changed nets,
over the goal of 100. The finder was then made to build each change
beside the old logic, reading old nets whose function it proves, and
finds the endpoints on structured as well as random patterns, since the
width check of addresses 0x04 and 0x05 is seen only when 20 bits of a
word are zero. It now takes 13 cells of the hub cluster (Fellhorn-MDM
Integration Notes, section 8.2) in 30 minutes. Every endpoint that the
patch reaches is compared exactly, and the rest on fresh patterns, and
``flow/eco_edits.py`` repeats that compare on the edits alone. Sign-off's
equivalence proves the ECO's final netlist against the synthesized copy.

3. Routing of the changed nets
==============================

Four routes were tried before the upper layers held. Each was judged by
the splice, which refuses any new wire or via on via3 and up.

1. The router's top layer at met4, the changed nets held to met1 to met3
   by their layer setting, and the load branches of three old nets cut.
   The router still took three nets to met4, among them the clock leaf of
   IRQ_STATUS bit 3, ``eco_splice.py: error, net free_leaf5088 gained via
   M3M4_PR at (1342740, 860540)``.
2. The changed nets' wire on via3 and up held as special wiring of the
   same net, with the top layer at met3. The router did not count that
   wire as the net's own, rerouted the legs below it and left 41 wiring
   faults (dead ends on met3 and met4 of _0016_, free_leaf5088, _0847_
   and _1859_), and extraction stopped (RCX-0577).
3. The top layer at met4, with via3 blocked around the patch except at
   the changed nets' own via3 cuts. No via3 was added, but the router
   removed the stub that the cut load branch of u_control._1859_ left on
   met3, via3 and met4 (``the router moved wire of u_control._1859_ on
   met3 via3 met4``).
4. As 3, with the patch moving the drivers of the three old nets whose
   loads all move, so that no load branch is cut. Each old net keeps its
   wire and loads, and loses only the short branch of its old driver
   (at most met3). 39 nets changed. In the scratch copy the router
   reported 3,090 markers, 3,085 of them cut shorts where the via3
   blockage covers the held nets' own via3 cuts and 5 of them the widened
   special patches of the scratch DEF, none on a changed net, and it
   stopped after one round. The final layout has no router violation, no
   wiring fault and no antenna violation. The layer comparison gives:

.. code-block:: text

   met4       9115 merged shapes, 0 differing
   met5         74 merged shapes, 0 differing
   via3 and via4    48195 vias before, 48195 after
   nets_rerouted 39

The routing stage takes about four minutes. The layout has no metal
fill, so none was redone.

.. figure:: 028-eco-area.png
   :alt: changed area of release 2.1 over the hub fence
   :width: 600

   The hub fence (black) in run 028: used spare cells in red, free spares
   in yellow, the three cells whose output moved in blue, and the 39
   rerouted nets in green, drawn whole

4. Sign-off
===========

The working-tree run passed 30 checks and failed only record, since
release 2.1 had no record yet. The clean clone's run gave SIGNOFF PASS
with 29 checks passed, lock not applicable in a clone and the record
written (16 figures, commit 23ae5d8):

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 742 s
   PASS  drc          3 of 3 items passed, 3722 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: setup_slack_ns=0.79606 hold_slack_ns=0.08683 power_mw=46.168 reception_power_mw=16.168
   SIGNOFF PASS fellhorn_mdm_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The goals read cells_added, cells_removed, cells_moved and cells_resized
of 0 and nets_rerouted of 39, and frozen allowed its two clock tree
exceptions, the spare flops. The same run failed three of the project's
own steps, each a fault of the ECO's make rules and none of the layout.
The scan check looked for chain lengths in the ECO's final log, which
has none, the two spare flops reached the clock report on two lines,
which broke its shell command, and the idle configuration ran without
frozen, whose figures its inherited goals read. Commit 84e870d mends all
three. The clone then ran the idle configuration with ``--only
bench,placement,power,frozen,goals`` and ``make eco2-checks
eco2-checks-fault`` again: the idle configuration
passed its goals at 2.55 mW (idle_power_mw=2.5494) with frozen and the
inherited goals, and every check passed: scan shift through the eight
chains, the four-state reset on RTL and netlist, 60 of 60 start-state
runs on each, the clock report, utilization, the idle-region clocks, SRAM
pin slew, room_start on RTL and netlist, eco2-case, the proof and the
cases check, with the fault targets of the proof, the cases check and the
layer comparison failing as they must.

The release run, ``signoff run -j 10 --release
signoff/fellhorn_mdm_eco2.toml`` in the working tree of commit 84e870d,
whose layout equals the clone's (final DEF, netlist and edits identical
by cmp), gave SIGNOFF PASS with 31 checks passed and nothing open, lock
and record compared:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3334 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fellhorn_mdm_eco2: 31 passed; not applicable: rebuilt, levels, faults

runs/028-signoff.txt holds the report lines of both runs. The hand-off
views of release 2.1 were written by ``make eco2-views`` in the clone
from the ECO database, and the integration tables of doc/generated come
from them. Its power breakdowns are runs/028-power-breakdown-workload.txt
and runs/028-power-breakdown-idle.txt.

5. Verification
===============

The twelve runs of sign-off's bench pass on the patched RTL and on both
netlists (gatesim 24 of 24). The runs config, reset_host, reset_fe and
uplink_reject change, each with its reason in eco/changed_runs.txt, and
``make eco2-cases-check`` finds every other run, room_start and service
included, equal to what release 2.0's sources write. reset_host now
enables bit 3, drops an answer for lack of room and a telegram during a
host reset, cuts a report and a 24-byte telegram with host resets while
the builder writes them, reads and clears the bit, and writes bit 4 to
both registers. ``make eco2-case`` runs it on four views:

.. code-block:: text

   release-2.0-rtl: BENCH FAIL at 1776486 ns: packet 10 (CONFIG_DATA arg 0) word 1: register 05 expected 000008 got 05/000000
   release-2.0-netlist: BENCH FAIL at 1776486 ns: packet 10 (CONFIG_DATA arg 0) word 1: register 05 expected 000008 got 05/000000
   eco2-rtl: BENCH PASS
   eco2-netlist: BENCH PASS

``make eco2-saturation`` proves from every start state, the dropped count
of 65,535 among them, that bit 3 is set in the cycle after each dropped
pick or cut telegram, and ``make eco2-saturation-fault`` fails on a copy
whose set term holds the saturation test, with the count at 65,535 in the
counterexample. A copy whose set term leaves out the cut telegram fails
the new steps of reset_host and passes its old ones.

Sign-off's coverage on the patched sources is 98.4% of lines and 95.5% of
branches, against 98.0% and 94.8% for release 2.0. Its mutants stand at
26 of 30 and 18 of 20 with the survivors of release 2.0 (1, 17, 26, 31,
94, 95), so no new survivor was drawn.

Uncovered branches
------------------

Release 2.0 left 70 of 1,354 branches uncovered. The same check on the
folded sources of commit 6199f8d (release 1.1's function without local
gates) leaves 47 of 1,325, all among the 70, so the fall consists of the
first two rows below, which came with the local gates. The table gives
every uncovered branch of release 2.0 by class.

=====================  =====  ============================================  ============================================
Class                  Count  Cause                                         Test or reason
=====================  =====  ============================================  ============================================
Hold arm behind a      22     The gate opens only when the group's select   Reached only while scan_en holds the gates
local clock gate              holds, or in reset, where the reset arm       open, and every functional run holds
                              runs, so the arm that holds is never          scan_en low. A run with scan_en high
                              evaluated at an edge. Places: async_fifo      would fail on the netlists, where scan_en
                              79, burst_scheduler 352, capture 83,          selects the scan path. Each flop keeps
                              cic_decimator 191, 208, 283,                  its select so that it never loads in
                              control_registers 73, detector 350,           reset, and the proof against release 1.1
                              host_bridge 168, 242, packet_builder 258,     shows the 17 changed units equivalent
                              404, 411, 418, 426, 430, 431, 438, 507,       with the gates read as enables.
                              packet_parser 182, 259, 291.
Case default ruled     1      control_registers 79. The gate's enable       Unreachable in every mode. In release 1.1
out by a gate's               admits addresses 1 to 4 alone, and the case   the IRQ_STATUS clear at address 5 reached
enable                        names all four.                               this arm.
Decimation ratio not   12     cic_decimator 260, 261, 263 to 266 and        Test added for d = 4 (2 branches). d = 3
run                           gmsk_modulator 361, 362, 364 to 367 select    and 6 to 9 stay listed. A window takes
                              the output bits and the phase step at         512 x 2^d clk_fe cycles and a burst
                              d = 3, 4 and 6 to 9. The runs receive at      84 x 2^(d+2), 27 ms and 17.6 ms at d = 9,
                              d = 2, transmit at d = 5 and hold d = 10      against 40 s of simulation for all runs.
                              from reset.                                   The front end's unit testbenches compared
                                                                            the decimator with the model at d = 3, 6
                                                                            and 8 and the modulator at d = 3. The
                                                                            decimator at d = 7 and 9 and the
                                                                            modulator at d = 6 to 9 are compared at
                                                                            neither level.
Wait that never        12     The state waits for a partner that is         No test. No sequence at the ports makes
waits                         already ready when the state is entered:      the partner late while the scheduler and
                              the capture and decoder enables               the region clocks keep their order.
                              (burst_scheduler 229, 252), the telegram
                              store port, for which nothing contends
                              while the encoder or the framer reads
                              (burst_framer 109, conv_encoder 124, 165),
                              the jam test (detector 282), the LLR
                              output in the second filter pass
                              (detector 312, 406), the branch-metric
                              pipeline, which is fed without gaps and
                              emptied by its flush (branch_metric 44,
                              49), and the detector and decoder enables
                              in the builder (packet_builder 331, 342).
Host reset inside a    3      packet_builder 307, 319, 339: flush in the    Test added for the REPORT and TELEGRAM
packet being built            CONFIG, REPORT and TELEGRAM states.           states. reset_host cuts a report and a
                                                                            24-byte telegram while the builder
                                                                            writes them, each setting IRQ_STATUS
                                                                            bit 3. The CONFIG state (307) stays
                                                                            without a test.
Unused state code      7      Default arms of state machines whose          Unreachable from reset.
                              codes are all named: burst_framer 135,
                              burst_scheduler 310, combiner 139,
                              conv_encoder 170, interleaver 128,
                              packet_builder 362, viterbi_decoder 125.
Other unit's write     2      correlator_bank 78, detector 94. The write    No test. It needs a write to one unit's
on the configuration          strobe is shared, so a write to one unit's    register while the other unit's region
bus                           register reaches the other unit's default     clock runs, during a search or a
                              when that unit's clock runs.                  detection, which no run makes.
Clamp of a value the   2      correlator_bank 69, 71 store SEARCH_COUNT     Unreachable from the ports. The parser
parser refuses                0 as 1 and above 64 as 64.                    refuses both values (config run).
Saturation             3      correlator_bank 152 (255 overruns queued),    No test. Each needs far more overruns,
                              correlator_lane 219 (a segment sum of         drops or signal than a bench run holds.
                              2^21), packet_builder 460 (65,535 drops).
Overrun behind a       1      correlator_bank 155: a window is stored       No test. It needs a buffer freed between
stored window                 while an earlier overrun still waits to be    an overrun and the next window while a
                              reported.                                     search runs, which the overrun run does
                                                                            not make.
Search past bin 63     1      correlator_bank 211: SEARCH_FIRST plus        Test added. reset_fe searches from bin 62
                              SEARCH_COUNT above 64.                        with SEARCH_COUNT 3, and its report holds
                                                                            bins 62 and 63 alone.
Upload longer than     3      packet_parser 411 and both arms of 414.       Test added. uplink_reject sends uploads
its length                                                                  one and two words too long. Each is a
                                                                            BAD_PACKET and leaves no telegram, so
                                                                            the TX_START that follows is rejected.
Scan test mode         1      reset_sync 27: test_mode takes the reset      Functional runs hold test_mode low. The
                              pin straight to the domain.                   project's scan shift check drives it
                                                                            high on the final netlist.
=====================  =====  ============================================  ============================================

The tests added in reset_fe, uplink_reject and reset_host cover 9 of the
70, so sign-off's coverage of release 2.1 leaves 61 of 1,354 branches
uncovered (95.5%). The rest stand with the reasons in the table.

Survivor 1 changes only the four settling samples after a front-end
reset, which the Fellhorn-MDM Interface, section 2.1, gives as not
meaningful. reset_fe now resets the front end in a window at d = 4 and
receives at d = 4, checked in full against the model, and the mutant
changes only the four samples outside the window, so it stays listed.
Survivor 94 moves fe_tx_on and the burst one clk_core cycle earlier,
within the bounds of the interface. It is caught by the clock
controller's assertions and by ``make idle-clocks``, which sign-off's
mutant check does not read, and it stays listed.

6. Failed or unchecked
======================

* The patch finder takes 30 minutes and needs release 2.0's routed
  database, so CI runs the ECO's patches, synthesis, bench, cases check
  and proof, but not the spare patch or the routing.
* The finder detects changed endpoints on patterns. An endpoint that no
  pattern reaches would escape it, and only sign-off's equivalence proof
  would then fail.
* Sign-off's bench takes 42 to 47 s in all, over the 40 s that it asks
  for, which makes gatesim and mutants slower.
* The report cut in reset_host rests on a fixed delay of 8,201 cycles. If
  the search or detection latency changed, the report would be dropped
  before its pick and the step would pass without testing a cut.
* The two new flops are on no scan chain (Fellhorn-MDM Integration Notes,
  section 6), and no ATPG was run.
* The hub cluster has no mux2 left after the patch.
* 187 of 29,039 compare points of sign-off's RTL check rest on random
  cycles (185 of 29,033 in release 2.0).
* Every SRAM figure rests on the macros' typical-only views and is an
  estimate.
