##############################
Fellhorn-MDM Integration Notes
##############################

.. include:: generated/run.rst

Fellhorn-MDM is delivered to the chip as one hard block, ``fellhorn_mdm``,
in sky130 with the sky130_fd_sc_hd library. It has one supply pair (VPWR
and VGND), three input clocks, three asynchronous resets and 153 signal
pins on the four edges. The RF transceiver connects on the west edge, the
MCU subsystem's host streams on the east edge, wake and interrupt on the
north edge, and the core clock, reset and test pins on the south edge.
The ports and their behaviour are specified in the Fellhorn-MDM Interface,
and the design behind them in the Fellhorn-MDM Specification.

Every table of measured figures in these notes is generated from the
hand-off of the |handoff run| by ``make integration-tables``, and the
generated files say so in their first line. The few figures typed into
the text name their run.


==============
1. Hand-off
==============

1.1 Views
=========

``make views`` writes the views below from the final database into
``build/handoff``. Timing views, parasitics and constraints exist once
for each corner, named ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. One
layout serves both speed grades. The standard grade (clk_core at
12.82 ns) keeps the names of earlier releases, and the fast grade
(clk_core at 10.68 ns) has its own timing views, functional constraints
and power reports, whose names carry the grade. The parasitics, the
abstract, the netlists and the shift constraints are the same for both.

=================================  ===========================================================
File                               Content
=================================  ===========================================================
fellhorn_mdm.gds                   filled layout, merged with the kit's cells and the SRAM
                                   layouts
fellhorn_mdm.lef                   abstract: outline, signal and supply pins, obstructions
fellhorn_mdm.v                     final netlist without supply pins, fill cells left out
fellhorn_mdm.pg.v                  the same netlist with VPWR and VGND connected
fellhorn_mdm.CORNER.lib            timing view of the block in the standard grade, one
                                   session for each corner
fellhorn_mdm.fast.CORNER.lib       timing view of the block in the fast grade
fellhorn_mdm.CORNER.spef           extracted parasitics of the corner
fellhorn_mdm.MODE.CORNER.sdc       constraints of func (standard grade) and shift, resolved,
                                   for each corner
fellhorn_mdm.func_fast.CORNER.sdc  constraints of func in the fast grade
reports/clock.CORNER.txt           clk_core report of the extracted layout
reports/power.workload.txt         power of the reception workload at the typical corner,
                                   standard grade
reports/power.idle.txt             power with every region idle, written by
                                   ``make power-idle``, standard grade
reports/power.fast.RUN.txt         the same two reports in the fast grade, from the fast
                                   grade's cases at 10.68 ns
reports/scan_chains.txt            scan chains traced in the final netlist
reports/mean_arrival.txt           mean clock arrival at the registers, by clock and corner
reports/outline.txt                die and core of the final database
reports/sdc_readback.txt           read-back of each SDC, written by ``make views-check``
=================================  ===========================================================

Each timing view is written in a session that holds its corner alone,
because with several corners loaded the fast view takes the slow
clock-to-output and would hide hold misses at the chip level. The views
are written from copies of the constraints without ``set_driving_cell``,
so that the input driver is not counted into every arc. The timing views
also keep test_mode and scan_en free, as the layout flow does, so that
they carry the scan and test arcs.

1.2 Checks of the views
=======================

``make views-check`` runs two checks of the hand-off, and
``make views-check-fault`` shows each of them failing on broken inputs.
The view check reads the abstract and the three timing views. It fails
unless both supply pins lie on met5 and reach the east and west edges at
the same straps, every signal pin stands on an edge on met2 or met3,
obstructions on met1 to met4 cover the whole core and leave every signal
pin open, and every output's clock-to-output at 0.020 pF falls from ss to
tt to ff. For each grade it also fails unless the library names its
grade and corner, the view's clk_core minimum period lies within the
grade's period, and the two grades' views agree on every clock-to-output
within 1 ps. Its bad inputs are an abstract that reaches one edge only and
has no met4 obstruction, a slow view renamed as the fast one, the
standard grade's views passed off as the fast grade's, and a period
shorter than the views allow. ``make pins-check`` compares the
abstract's outline and every pin shape with release 3.0's, so that the
chip's top level takes release 4.0 without change, and
``make pins-check-fault`` shows it failing on a clk_core pin moved by
one site.

The SDC read-back is described in section 4.3.


