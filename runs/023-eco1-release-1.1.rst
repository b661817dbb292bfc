==============================================
023  ECO 1 on the 1.0 layout and release 1.1
==============================================

ECO 1 makes the room rule of run 022 part of the design without a new
layout. The release 1.0 RTL, constraints and layout scripts stay as they
are, and ``make gds`` still rebuilds the 1.0 database. The RTL change and
the new run are patches in eco/, which ``make eco1`` applies to a copy of
the sources. The copy is synthesized, and a scripted ECO stage brings the
changed logic into the routed and filled 1.0 database. A whole ``make
signoff`` from a clean clone of c54f570 rebuilt release 1.0, applied
the ECO and signed off both configurations, as section 4 gives.

1. The patch
============

The RTL patch (eco/telegram_room_rule.patch) changes the packet builder
alone. One register, telegram_owed, is set by rx_start and cleared when a
telegram is picked or by FE_RESET_ABORT. While it is set, a CONFIG_DATA
answer needs its own length plus the telegram's room, and an event needs
one word more than that room.

.. code-block:: text

   -      fits = egress_free >= 7'(config_words);
   +      fits = egress_free >= 7'(config_words) + telegram_room;
   ...
   -      fits = egress_free != 7'd0;
   +      fits = egress_free > telegram_room;

The test patch (eco/telegram_room_test.patch) adds the run of run 022 to
the generator, the case table and the run list, and points the
testbench at the copy's cases. The ECO's sign-off bench holds the eleven
release 1.0 runs, unchanged, and telegram_room.

2. The ECO stage
================

Synthesis of the patched copy gave 46,602 cells. Both netlists, the
routed 1.0 database's and the new one, are simulated on 6,144 random
patterns (a third of them biased towards 0 or 1), with registers, ports
and macro outputs matched by name as the cut points. Of 12,408 endpoints
(register inputs, macro pins, clock-gate enables and outputs), 45 differ
and two belong to the new register. The script then looks for one net of
the routed netlist whose loads, moved to a net of the new netlist, mend
the changed endpoints and break none. One replacement mended all 45: the
loads of u_control._0161_, the old room test of the builder, go to the
new comparator's output. The comparator's cone is copied from the new
netlist down to nets whose function the routed netlist already has within
250 um, and nine gates of the old room test, left without loads, are
removed. The patched netlist was compared with the new one on fresh
patterns before any layout step.

.. code-block:: text

   endpoints: 12408 compared, 45 changed, 2 only in the new netlist
   replace u_control._0161_ by the new net u_control._0286_: 45 endpoints mended, about 148 cells
   check on fresh patterns: 12408 endpoints compared, 0 differ
   cells added 81 (1 registers), cells removed 9

The layout script removes the fill, locks every 1.0 cell, creates the new
cells and connections, and places the new register at the register
beside which it joins the scan chain (chain 2, now 1,300 flops), with
that register's clock, reset and scan enable. The new cells of control
join the clock hub's fence, as control's other cells are, and four
rounds of moving each new cell to the mean place of its neighbours and
legalizing draw them together. Repair then runs with every 1.0 cell and
every untouched net held, so only new cells are sized and only touched
nets are buffered. The touched nets are routed again incrementally,
the fill is placed, and the stage writes its own database, DEF, netlist,
SPEF and GDS under build/eco1/final.

The first attempts failed as follows, and each fix went into the next.

=================================  =================  ============  =========================
Attempt                            Cells added        Flow setup    Fault
=================================  =================  ============  =========================
new cells outside the hub fence    74 + 0             -7.45 ns      legalized up to 200 um
                                                                    from their neighbours
in the fence, repair of all        81 + 126           +0.50 ns      repair rebuilt logic, and
fixed cells' nets                                                   clock nets were rerouted
in the fence, four placement       81 + 10            +0.31 ns      none
rounds, no pin swaps
=================================  =================  ============  =========================

The middle attempt counted as repaired every cell that was not locked,
fixed clock cells included, and destroyed their wires. The final script
counts only cells that repair created.

3. Figures of the ECO
=====================

Sign-off's frozen check compares the final layout with the routed 1.0
DEF. The table below gives its figures.

