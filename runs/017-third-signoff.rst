==========================================
017  Sign-off on the smaller clock leaves
==========================================

This run takes the clock stage of run 016 (leaves of at most 16 sinks,
split again past 400 um) and the frozen RTL through routing, the ECO,
fill and the GDS, and judges it with the whole sign-off (``make
signoff``, 12 threads, 49 minutes) followed by the project's own checks.

The verdict was SIGNOFF FAIL with 27 checks passed. The clock slew that
failed run 015 is gone: the clocks check failed only on its two pending
rows, under which nothing fails any more, and those rows were removed.
Two checks failed for real.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 252 s
         fail nets: 1 nets break an antenna rule: net24560 on met4 at
         u_transmit.u_telegram_store.u_macro/clk1 (ratio 10880.27, at most 2773.88)
   FAIL  record       15 of 17 items passed, 0 s
         fail cell_area_um2: 6.8195e+05, recorded as 6.6613e+05 (within 1.33e+04)
         fail power_mw: 54.397, recorded as 52.031 (within 1.04)
   PASS  drc          3 of 3 items passed, 2589 s
   PASS  lvs          12 of 12 items passed, 1497 s
   SIGNOFF FAIL fellhorn_mdm (not signed off): 27 passed; failed: antenna, clocks, record

The antenna net is the tie-off of the telegram store's unused port-1
clock. Its tie cell stands far from the pin and reaches it over met4.
The flow's own antenna check of the routed layout, which decides where
the ECO puts diodes, did not list this pin, so no diode was added, and
the cause of that difference was not found in this run. Both misses now
stand in signoff/pending. No whole run was made after the pending list
changed, so the OPEN verdict that it should give is not yet shown.

The figures of the last two whole runs are compared below.

=============================  ==================  ==================
Figure                         Run 015             Run 017
=============================  ==================  ==================
Setup slack, worst             +1.26 ns            +1.16 ns
Hold slack, worst              +0.095 ns           +0.094 ns
Clock slew at typical          211 ps              119 ps
Clock latency (sign-off)                           3.06 ns
Clock skew (sign-off)                              0.27 ns
Antenna nets                   0                   1
DRC markers                    0                   0
Router violations              0                   0
Static IR drop                 0.21 %              0.22 % (3.9 mV)
Power, workload                52.0 mW             54.4 mW
Placed cells (no fill, taps)                       66,342
Utilization                    47.3 %              47.7 %
Wire length                    2,546,248 um        2,584,100 um
=============================  ==================  ==================

The project's own checks all passed on this layout: the scan shift
through all eight chains, the four-state reset check on the RTL and the
netlist, the clock report, utilization at the floorplan (45.01%), and
the long run at the service decimation (search 76,064 cycles, combiner
4 cycles per word, BENCH PASS). Every figure that involves an SRAM rests
on its typical-only timing view and is an estimate.