====================
2. Physical
====================

2.1 Outline and origin
======================

The outline and origin of the abstract and the core of the final database
of the |handoff run| are given below. The block is placed in orientation N
with its origin at the lower left corner of the outline.

.. include:: generated/outline.rst

Release 3.0's die is 2,262.74 x 1,411.68 um (3.194 mm2), around a core
of 4,875 sites by 511 rows with margins of 10.12 um east and west and
10.88 um south and north. Releases 1.0 to 2.1 have a die of 2,719.98 x
1,708.16 um (4.646 mm2) with the same margins. The origin and the
orientation are unchanged. The margin between core and outline carries
the SRAM rings and the wiring from the pins into the core, so it is no
routing channel for the chip.

2.2 Pins
========

The signal pins of the |handoff run| are listed below by edge, from south
to north and from west to east along each edge. The position is the centre
of the pin along its edge. A bus whose bits stand together and in order
takes one row, and every other bit has its own. Each pin is one rectangle
at the edge, and its exact shape is that of the abstract. The table is
written from the abstract by ``scripts/integration_tables.py``.

.. include:: generated/pins.rst

Release 3.0 keeps release 2.1's pin order on every edge, so each pin has
the same neighbours, and only the positions move with the smaller
outline. The spans of release 3.0's floorplan are given below.

* West edge, 59 pins on met3 between the capture buffers, from 542.1 to
  940.5 um (398 um, about 730 um in release 2.0).
* East edge, 72 pins on met3 between the telegram store and survivor 1,
  from 500.7 to 959.5 um (459 um, about 820 um in release 2.0).
* North edge, mcu_irq and mcu_wake within 883.1 to 983.1 um.
* South edge, clk_core 60 to 80 um from the southwest corner, then the
  19 test, scan and reset pins from 100 to 725.0 um.

2.3 Supplies and grid
=====================

The block has one supply pair. The grid has met1 rails along the rows,
vertical met4 straps at a pitch of 46 um and horizontal met5 straps at a
pitch of 47.6 um, 1.6 um wide. Each met5 strap runs across the whole
block and ends at both the east and the west edge, where it forms the
supply pin. In release 3.0, 29 straps of each net reach each edge, which
gives 116 feed points, and sign-off's IR analysis feeds the grid at
those points alone. No point of the core is more than about 1,130 um,
half the die's width, from a feed. The supply pins of the abstract are
given below.

.. include:: generated/supplies.rst

The chip grid must join every strap of both nets at both edges, because
the block's static IR drop is budgeted with every strap fed at both ends.
The limit is 3% of the supply on each rail, 48 mV at 1.60 V, counted from
the block's supply pins, and the chip grid's own drop to those pins is
budgeted at the chip level. The sign-off of release 2.0 (run 027) read a
static drop of 0.21% (3.7 mV) with the workload's power as sign-off
counts it, which includes the SRAM allowance of section 7.

2.4 Routing blockages
=====================

The abstract blocks li1 and met1 to met4 over the whole outline, core and
margin alike, except a notch in front of each signal pin. A notch is the
pin grown by the layer's spacing (0.14 um on met2, 0.3 um on met3), so
the chip's wire can land on the pin from outside the outline and nowhere
else. met5 holds only the supply straps, which are pins, so the abstract
has no obstruction on met5. A chip wire on met5 over the block must keep
its spacing from the straps.

Inside the core, release 3.0 keeps two channels free of logic with soft
blockages, the gap between the survivors and the channel between the
LLR and telegram stores (Fellhorn-MDM Specification, section 7.2). They
are placement blockages only, which keep the block's logic out so that
its own wires pass, and they add nothing to the abstract.

2.5 Spare cells
===============

The block carries groups of spare cells, so that a change of its logic
after tape-out can be made in the contact, via and metal masks alone. A
group stands in two adjacent rows, about 17 um wide, and holds the cells
below. Together they form one bit of an add-and-compare with its
register.

