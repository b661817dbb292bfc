====================================
005  First CI run from a clean clone
====================================

The checks that run on every landing (``make ci``, started by
``.ci/run``) were run once in a fresh clone of commit 31e74aa, with an
empty build folder, no standard input and an empty HOME. The run was
held to four cores (``FLOW_THREADS=4 SIGNOFF_CORES=4``). It took 24
minutes and failed in two steps, the mutants and the equivalence of the
placed netlist.

1. Steps
========

The table lists each step, what it runs and its result.

===================  ==============================================  ======  ======
Step                 Runs                                            Result  Time
===================  ==============================================  ======  ======
ci-signoff           sign-off lock, design, bench and mutants        FAIL    655 s
ci-flow              synthesis, floorplan, grid, scan, placement     pass     60 s
ci-placed            check_placed.tcl in OpenROAD, func and shift    pass     83 s
ci-equiv             placed netlist against the RTL                  FAIL    437 s
ci-early             sign-off early run on the placed DEF            pass    182 s
ci-floorplan         check_floorplan.py on both DEFs                 pass      9 s
ci-floorplan-fault   the same check on a misplaced DEF, must fail    pass      9 s
===================  ==============================================  ======  ======

2. Mutants
==========

The bench passes every run. The mutants caught 20 of the 30 drawn over
all modules, where 26 are needed, and 17 of the 20 in control logic,
where 14 are needed. The survivors over all modules are in the async
FIFO's full flag, the scheduler's front-end request, the modulator's
count mask, the capture gate's scan enable, the matched filter, the jam
detector, the branch metric stage, the detector multiplier, the capture
clock enable and the capture toggle synchronizer's reset.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 654 s
         fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)

The survivors need better tests. A run on eight cores of an earlier
commit took 335 s for this step and caught 21 of 30.

3. Equivalence
==============

The placed netlist, with scan_en held at 0 and scan_out removed, was
proved equal to the RTL in 25 s on commit 3e7d9da. On commit 31e74aa,
where the correlator bank has three lanes, the same job ended without an
answer after 437 s. The points that part lie in the correlator bank,
around the sorter's entry keys.

.. code-block:: text

   diagnosis: suspect: u_correlator._16361_ (sky130_fd_sc_hd__a21oi_1) net u_correlator._07937_
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
   name the reset, which may be rst_core_n=0, rst_fe_n=0, rst_host_n=0

Two further jobs on the same build gave no answer either. With the three
resets named and held for two cycles, the placed netlist ran out of its
900 s budget. The synthesized netlist, without scan or repair, ended as
the placed one did, with the same suspects, after 7 minutes. The fault
therefore lies between the RTL and synthesis, not in the layout. It is
open.

4. Constraints and floorplan
============================

The early sign-off run first failed in its sdc check, because no port
entry of the sign-off configuration gave the drivers, the loads, the scan
port budgets or the shift-mode budget of mcu_wake and mcu_irq. These were
added, and the early run now passes. The placed-design check notes the
six tied-off clk1 pins of the macros' unused read ports as unclocked
register pins and passes them, because a tie cell holds each one.

The floorplan check gave the figures below.

.. code-block:: text

   outline    die 2736.5 x 1719.0 um, aspect 1.592
   area       floorplan: cells 636454 um2, macros 1438314 um2, core 4610322 um2, utilization 45.0%
   area       placed: cells 730780 um2, macros 1438314 um2, core 4610322 um2, utilization 47.0%
   pins       VPWR: 70 met5 pins on the west edge, 70 on the east edge
   layers     signals met1 to met4, grid on met1, met4, met5
   scan       chains of 1353 (0 to 5, clk_core), 1125 (6, clk_fe) and 629 (7, clk_host) flops

5. Checks seen to fail
======================

Each check was run on a bad input once. The floorplan check failed on
the misplaced DEF of its CI step (capture buffer 0 turned to R0, with
its port 0 pins against the west edge, and mcu_irq moved to the south
edge) with all three faults. By hand, the placed-design check failed on
a copy of the func constraints with a pattern that matches no port and
without the output delay of mcu_wake and mcu_irq (four failures), and
on a DEF with capture buffer 0 turned R90 and moved off the
manufacturing grid (three failures, the overlap among them).

An unconnected supply pin was not planted, so that part of the check has
not been seen to fail.
