##############################################
Run 032: Release 4.0, Fast Grade
##############################################

Release 4.0 is release 3.0's function on release 3.0's outline, laid
out once and signed off at two core clocks: the standard grade at
12.82 ns (78.0 MHz) and the fast grade at 10.68 ns (93.6 MHz). The RTL
is unchanged (run 031 found no path too deep). Synthesis maps at the
standard period, and the layout is timed and repaired at the fast
period. All layout runs used eight threads.

1. Layout changes
=================

The changes below were made against release 3.0's scripts, each for a
cause read from a report of this run.

===================================  ==========================================  ===============================
Change                               Cause                                       Effect
===================================  ==========================================  ===============================
synthesis at 12.82 ns                48,798 cells at 10.68 ns, over the ceiling  46,399 cells (run 031)
repair at 10.68 ns, 0.15 ns of       extracted setup 0.09 ns below the clock     setup +0.32 ns at 10.68 ns
margin at the clock stage            stage's estimate with a margin of 0.05 ns   on the extracted layout
                                                                                 (was +0.07 ns)
slack beyond the margin given back   reception 16.41 mW at 78 MHz, over the      16.01 mW
for area and power                   goal of 16.17 mW
last trunk stage and ungated root    legalized beside the gates the last stage   earliest gate +0.015 ns
fixed on the hub's centre line       stood 58 um west of the hub
capture sample gate halfway to its   560 um of wire on the capture gate, 0.66 ns capture's latest sink
loads                                of slew, latest sinks of the design         3.509 to 3.426 ns
signal pins copied from release 3.0  place_pins slid the west pins 4.08 um and   331 pin shapes equal to
                                     the east pins 53.04 um within their spans   release 3.0's
middle trunk stage at 36% (was 35%)  with the pins fixed, the gates and the      earliest gate 1.234 ns,
                                     latest sinks moved together (section 2)     insertion 3.446 ns
clock leaves judged at tt, moved     review finding on the ss rule; a leaf at    no leaf moved, worst leaf
over 145 ps                          144 ps moved at 140 ps took the insertion   133 ps at tt on the routed
                                     delay to 3.62 ns                            layout
===================================  ==========================================  ===============================

The pins, the die and the power grid with its 58 feed points a net are
release 3.0's: ``make pins-check`` finds the abstract's outline and all
331 pin shapes equal to release 3.0's hand-off abstract.

2. Clock
========

The table below gives every trunk and gate variant that was routed, with
the clock report's figures on the extracted layout at ss. The first five
let place_pins choose the pins' positions; the last three have the pins
copied from release 3.0.

=============================================  =============  =========  ==================
Variant                                        Earliest gate  Insertion  Latest sink
=============================================  =============  =========  ==================
release 3.0's clock script, fast repair        1.23 ns        3.509 ns   capture sample
trunk stage and ungated root fixed, capture    1.244 ns       3.470 ns   egress FIFO
gate halfway, middle stage at 35%
and middle stage at 45%                        1.275 ns       3.511 ns   egress FIFO
and middle stage at 40%                        1.26 ns        3.495 ns   egress FIFO
and slack given back in repair                 1.269 ns       3.483 ns   telegram store
pins fixed, middle stage at 40%                1.27 ns        3.506 ns   egress FIFO
pins fixed, middle stage at 38%                1.23 ns        3.453 ns   egress FIFO
pins fixed, middle stage at 36% (release)      1.234 ns       3.446 ns   correlator
=============================================  =============  =========  ==================

Three plans of the regional trees were tried at the clock stage and
dropped there, since each made the estimated insertion delay worse than
the held plan's 3.56 ns: a root of its own beside the gate for the
branch under the latest sink, six times over (3.93 ns), leaves left at
their sinks' centroid instead of pulled halfway to their branch
(3.67 ns), and roots of two branches instead of four (3.92 ns). The
decoder's far branch to the egress FIFO's storage at the east edge sets
the balance target, and every other region is padded to it, so the
latest sinks of all regions lie within 50 ps of each other.