=============================  =====  ==================================================
Cell                           Count  Use in an add-and-compare
=============================  =====  ==================================================
sky130_fd_sc_hd__nor2_2        2      XOR with the a21oi, compare term
sky130_fd_sc_hd__a21oi_1       1      XOR of a and b, with B1 on the nor2 of a and b
sky130_fd_sc_hd__nand2_2       2      XNOR with the o21ai, compare term
sky130_fd_sc_hd__o21ai_1       1      XNOR of x and c, with B1 on the nand2 of x and c
sky130_fd_sc_hd__mux2_2        1      carry, c when x is 1 and a otherwise
sky130_fd_sc_hd__inv_2         2      sum from the XNOR, polarity of a compare term
sky130_fd_sc_hd__buf_2         1      drive of a long net
sky130_fd_sc_hd__dfrtp_1       1      register with asynchronous reset
sky130_fd_sc_hd__conb_1        1      tie of the group's inputs
=============================  =====  ==================================================

With x the XOR of a and b, a full-adder bit takes six of the cells (nor2,
a21oi, nand2, o21ai, inv and mux2), and the other nand2, nor2 and inv
form one stage of the compare tree.

Every spare instance is named ``spare_g<group>_<kind>_<index>``, for
example ``spare_g012_nand2_1``, and the tie net of a group is
``spare_g<group>_lo``. Every input of a group, the flop's D, CLK and
RESET_B included, is on the LO output of the group's own conb_1, and
every output is open. RESET_B held low keeps the flop in reset, so its Q
is a defined 0, and the tied CLK loads no clock tree. The flop is a plain
dfrtp_1 without a scan input and is on no scan chain. The spare cells are
placed after the first global placement, fixed in place and set
dont_touch, so later legalization and repair leave them where they are.

The groups stand on a grid of 140 um pitch over the core, 16 columns by
10 rows in release 3.0 and 19 by 12 in release 2.0. A grid point on a
macro or its halo moves to the nearest rows within 70 um, which puts
groups into the strips and channels beside the macros, and a point
without rows in that reach is dropped. Where a row point is then still
more than 100 um from every group, a group is added beside it. The
groups of both layouts are counted below.

==================================  ===========  ===========
Groups                              Release 3.0  Release 2.0
==================================  ===========  ===========
Hub cluster                         16           8
Grid                                116          186
Added at the core's edges           8            10
Total                               140          204
==================================  ===========  ===========

The 140 groups of release 3.0 hold 1,680 cells with an area of
12,262 um2, 0.4% of the core, against 2,448 cells and 17,867 um2 in
release 2.0. Sampled every 20 um along every row, the farthest point of
the rows lies 99.7 um from the centre of the nearest group (99.8 um in
release 2.0). Release 2.0's groups were counted as below by the unit
whose cells are most numerous within 70 um of the group.

==================  ======
Unit                Groups
==================  ======
hub fence           8
u_capture           24
u_control           5
u_correlator        29
u_decoder           59
u_detector          22
u_frontend          18
u_host_bridge       25
u_transmit          14
==================  ======

The hub cluster has sixteen groups in two columns at the centre of the
hub fence, where control and the clock controller stand, and its cells
are members of the fence's group. It holds sixteen full-adder bits and
sixteen registers. Release 2.0's cluster of eight groups was enough for
a change the size of ECO 1 (81 cells, with a 7-bit add-and-compare and
one register), but release 2.1's patch used every one of its mux2, so
release 3.0 doubles it and a change of that size still leaves eight
mux2.

A metal-only change takes its cells from the groups nearest the logic it
changes, by name. For each spare cell used, the inputs that the change
needs are taken off the group's tie net and joined to their drivers, the
inputs left unused stay on the tie net, and the output is joined to its
loads. A spare flop must have its CLK joined to a leaf net of the tree
that clocks the registers it works with, which is the nearest leaf of
that region's tree below its clock gate, of the ungated tree or of the
clk_fe or clk_host tree. Its RESET_B goes to the synchronized reset of
the same domain. The added sink must be checked for clock slew and skew
on that leaf, and a register added this way is not covered by scan.


====================
3. Clocks
====================

3.1 clk_core
============

clk_core enters on met2 at the south edge, beside the southwest corner.
A trunk of three buffers takes it to a hub at the core's centre, where
the five regional clock gates and the ungated control logic sit, and a
planned tree of each region takes it from its gate to the flops and
SRAMs. Local clock gates below the regional gates, and on the clk_fe and
clk_host trees, stop register groups that do not load, and each hangs on
its tree's net beside the roots, so that its flops reach the same
insertion delay as the others. The figures below come from the clock
reports of the |handoff run| at each corner, on extracted wires with the
sign-off derates (5% on cells and wires, late and early). The targets
apply at ss only, where the report judges them (insertion at most 3.5
ns, skew at most 0.6 ns, gate arrival 1.2 to 1.6 ns, at least 85% of the
flops gated). Release 3.0 adds two budgets that the same report judges,
the earliest gate at least 1.25 ns and the latest gate plus the decoder
tree to survivor 1's read registers at most 3.45 ns.