=================  ==========  ============
Figure             Value       Goal
=================  ==========  ============
cells_added        89          at most 120
cells_removed      9           at most 20
cells_moved        0           0
cells_resized      0
nets_rerouted      208         at most 500
=================  ==========  ============

Ports, pin shapes, pin order, outline, clock tree and the place of every
1.0 cell are unchanged; the exceptions are the new register, a new sink
of the clock tree, and the nine removed gates. The picture below shows
the new cells in red and the removed ones in blue, over the 1.0 cells in
grey (``make eco1-picture``, from the layout of this run). The cluster
stands in the east part of the clock hub's fence, where the legalizer
keeps control's cells while their neighbours outside the fence pull them
east. The scattered cells are copies of gates whose function the 1.0
netlist holds only more than 250 um away, built beside their sources,
and repair buffers.

.. image:: 023-eco-area.png
   :alt: cells that ECO 1 added and removed
   :width: 800

4. Sign-off
===========

The run was ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=10
SIGNOFF_FLAGS=--record`` in a clean clone of c54f570 with an empty build
folder, beside a CI run of the same commit. It rebuilt release 1.0 to GDS
(its final DEF equals that of the working tree, and the ECO's DEF and
patch equal the working tree's too), applied the ECO, and ran sign-off on
both configurations, the hand-off views of release 1.1, and the
project's own checks on the ECO's layout. The lines below are from its
log; runs/023-signoff.txt holds a longer excerpt.

.. code-block:: text

   SIGNOFF PASS fellhorn_mdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 628 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS fellhorn_mdm-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

With --record, both configurations wrote their figures into
runs/signoff.csv, the ECO's under fellhorn_mdm-eco1. Release 1.0's figures
equal those that run 021 recorded. The ECO's equivalence check proved
all 9,548 registers, 69 outputs and 325 macro inputs of its final netlist
against the resynthesized patched RTL, and its bench ran the eleven
release 1.0 runs and telegram_room on the RTL and, from four starts each,
on both netlists. Mutants on the patched RTL caught 27 of 30 (19 of 20 in
control), with the survivors of release 1.0 (17, 26, 31 and 94, run 019),
and coverage reached 98.1% of lines and 96.5% of branches.

The project's own checks passed on the ECO's layout in the same run. The
table below gives them.

=======================  ====================================================
Check                    Result on the ECO's layout
=======================  ====================================================
scan shift               8 chains flushed, chain 2 now 1,300 flops, 9,545
                         scan flops, lengths equal to those the ECO stage
                         traced
four-state reset         RTL and synthesized netlist of the patched copy
start states             60 of 60 runs on the RTL and 60 of 60 on the final
                         netlist (twelve runs from five starts); seed 3
                         stops on the SRAM wrapper's assertion as in
                         release 1.0 (run 018)
clock report             insertion 3.42 ns, skew 0.27 ns, gates 1.22 to
                         1.35 ns, 92.1% of 7,791 flops behind a gate
utilization              45.76%
idle region clocks       workload and idle runs
SRAM pin slew            worst 0.352 ns against 0.5 ns
failing case             fails on release 1.0 RTL and netlist, passes on
                         the ECO's RTL and netlist (make eco1-case)
d = 10 run               passes on the patched RTL
views and SDC read-back  passed, but on release 1.0's views (see below)
=======================  ====================================================

The views that this run wrote were not release 1.1's. flow/views.tcl read
the 1.0 database whatever the release, so the hand-off netlists, LEF,
Liberty, SPEF and SDC were those of release 1.0 and only the GDS was the
ECO's. This was found by reading the hand-off netlist, which lacks the new
register. The script now reads the database of the release that make
views writes for, and the views and their checks were built again
(section 4.1). Sign-off reads none of the views, so its verdicts stand.

4.1 Views of release 1.1
------------------------

After the fix (commit 89087b2), ``make views views-check`` ran again in
the clone's build folder and in the working tree, whose ECO layout is
the same file (their DEFs are equal). Both passed, and their hand-off
netlists are equal.
The hand-off netlist now holds the new register and equals the ECO's
final netlist, which check-views now compares, so that views
written from another database fail it (check-views-fault shows that
failure on a netlist with cells left out). The lines below are from the
working tree's run.

.. code-block:: text

   check_views: build/handoff/fellhorn_mdm.v equals build/eco1/final/fellhorn_mdm.v
   check_views: 153 signal pins: 72 east on met3, 2 north on met2, 20 south on met2, 59 west on met3
   check_views: clock-to-output falls from ss to tt to ff at all 77 outputs
   check_views: passed
   sdc_readback: func  ss_100C_1v60 setup +0.3134 against +0.3134, hold +0.4376 against +0.4376 ns, passed
   sdc_readback: 6 hand-off SDCs within 10 ps of the project's constraints

The read-back session reads +0.31 ns of worst setup slack at ss, where
release 1.0's views read +1.07 ns. Its figure is not sign-off's
(+0.62 ns) and is compared only with the same session on the project's
constraints. The hand-off
power report gives 23.55 mW for the workload and 7.18 mW idle at tt
(23.54 and 7.17 in run 021). The integration notes' generated tables
were written again from these views (``make integration-tables RUN="run
023"``).

4.2 Release run
---------------

``signoff run signoff/fellhorn_mdm_eco1.toml --release -j 10`` on commit
981d6de, which records this run, in the working tree (whose layouts equal
the clone's), gave SIGNOFF PASS with nothing open. It compared the lock
and the figures that the clone's run recorded, and ran beside a CI run of
the same commit.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3195 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fellhorn_mdm-eco1: 31 passed; not applicable: rebuilt, levels, faults

CI (.ci/run with an empty HOME in a fresh clone) passed on c54f570 in
18 min 18 s beside the clone's sign-off run, and on 981d6de in 23 min
24 s beside the release run, of which the ECO's step took 372 s with its
mutants. Since then the ECO's CI step runs lock, design, bench and
coverage, and its mutants run in the whole sign-off only. CI then passed
on ebc4fb3 in 10 min 30 s with nothing beside it, the ECO's step in 27 s.

5. Before and after
===================

The table below compares release 1.0 (run 021) with release 1.1 (this
run). Timing, clock slew, IR drop and power come from sign-off, the other
clock figures from the project's clock report of the extracted layout.

=====================================  ==============  ==============
Figure                                 Run 021 (1.0)   Run 023 (1.1)
=====================================  ==============  ==============
Setup slack, worst                     +1.196 ns       +0.619 ns
Hold slack, worst                      +0.085 ns       +0.085 ns
Clock latency (sign-off)               3.05 ns         3.05 ns
Clock skew (sign-off)                  0.27 ns         0.26 ns
Clock-pin slew at tt                   126 ps          126 ps
Insertion delay (clock report)         3.42 ns         3.42 ns
Skew (clock report)                    0.26 ns         0.27 ns
Gate arrivals                          1.22-1.35 ns    1.22-1.35 ns
clk_core flops behind a gate           92.1%           92.1%
Scan flops                             9,544           9,545
Synthesized cells                      46,852          46,596
Cell area                              594,074 um2     594,774 um2
Wire length                            2.501 m         2.508 m
Power, workload at tt (sign-off)       53.42 mW        53.43 mW
IR drop, VPWR                          0.212%          0.212%
DRC, antenna                           0, 0            0, 0
Mutants, all and control               27/30, 19/20    27/30, 19/20
Coverage, lines and branches           98.1%, 96.4%    98.1%, 96.5%
Search cycles, combiner cycles         76,064, 4       76,064, 4
=====================================  ==============  ==============

The worst setup path is now the new comparator's: from the scheduler's
rx_length through the telegram's word count, the adder and the compare
into the builder's output register, with 0.62 ns to spare at the slow
corner. Every other figure moved by less than its rounding.

6. Not checked, and weaknesses
==============================

The signatures that choose the patch rest on random patterns, so the
patch is only as good as the proofs after it. Sign-off's equivalence
check proved every register, output and macro input of the final netlist
equal to the resynthesized patched RTL, and its RTL check proved all but
184 registers (the correlator lanes' products, as in release 1.0), which
rest on 64 random runs. The reservation starts with the reception's start
pulse, one or two clk_core cycles after the RX_START is accepted, and no
test places a CONFIG_READ in that window. The drops that the new rule
makes show only in the next report written. The setup margin fell from
1.196 ns to 0.62 ns. The known weaknesses of runs 018 to 021 stand.