No variant held the earliest gate at 1.25 ns and the insertion delay at
3.45 ns together: the spread from the earliest gate to the latest sink
stayed between 2.21 and 2.24 ns, against the 2.20 ns that both budgets
leave. The middle stage's share moved both by about the same amount,
and the routed trunk's shape moved them by as much again (36% and 38%
gave the same gate arrival). The release keeps the insertion delay
within 3.45 ns and the gates within the specification's window of 1.2
to 1.6 ns, and misses the compact outline's gate budget of 1.25 ns by
16 ps, so the project's clock report fails on it (signoff/pending, row
``clock_gate_arrival``).

The leaf slew at tt was 133 ps at worst on the routed layout, so the ECO
moved no leaf. In an earlier variant the limit of 140 ps moved an egress
FIFO leaf at 144 ps by 440 um, which took the insertion delay from 3.49
to 3.62 ns, and the limit was set to 145 ps.

The table below gives the clock stage's estimate against the extracted
layout by gate and by region's latest sink, in release 3.0 (run 030, the
clean clone) and release 4.0.

=====================  ===========  ===========  ===========  ===========
Figure                 3.0 est.     3.0 extr.    4.0 est.     4.0 extr.
=====================  ===========  ===========  ===========  ===========
regional gates, early  1.223 ns     1.268 ns     1.218 ns     1.235 ns
capture, latest        3.468 ns     3.452 ns     3.452 ns     3.422 ns
correlator, latest     3.481 ns     3.493 ns     3.480 ns     3.446 ns
detector, latest       3.508 ns     3.472 ns     3.410 ns     3.403 ns
decoder, latest        3.545 ns     3.490 ns     3.556 ns     3.441 ns
transmit, latest       3.463 ns     3.458 ns     3.442 ns     3.422 ns
ungated, latest        3.460 ns     3.433 ns     3.431 ns     3.398 ns
=====================  ===========  ===========  ===========  ===========

The gates read 0.017 to 0.046 ns early and the regions' latest sinks
between 0.115 ns late and 0.012 ns early. The clock stage is held to at
least 1.23 ns at the gates and at most 3.438 ns at the sinks; the gate
figure was set from an earlier variant's 0.023 ns and is 3 ps loose
against the release's 0.017 ns.

The cause of the missed gate budget was read again from the release
layout's extracted paths at ss (the rebuilt layout of section 4, timed
with the fast constraints). The eleven latest sinks are correlator
broadcast_sample registers at 3.441 to 3.446 ns, and the next twenty are
egress FIFO storage registers at the east edge, behind the decoder's
gate, at 3.436 to 3.441 ns. The two have different causes:

- The decoder's far branch. From the gate's input (1.364 ns late) to the
  latest egress FIFO register the decoder's tree takes 2.077 ns: the
  gate 0.587 ns, its root 0.570 ns, the branch 0.486 ns and the leaf
  0.434 ns, wires included. The gate drives all eight of the decoder's
  roots beside it, 73 fF of which their input pins make about 60 fF, so
  it is the slowest gate stage of the design (0.33 ns in a region whose
  gate drives one cell). The latest sinks of the eight roots range from
  3.286 ns for the root whose branches lie around the gate to 3.441 ns
  for the root whose four branches lie some 600 um east of it, whose own
  delay is 0.543 ns against the near root's 0.432 ns.
- The correlator's padding. The balance pads each region in whole steps
  of about 0.25 ns toward the decoder's estimated latest sink (3.556 ns).
  The estimate reads the decoder 0.115 ns late and the correlator 0.034
  ns late, so the correlator's two padding stages, within the step at
  the estimate, end 5 ps above the decoder on the extracted layout.

The spread that both budgets leave is 2.20 ns early to late; the
decoder's tree alone takes 2.077 ns after a late gate arrival that
stands 0.13 ns above the early one. A fourth attempt would need the
decoder's gate stage lightened (near roots sized down, or the far
branches' roots moved off the gate's net) and a balance target that
allows for each region's estimate error, with a new layout and a new
clean-clone sign-off of about two hours; it was not made, and the row
stays in signoff/pending.

3. Power
========

The table below gives the hand-off power by clock tree at tt, from the
final netlist with every pin's activity from the testbench, against
release 3.0 (run 030). Both come from the clean clone's hand-off. The
full breakdowns by tree, unit and local gate are
runs/032-power-breakdown-workload.txt and -idle.txt, and the fast
grade's runs/032-power-breakdown-fast-workload.txt and -fast-idle.txt.