.. include:: generated/clock_summary.rst

In release 3.0 the trunk is 1,632 um long, against about 2,100 um in
release 2.0, and its stage at the pin is a clkbuf_8 in place of a
clkbuf_16 (Fellhorn-MDM Specification, section 6.1). On its routed
layout (run 030) the gates read 1.27 to 1.40 ns at ss, the latest gate
plus that decoder tree 3.42 ns, the insertion delay 3.49 ns and the skew
0.33 ns, with 92.0% of the clk_core flops behind a regional gate.
Release 2.1 read 1.21 to 1.34 ns, 3.46 ns of insertion and 0.41 ns of
skew (run 028).

The chip's clock budget for clk_core must allow the latest insertion
delay of the corner. The port budgets of mcu_wake, mcu_irq and the scan
pins start from the mean arrival of section 4.1. The arrival at each gate
and the insertion delay of each region's flops, least and most, are given
next.

.. include:: generated/clock_regions.rst

The SRAM clock pins are listed below with the region that clocks them.

.. include:: generated/clock_srams.rst

The local gates below the regional gates are listed next, with their
arrivals and the flops behind them.

.. include:: generated/clock_local.rst

3.2 Clock pins in the timing views
==================================

The timing views carry the clock-tree delay from each clock pin into the
block, least and most, as the layout tool's timing model writes it. The
table gives it at the smallest clock transition of each view. The clock
budget of clk_core follows the clock report of section 3.1, which counts
the sign-off derates.

.. include:: generated/clock_pins.rst


=======================
4. Port Timing
=======================

4.1 Budgets
===========

The ports are timed against the budgets of the Fellhorn-MDM Interface
(section 1). A budget is counted from the mean clock arrival at the
registers of its clock, not from the clock pin. An input delay of 15 ns
on clk_host thus means that the input must be valid at most 15 ns after
the clk_host edge reaches the block's host registers at their mean
arrival. An output delay of 15 ns reserves 15 ns for the chip's path from
the output to its own register, up to the next such edge. The constraints
express this with a reference pin, the register clock pin nearest the
mean at every corner, so the budgets move with the tree of the block. The
mean arrivals are given below.

.. include:: generated/mean_arrival.rst

4.2 Timing views
================

The worst figures of each interface in the timing views of the |handoff
run| are given below, with outputs loaded by 0.020 pF and every figure
taken against the interface's clock pin. Input setup and hold are the
latest of the interface's pins, and clock-to-output is the latest of its
outputs.

.. include:: generated/port_timing.rst

The worst setup and hold slack of section 4.3 are positive in both modes
at every corner, so the block's own part of each port path fits its
budget. The chip checks its own part with the timing views, or with the
hand-off netlist, SPEF and SDC.

4.3 Constraints and their read-back
===================================

Each hand-off SDC holds the constraints of one mode at one corner as
sign-off reads them. In func, test_mode and scan_en are held at 0, and in
shift at 1, with scan_clk on the clk_core pin. Every budget that counts
from the mean arrival carries its reference pin, and the SRAM derates are
those of the corner (2.00 late at ss, 1.10 late at tt and ff, 0.90 early
at each). The files use plain SDC commands on ports, pins, clocks and
library cells only, and name no file, variable or procedure.

