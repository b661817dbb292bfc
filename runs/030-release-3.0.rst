==============================
030  Release 3.0
==============================

Release 3.0 is the release 2.1 function on the compact outline of run
029, 2,262.74 x 1,411.68 um. This run took it from the held outline to
sign-off: the trunk lift and the clock budgets at the clock stage, the
power budget at the clock stage, one ECO on the routed database for a
clock leaf, and a whole ``make signoff`` from an empty build folder in
a clean clone of the release commit, with FLOW_THREADS = 8 and
SIGNOFF_THREADS = 8. Its layout equals, byte for byte, the one built in
the working tree at the same thread count.

1. Trunk lift
=============

With three clkbuf_16 stages at 0, 50 and 100% of the 1,632 um trunk the
earliest gate read 1.17 ns on the routed layout, below the 1.25 ns that
the compact outline's budget asks for, and the insertion delay 3.37 ns.
Every variant below was routed, and the figures are the clock report's
on the extracted layout at ss (early arrival at the earliest gate,
latest sink). Each resizes one existing stage, and the last two also
move the middle stage. The region balance was planned again in each.

=================================================  =============  =========
Trunk                                              Earliest gate  Insertion
=================================================  =============  =========
clkbuf_16 at 0, 50 and 100%                        1.17 ns        3.37 ns
hub stage clkbuf_8                                 1.23 ns        3.48 ns
hub stage clkbuf_4                                 1.34 ns        3.64 ns
middle stage clkbuf_8                              1.33 ns        3.54 ns
middle stage clkbuf_8, at 80%                      1.31 ns        3.51 ns
pin stage clkbuf_8                                 1.30 ns        3.50 ns
pin stage clkbuf_8, middle stage at 25%            1.23 ns        3.44 ns
pin stage clkbuf_8, middle stage at 35% (held)     1.26 ns        3.48 ns
=================================================  =============  =========

The resized pin stage lifts every sink by about 0.12 ns when it drives
half the trunk, and by about 0.09 ns when it drives 35% of it, which
keeps the earliest gate above 1.25 ns and the insertion delay under 3.5
ns. No cell was added. With the pins in release 2.1's order the held
trunk reads 1.27 ns and 3.49 ns. A hub moved 120 um east, so that the
fence starts on the centre line as the plan puts control, put the
ungated tree's far end (the host bridge's egress pointers and the reset
synchronizers) at 3.90 ns and was dropped.

The budgets are reported at the clock stage by the clock report, which
``make cts`` runs on the estimated wires, and judged on the extracted
layout:

.. code-block:: text

   clock stage, estimated wires
   Earliest gate                  1.22 ns            at least 1.25 ns   estimate
   Latest gate, far branch        3.46 ns            at most 3.45 ns    estimate
   Insertion delay                3.54 ns            at most 3.50 ns    FAIL

   final layout, extracted wires
   Earliest gate                  1.27 ns            at least 1.25 ns   PASS
   Latest gate, far branch        3.42 ns            at most 3.45 ns    PASS
   Insertion delay                3.49 ns            at most 3.50 ns    PASS

The estimates read the gates about 0.05 ns early and the sinks up to
0.05 ns late, so the clock stage's insertion delay is no verdict. The
far branch was not shortened by moving the survivors: its buffers stand
on the straight line from the gate, each pulled halfway to its driver,
and survivor 1 stays 100 um from the east edge.

2. Clock leaf ECO
=================

The first clean-clone run (commit b3893ec) failed sign-off's clocks
check at tt:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 488 s
           fail slew/func/tt_025C_1v80: 161.54 ps (at most 150), u_capture.u_capture_buffer1.read_data[1]$_DFFE_PP_/CLK; 11 of 9547 pins over

The 11 pins are the read registers of both capture buffers on one leaf,
capture_leaf5327, which stood at (775.1, 690.9) um, 386 um from its
sinks' centroid, because the planned tree pulls a leaf halfway to its
driver and the capture region's roots stand at the hub. Its sinks read
0.251 ns at ss, against at most 0.216 ns on every other leaf. The ECO
stage now moves each leaf whose sinks exceed 0.225 ns at ss on the
routed wires to the centroid of its sinks and routes its nets again
(commit e845553). One leaf moved, the router ended with no violation,
and the clocks check passed 22 of 22. The clock report's figures did not
move beyond 0.01 ns (skew 0.33 to 0.34 ns).

3. Power
========

``make power-budget`` ran at the clock stage of the release commit, on
the clock-stage netlist with its own workload and idle runs and wires
estimated from the placement at tt, against run 028's breakdown (the
whole table is ``030-power-budget.txt``). Reception came to 15.938 mW
and idle to 2.536 mW against the goals of 16.17 and 2.55 mW. The
correlator's tree fell by 0.394 mW and the trunk by 0.013 mW. Only the
ungated tree was flagged, +0.010 mW in reception and +0.011 mW in idle.
On release 2.1's own layout the placement estimate reads that tree
0.039 mW above its extracted figure, so the flag was taken for the
estimate's bias and the tree was left as built. The final layout bears
that out: the hand-off breakdown on extracted wires
(``030-power-breakdown-workload.txt`` and ``-idle.txt``) gives the
ungated tree 1.582 mW against 1.608 mW in reception and 1.575 against
1.600 mW in idle.

The table compares the hand-off breakdowns of the final layouts at tt by
clock tree.