================  =========  =========  =========  =========  =========  =========
Tree              Reception  Reception  Reception  Idle       Idle       Idle
                  3.0        4.0 std.   4.0 fast   3.0        4.0 std.   4.0 fast
================  =========  =========  =========  =========  =========  =========
clk_core trunk    0.120      0.116      0.139      0.120      0.116      0.139
clk_core ungated  1.582      1.538      1.846      1.575      1.530      1.837
capture           2.323      2.378      2.770      0.039      0.039      0.039
correlator        10.472     10.591     12.232     0.010      0.010      0.011
detector          0.334      0.341      0.394      0.009      0.009      0.011
decoder           0.144      0.143      0.161      0.061      0.061      0.065
transmit          0.134      0.134      0.180      0.014      0.014      0.014
clk_host          0.255      0.227      0.227      0.255      0.227      0.227
clk_fe            0.514      0.504      0.519      0.417      0.407      0.407
total             15.878     15.972     18.469     2.498      2.412      2.751
================  =========  =========  =========  =========  =========  =========

All figures are in mW. The standard grade's reception rose 0.094 mW,
most of it in the correlator bank (+0.119 mW), whose lanes' derotation
and accumulation were sized up by the repair at the fast period, and in
the capture region (+0.055 mW). The ungated tree fell 0.044 mW with the
trunk's last stage back on the centre line, and clk_host 0.028 mW. Idle
fell 0.086 mW. Sign-off's own figures, less the 30 mW SRAM allowance,
are 15.879 mW and 2.410 mW in the standard grade against the goals of
16.17 and 2.55 mW, and 18.363 mW and 2.750 mW in the fast grade against 21.2
and 4.3 mW. The fast grade's reception is 1.16 times the standard
grade's, under the 1.2 of a purely clk_core-driven load, because clk_fe
and clk_host keep their rates.

Before the slack was given back in repair, sign-off read the standard
grade's reception at 16.41 mW on an earlier placement, over its goal.
The clock stage's power budget (make power-budget) passed in the clean
clone: on estimated wires it reads the standard grade at 16.120 mW
reception and 2.447 mW idle, and the fast grade at 18.641 and 2.792 mW,
about 0.15 and 0.04 mW above the final figures. On the layout before the
pins were fixed it had read 16.233 mW and failed.

4. Sign-off
===========

Run 032's sign-off is one ``make signoff FLOW_THREADS=8
SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build folder in a
clean clone of the release commit 1cd820d. Its lines are in
runs/032-signoff.txt, and its record is runs/signoff.csv.

=================================  =============  =============
Figure                             Standard       Fast
=================================  =============  =============
verdict                            SIGNOFF PASS   SIGNOFF PASS
checks passed                      28             28
clk_core period                    12.82 ns       10.68 ns
setup, slow corner                 +2.549 ns      +0.473 ns
hold, fast corner                  +0.095 ns      +0.095 ns
reception, less 30 mW              15.879 mW      18.363 mW
idle, less 30 mW                   2.410 mW       2.750 mW
IR drop                            0.19%          0.20%
clock-pin slew, tt                 130 ps         130 ps
testbench, twelve runs             38.0 s         35.3 s
coverage, lines and branches       98.6%, 95.8%   98.6%, 95.8%
mutants                            26/30, 18/20   26/30, 18/20
=================================  =============  =============

Lock was not applicable in the clone, which holds no lock copy.
``signoff run -j 6 --release signoff/fellhorn_mdm.toml`` in the working
tree, whose final DEF equals the clone's byte for byte, gave SIGNOFF PASS
with 30 checks, lock 3 of 3 and record 18 of 18. The fast grade's
release run followed in a later session: the layout was rebuilt in the
working tree at 0ea797c from an empty build folder (``make gds
FLOW_THREADS=8``, 4.0 min; no input of the layout changed after
1cd820d), and ``signoff run -j 8 --release
signoff/fellhorn_mdm_fast.toml`` gave SIGNOFF PASS with 30 checks, lock
3 of 3 and record 18 of 18, setup +0.473 ns at 10.68 ns and reception
18.363 mW, in 17.1 minutes with the machine otherwise idle. The rebuilt
layout's clock report gave the release's figures to the picosecond.
``signoff lock`` passes on all eight locked files.