``make views-check`` reads every hand-off SDC back in a fresh timer
session. The session reads the hand-off netlist without supply pins, the
kit's cell Liberty of the corner with the SRAMs' typical views, and the
hand-off SPEF of the corner, and then the SDC. A second session of the
same script reads the project's own constraints of the mode instead,
with what sign-off gives them (the clock tree built, SIGNOFF_MODE set to
the mode and SIGNOFF_ROLE to the corner's role: slow, typical or fast).
This second session gives the flow's figures. The check passes when the
hand-off SDC passes a text check (plain constraint commands and object
queries only, no variable, path or helper) and its worst setup and worst
hold slack each lie within 10 ps of the flow's. The results on the
|handoff run| are given below.

.. include:: generated/readback.rst

The check is seen to fail by ``make sdc-readback-fault`` on two SDCs
generated from the func SDC at ss: one that sources the sign-off helper
and calls it for the budgets of clk_fe, which the text check refuses, and
one whose budgets have lost their reference pins, which counts them from
the clock pin and moves the worst hold slack by more than 10 ps.


====================
5. Resets
====================

Each clock domain has its own reset pin, active low. A reset is asserted
asynchronously and released through two flops of its own clock, so the
logic leaves reset on the second rising edge after the pin rises. The
constraints bound every reset path to 10.0 ns with no hold check. What
each reset does alone is given below, as seen at the ports.

==========  =================================================================
Reset       Effect when asserted alone
==========  =================================================================
rst_core_n  All clk_core logic returns to its reset values and any schedule
            stops. Both host FIFOs are emptied, and host_s_axis_tready and
            host_m_axis_tvalid stay low until the bridge leaves reset.
            fe_rx_on, fe_tx_on and fe_tx_valid fall within three clk_fe
            cycles and fe_channel keeps its value. mcu_irq and mcu_wake are
            low, an uploaded telegram is lost and egress seq restarts at 0.
rst_host_n  The host side of the bridge is reset and both FIFOs are emptied.
            host_s_axis_tready and host_m_axis_tvalid stay low until it
            leaves reset. Reception and transmission go on, and packets
            ready in the meantime are dropped and counted.
rst_fe_n    The fe_* outputs are low and fe_channel is 0, and samples are
            ignored. A reception with a window still open, or a transmission
            before its last burst, is aborted with EVENT FE_RESET_ABORT. The
            host streams go on.
==========  =================================================================

The host bridge leaves reset only when both rst_core_n and rst_host_n are
high, and its tready and tvalid rise no earlier than the third clk_host
edge after that. The first cycles after each reset are given in the
Fellhorn-MDM Interface (section 8).


======================
6. Test Mode and Scan
======================

test_mode is 1 in test and must be tied to 0 in service. In test mode
the reset synchronizers are bypassed, so the reset pins reach the flops
directly and the tester controls every reset. scan_en selects the scan
input of every flop and is also the test enable of the five regional
clock gates and of the 33 local ones, so every gated flop shifts.

For shift, the tester holds test_mode and scan_en at 1 and drives
scan_clk at 25 MHz on the clk_core pin. clk_fe and clk_host shift their
own chains at their service periods. There are eight chains, and no chain
mixes clocks, so none needs a lockup latch. The chains of the final
netlist of the |handoff run|, as the scan check traces them, are given
below.

.. include:: generated/scan.rst

The scan ports take 20% of their chain's clock period each way (8.0 ns
for chains 0 to 5 on scan_clk). ``make scan-check`` flushes every chain
in simulation of the final netlist.

In release 3.0 IRQ_STATUS bit 3 and IRQ_ENABLE bit 3 are ordinary flops
on the chains. The six clk_core chains hold one chain of 1,298 flops and
five of 1,299, two flops more than in release 2.0, and the clk_fe and
clk_host chains hold 1,125 and 629 flops as before. Release 2.1 held the
two bits in spare flops (spare_g004_dfrtp_0 and spare_g002_dfrtp_0) on
no chain, with release 2.0's chains and lengths. There, at most 100 of
about 420,700 stuck-at pin faults of the logic (0.024%), those of the 13
cells of the release 2.1 patch, lost their scan path. No ATPG was run on
release 2.0 or 2.1.


====================
7. Power
====================

Power is computed at the typical corner from the activity of a testbench
run on the final netlist, with the func constraints and the extracted
wires of the corner. The simulator counts the toggles of every net, and
each net's activity is given to all pins on it. Two runs are used. The
reception is the testbench's workload run, a reception of four bursts with
the full 64-bin search and short idle spans between them, an upload and a
transmission of two bursts. The idle run (``+test=idle``) configures the
block and then waits 64,000 clk_host cycles with all five regional clocks
stopped. That span takes up most of the run, so the run's average stands
for the block with every region idle. The power of both runs by group, on
the |handoff run|, is given below.

.. include:: generated/power.rst

The power of both runs by clock tree is given below, with the part of
each tree that is behind local gates.

.. include:: generated/power_trees.rst