=================  =========  =========  =========  =========
Tree               Reception  Reception  Idle       Idle
                   2.1 (mW)   3.0 (mW)   2.1 (mW)   3.0 (mW)
=================  =========  =========  =========  =========
clk_core trunk     0.131      0.120      0.131      0.120
clk_core ungated   1.608      1.582      1.600      1.575
capture            2.373      2.323      0.039      0.039
correlator         10.704     10.472     0.010      0.010
detector           0.334      0.334      0.009      0.009
decoder            0.143      0.144      0.061      0.061
transmit           0.135      0.134      0.014      0.014
clk_host           0.252      0.255      0.252      0.255
clk_fe             0.534      0.514      0.436      0.417
total              16.214     15.878     2.551      2.498
=================  =========  =========  =========  =========

clk_host grew by 0.003 mW, inside the 0.01 mW at which a tree is
flagged. Sign-off's figures less the 30 mW allowance are 15.81 mW for
reception and 2.50 mW for idle (release 2.1: 16.17 and 2.55 mW).

4. Sign-off runs
================

The clean clone of commit e845553 started from an empty build folder.
``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record``
built synthesis to GDS, the hand-off views, the clock stage's power
budget and the outline trial, ran sign-off on the main and the idle
configuration, and then every own check and d10. The sign-off report's
lines are in ``030-signoff.txt``.

.. code-block:: text

   SIGNOFF PASS fellhorn_mdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... die_area_um2=3.1943e+06 ... power_mw=45.812 ... setup_slack_ns=0.94389 hold_slack_ns=0.066008 ... reception_power_mw=15.812
   goals die_area_um2 3.1943e+06 (at most 3.2e+06), reception_power_mw 15.812 (at most 16.17)
   fellhorn_mdm-idle goals 6 of 6 passed, idle_power_mw=2.4969

lock was not applicable because the clone has no lock copy, and record
because the run wrote the record. The hand-off views, views-check, the
power budget, ``make checks`` (start states 60 of 60 on the RTL and the
netlist, scan shift, x-check, clock report, utilization, idle clocks,
SRAM slew, room_start, cases, sources, bit 3 proof, cases-cut, unit
benches, pin order) and d10 all passed, and the run ended with exit 0
after 63.6 minutes. The record was committed as 2b13f00.

``signoff run -j 8 --release`` in the working tree, whose final DEF is
byte for byte the clone's, then gave SIGNOFF PASS with 30 checks, the
lock 3 of 3 and the record 18 of 18.

The landing's floorplan check then failed on the release commit in a
fresh clone: it read the clk_core pin constraint from the floorplan
script by a pattern that the ordered pins no longer match. The check now
also takes clk_core as the first pin of the south edge's written order,
and it still fails on a script that holds clk_core at 160 to 180 um and
on an order that does not begin with clk_core. The fix changes no input
of ``make signoff``.

5. Before and after
===================

The table sets release 3.0's figures against release 2.1's (run 028),
from sign-off, the clock report of the extracted layout at ss, the
hand-off power reports at tt and the floorplan.

=======================================  ==================  ==================
Figure                                   Release 2.1         Release 3.0
=======================================  ==================  ==================
die                                      2,720.0 x 1,708.2   2,262.7 x 1,411.7
                                         um, 4.646 mm2       um, 3.194 mm2
utilization at the floorplan             44.7%               64.5%
placed cells over rows, west and east    19.0% and 24.4%     38.7% and 39.4%
west and east pin spans                  about 730, 820 um   398, 459 um
trunk                                    about 2,100 um      1,632 um
setup, slow corner                       +0.796 ns           +0.944 ns
hold, fast corner                        +0.087 ns           +0.066 ns
regional gates                           1.21 to 1.34 ns     1.27 to 1.40 ns
latest gate and far decoder branch       not measured        3.42 ns
insertion delay                          3.46 ns             3.49 ns
skew                                     0.41 ns             0.34 ns
clock-pin slew at tt                     142 ps              139 ps
IR drop, VPWR                            0.21%               0.21%
reception, hand-off at tt                16.21 mW            15.88 mW
idle, hand-off at tt                     2.55 mW             2.50 mW
sign-off power less 30 mW                16.17 mW            15.81 mW
coverage, lines and branches             98.4%, 95.5%        98.6%, 95.8%
mutants, all and control                 26/30, 18/20        26/30, 18/20
=======================================  ==================  ==================

6. Open and unchecked
=====================

- The outline was held without the third part of its trial: six units'
  hottest routing areas are fuller than release 2.0's (run 029). It is
  listed in signoff/pending as outline_trial.
- The insertion delay stands 10 ps under its limit of 3.5 ns, and the
  far branch 30 ps under its budget of 3.45 ns. The clock-stage
  estimate of the insertion delay reads 3.54 ns, so only the extracted
  figure is a verdict.
- The hub fence stays centred on the core rather than east of the
  centre line, so control straddles the line.
- The leaf ECO's limit of 0.225 ns at ss rests on this layout's ratio of
  tt to ss slew (0.65). A layout whose ratio differs can pass the ECO
  and fail sign-off's tt slew.
- The clock-stage power budget runs on estimated wires, which read the
  ungated tree about 0.04 mW high.
- Sign-off's RTL check proves 9,371 of 9,553 registers' next states and
  leaves the rest to 64 random runs.
- The bench's twelve runs take about 40 s, at sign-off's limit.
- Every SRAM figure rests on the macros' typical-only views and is an
  estimate.