The project's own checks were run on the same layout in the working tree
(``make -k checks pins-check d10 d10-fast``). Every one passed but the
clock report, which fails on the earliest gate at 1.234 ns (section 2):
scan shift over 8 chains, four-state reset, 60 start-state runs on the
RTL and 60 on the netlist, utilization at 64.42%, idle region clocks,
SRAM pin slew, room_start on the RTL and the netlist, the cases against
release 2.1's, the bit 3 proof, the fold check, the cut check, the unit
benches at 9 ratios, the pin order, both grades' case checks, lags and
fast bench (13 runs in 38.1 s), the pins against release 3.0's, and both
service runs. The clean clone's own run gave the same: its make signoff
(109.6 min) ended with exit status 1 on the clock report alone, after
the views check of both grades, the SDC read-back of nine sets, the
clock-stage power budget, the pins check and both service runs had
passed.

5. Verification
===============

The RTL and the testbench are release 3.0's file by file (``git diff
e845553 -- rtl tb`` is empty, and ``make fold-check`` finds them equal to
release 2.1's patched copy), so no unit needed a proof against its
release 3.0 text. Sign-off's equivalence proves the final netlist
against the RTL in both configurations.

Each grade runs its own cases. The generator takes the three periods,
and the host reset lag was measured again on the RTL at 10.68 ns: 64
clk_core cycles against 53 at 12.82 ns, with the answer lag at 2 in both
(Fellhorn-MDM Testbench Cases, section 5). With the standard grade's
cases at 10.68 ns the report reset reached the builder 6 cycles before
the pick, so the report was dropped instead of cut while the bench
still passed. The fast grade's overrun run searches 30 bins instead of
24, so that its overrun still waits behind a stored window. Printed
markers in a scratch copy of the testbench showed the three timed resets
of reset_host meeting the builder in REPORT, TELEGRAM and CONFIG, the
foreign-register writes of missing_jammed landing during the correlator
bank's search and the detector's job, and the overrun waiting behind a
stored window, in both grades. ``make cases-fast-cut-fault`` shows the
generator stopping on the standard grade's lag at the fast period, and
``make cases-lags-fault`` on a fast lag one cycle short.

The bench's twelve runs took 43.5 s in the standard grade and 35.5 s in
the fast grade in the working tree's sign-off, with other runs on the
machine; the clean clone's figures are in section 4. The standard grade
stays over sign-off's 40 s, which sign-off notes.

6. Open items and weaknesses
============================

- The earliest regional gate arrives at 1.234 ns, under the compact
  outline's budget of 1.25 ns, and the project's clock report fails on it
  (signoff/pending, row ``clock_gate_arrival``). No trunk or tree variant
  held 1.25 and 3.45 ns together (section 2).
- The clock-stage power budget leaves 0.050 mW of the standard grade's
  reception goal, and its estimate reads about 0.15 mW high, so it can
  fail on a layout that meets the goal (it did on an earlier placement,
  at 16.233 mW).
- The clock-stage gate budget of 1.23 ns is 3 ps looser than the final
  layout's estimate error allows (section 2).
- The standard grade's reception power has 0.29 mW of room left at 78
  MHz on sign-off's figure.
- rtl/burst_scheduler.sv calls its 64-cycle hold-off "about eight clk_fe
  cycles", which is 6.7 at the fast grade; the RTL was not changed for a
  comment.
- The fast grade's room_start run is checked on the RTL only, not on the
  final netlist.
- The leaf slew is measured in the open timer, because the layout tool's
  extraction read the leaf nets about 8% light; the fault's reroute uses
  the layout tool.
- The trial's path classes rest on the layout tool's estimate at global
  route (run 031).
- Release 3.0's weaknesses that release 4.0 does not take up stay as run
  030 lists them: the outline trial's third rule, the hub centred on the
  core, 187 of 29,039 compare points left to random cycles by sign-off's RTL
  check, and SRAM figures that are estimates.