With every region idle, the power is that of the clocks that no regional
gate stops: the clk_core trunk, the ungated clk_core tree of control and
the host bridge's core side, and the clk_fe and clk_host trees. In release
2.0 the local gates stop most of those trees' flops while they do not
load (Fellhorn-MDM Specification, section 6.4), so the idle power fell
from 7.1 mW to 2.5 mW and the reception from 23.2 mW to 16.2 mW against
the folded sources laid out without them (runs 026 and 027). The capture
buffers' gates clock each macro only in the cycles that select it, which
takes 2.7 mW of SRAM power off the reception. ``make power-idle``
computes the idle report into ``reports/power.idle.txt``, ``make
power-breakdown`` the breakdowns by clock tree, unit and local gate, and
``make integration-tables`` builds the reports before it writes the
tables.

Release 3.0's compact outline shortens the trunk and the correlator's
tree, so the reception fell from 16.21 mW to 15.88 mW and the idle power
from 2.55 mW to 2.50 mW against release 2.1 (runs 028 and 030), and no
clock tree grew by more than 0.003 mW.

Sign-off, which simulates the workload run with its own activity
counting, read 45.8 mW for run 030, about 31.5 mW of it in the SRAMs. The other
groups agree with the table within a few percent. The SRAM figures differ
because they count different things. Sign-off adds 5.0 mW to each of the
six SRAM instances, the SRAM power that the Fellhorn-MDM Specification
(section 7.4) assumes for IR analysis and that the power table of the
locked sign-off limits holds. That accounts for 30 mW of the 31.5 mW. The
rest, about 1.5 mW in run 030, is the macros' own internal and switching
power from their typical views at the workload's activity, and this is
what the macro group of the table counts. Sign-off's goals on the two
power targets take its figure less those 30 mW: 15.81 mW for the
reception and 2.50 mW for the idle run in run 030.

For the reception, the chip's power budget should take the total of the
table's reception column, which comes from the hand-off power report. It
is the block's own estimate, and its SRAM share rests on the typical-only
views. The sign-off figure carries the 30 mW allowance for IR analysis
and is a deliberately pessimistic bound for the grid, not an estimate of
the block's power. With every region idle, the budget should take the
idle report, 2.5 mW at tt in run 030.


=================================
8. Estimates and Limits
=================================

8.1 SRAM views
==============

The SRAM macros have a typical timing view only, and every figure that
involves them is an estimate. Their arcs are derated by 2.00 late at ss
and by 1.10 late at tt and ff, and by 0.90 early, so the setup and hold
slack of paths into and out of the SRAMs (section 4.3) rest on these
derates. Their share of the power (the macro group of section 7) comes
from the typical view's tables. The clock arrivals at the SRAM clock pins
(section 3.1) use the typical view's pin capacitance at every corner, and
the static drop of section 2.3 counts the SRAMs' power from the same
views, with the 5.0 mW per instance assumed for IR analysis added.

8.2 Spare cells
===============

A change after tape-out can be made in the contact, via and metal masks
alone if it fits into the spare groups of section 2.5. Release 3.0 has
140 groups with 1,540 logic cells, 140 of them resettable flops, every
row point within 100 um of a group, and sixteen groups in the hub fence.
No spare cell is used. Only the cells of section 2.5 at their drive
strengths are available, and a register added this way has no scan
input. A change that needs more cells or other kinds needs a full mask
set. Releases 1.0 and 1.1 have no spare cells, and release 2.0 has 204
groups with 2,244 logic cells, eight of them in the hub fence.

Release 2.1 used 13 cells of release 2.0's hub cluster, as the table
below gives. Every other input of a used group stayed on the group's
tie, and the 196 groups outside the hub were untouched.

==========  ======================================  ========================================
Group       Cells used                              Function in release 2.1
==========  ======================================  ========================================
spare_g000  mux2                                    IRQ_STATUS bit 3 set term
spare_g001  mux2                                    IRQ_ENABLE bit 3 load select
spare_g002  dfrtp, mux2                             IRQ_ENABLE bit 3, read-back term
spare_g003  mux2                                    IRQ_STATUS bit 3 clear term
spare_g004  dfrtp, mux2                             IRQ_STATUS bit 3, read-back term
spare_g005  mux2                                    width check of addresses 0x04 and 0x05
spare_g006  mux2                                    CONFIG_DATA read-back of bit 3
spare_g007  a21oi, 2 nand2, mux2                    interrupt OR, clear strobe, width check
==========  ======================================  ========================================

After release 2.1 its hub cluster kept 6 flops, 14 nand2, 16 nor2, 7
a21oi, 8 o21ai, 8 buf and 16 inverters, and no mux2, so a later change in
the hub that needed a mux2 had to build it from nand2 and inverters or
use the groups around the fence. Release 3.0 builds bit 3 from the
synthesized logic, so its hub cluster is whole, 16 groups with 16 mux2,
16 flops, 32 nand2, 32 nor2, 16 a21oi, 16 o21ai, 16 buf and 32
inverters. A change that takes as many cells as release 2.1's patch
still leaves 8 mux2, 14 flops, 30 nand2 and 15 a21oi there.


=================================
9. Changes between Releases
=================================

9.1 Release 1.1
===============

Release 1.1 changes no port, pin shape, pin order, outline or timing
budget. The only change seen at the ports is the egress room rule of the
Fellhorn-MDM Interface (section 7), which now reserves the room of the
running reception's telegram against CONFIG_DATA answers and EVENT
packets as well as against reports. The change is made as a functional
ECO on the 1.0 layout. For the figures of release 1.1, see run 023.

9.2 Release 2.0
===============

Release 2.0 is a new layout of the release 1.1 function. Its ports, pin
sides, outline, supplies, modes and port budgets are those of release
1.1, and what is seen at the ports is the same cycle for cycle. Three
things change inside the block.

* ECO 1 is part of the sources, and the layout is built from them in one
  pass, with no patch.
* 33 local clock gates below the regional gates stop the clocks of
  register groups that do not load (Fellhorn-MDM Specification, section
  6.4). The clock report gives their arrivals and the flops behind them
  (section 3.1), and the power falls as section 7 gives.
* 204 groups of spare cells stand over the core for metal-only changes
  (section 2.5).

Every pin keeps its place from the floorplan script, but the placement,
the trees and the routing are new, so the timing views, the clock
arrivals, the SPEF and the GDS of release 1.1 must not be mixed with
those of release 2.0. The chip's clock budget for clk_core takes release
2.0's insertion delay from section 3.1, and its power budget the
figures of section 7.

9.3 Release 2.1
===============

Release 2.1 is a metal-only ECO on release 2.0's routed database
(Fellhorn-MDM Specification, section 12). IRQ_STATUS and IRQ_ENABLE
gain bit 3 (DROPPED), which a dropped or cut packet sets and mcu_irq
takes into its OR (Fellhorn-MDM Interface, sections 4 and 6). Nothing
else changes at the ports. The base layers, the cells and their places,
the pins and via3 to met5 are those of release 2.0, so the LEF abstract is
unchanged. The netlist, the SPEF, the timing views and the GDS change with
the 39 rerouted nets and must be taken from release 2.1's hand-off. The
two new registers hang on leaves of the control unit's trees, and
release 2.0's clock figures (run 027) hold for both releases.

9.4 Release 3.0
===============

Release 3.0 is a new layout of the release 2.1 function on a compact
outline (Fellhorn-MDM Specification, section 13). Its RTL is release
2.1's patched sources, folded in file for file, so its ports, registers
and packets are those of release 2.1 and the ports behave as in release
2.1. The changes that the chip sees are listed below.

* The die shrinks from 2,719.98 x 1,708.16 um to 2,262.74 x
  1,411.68 um, with the same origin and margins (section 2.1).
* Every edge keeps release 2.1's pin order and pin layers on shorter
  spans, 398 um on the west edge and 459 um on the east edge
  (section 2.2).
* The grid keeps its layers and pitches and is fed at 116 points on
  the east and west edges (section 2.3).
* The clk_core trunk is 1,632 um long with a clkbuf_8 at the pin. The
  gates read 1.27 to 1.40 ns, the insertion delay 3.49 ns and the skew
  0.33 ns (run 030), against 1.21 to 1.34 ns, 3.46 ns and 0.41 ns in
  release 2.1 (section 3.1).
* IRQ_STATUS and IRQ_ENABLE bit 3 are on the scan chains (section 6).
* 140 spare groups, sixteen of them in the hub, take the place of
  release 2.0's 204 (sections 2.5 and 8.2).

The abstract, the netlists, the SPEF, the timing views and the GDS are
all new, and none of them may be mixed with those of an earlier release.
The chip's clock budget for clk_core takes release 3.0's insertion delay
from section 3.1.
