==========================================
004  Own checks on the first clock tree
==========================================

The four checks that sign-off does not make were run on the build of run
004: the scan shift simulation and the four-state reset simulation, the
clock report on the clock tree database, and the utilization of the
floorplan. Each was also run on a bad input made from the same build, and
each failed there.

1. Results
==========

The table lists what each check printed on the build of run 004.

==================  ===========================  ==========================  ======  ======
Target              Input                        Figure                      Result  Time
==================  ===========================  ==========================  ======  ======
make scan-check     placed, stitched netlist     8 chains, 9,872 flops       pass    10 s
make x-check        RTL, synthesized netlist     no unknown control output   pass    1 s
make clock-report   clock tree database          5 of 8 figures missed       FAIL    14 s
make util-check     floorplan DEF                45.00 %                     pass    3 s
==================  ===========================  ==========================  ======  ======

The scan check traced the chains from the netlist, found the lengths that
placement reports, and flushed 0011 repeated past each chain's length and
then a walking one, checking scan_out at every cycle.

.. code-block:: text

   scan_shift: chain 0 clk_core   1353 flops
   scan_shift: chain 6 clk_fe     1125 flops
   scan_shift: chain 7 clk_host    629 flops
   scan_shift: 109713 cells, 9872 scan flops, 9872 on chains
   scan_shift: chain 0 length 1353, 1393 cycles checked
   scan_shift: passed

The netlist holds 68,523 logic cells and 41,190 taps. The reset check
sampled the control outputs on 1,867 clock edges, from the release of the
power-up reset through each reset applied alone.

The clock report confirms the misses that run 004 recorded. Only
gate_decoder has its clock in the window, and every sink gets its clock
about 0.6 ns after the 3.5 ns budget.

.. code-block:: text

   Figure                         Measured           Target             Result
   Arrival at gate_capture        2.24 to 2.48 ns    1.20 to 1.60 ns    FAIL
   Arrival at gate_correlator     1.86 to 2.06 ns    1.20 to 1.60 ns    FAIL
   Arrival at gate_detector       1.85 to 2.05 ns    1.20 to 1.60 ns    FAIL
   Arrival at gate_decoder        1.40 to 1.54 ns    1.20 to 1.60 ns    PASS
   Arrival at gate_transmit       2.29 to 2.53 ns    1.20 to 1.60 ns    FAIL
   Insertion delay                4.16 ns            at most 3.50 ns    FAIL
   Skew                           0.09 ns            at most 0.60 ns    PASS
   Flops behind a region gate     92.4 %             at least 85 %      PASS
   Sinks            8118 flops and 6 SRAM clocks, 7500 flops behind a gate
   Flops by gate    capture 175, correlator 1929, detector 1339, decoder 3874, transmit 183

The report gives late arrivals of the rising edge at the slow corner with
the constraints' derates. A gate passes when its early and its late
arrival both lie in the window, and the skew is the spread of the late
arrivals over the 8,124 sinks. The wires are estimated as the flow
estimates them, from the slow corner's extraction rules. Read by OpenROAD
from the DEF, with the technology LEF's layer values for the wires, the
same tree gives quite different figures, listed below. Its spread of
0.31 ns is close to the 0.30 ns that the tree builder printed.

==========================  =================  =================
Figure                      Extraction rules   LEF layer values
==========================  =================  =================
Arrival at gate_capture     2.24 to 2.48 ns    1.66 to 1.83 ns
Arrival at gate_correlator  1.86 to 2.06 ns    1.39 to 1.53 ns
Arrival at gate_detector    1.85 to 2.05 ns    1.38 to 1.53 ns
Arrival at gate_decoder     1.40 to 1.54 ns    1.06 to 1.18 ns
Arrival at gate_transmit    2.29 to 2.53 ns    1.68 to 1.85 ns
Insertion delay             4.16 ns            3.23 ns
Skew                        0.09 ns            0.31 ns
Checks failed               5                  3
==========================  =================  =================

The wire estimate alone thus moves the insertion delay by about 0.9 ns,
and only the routed database with its SPEF can settle these figures. The
OpenROAD run took 60 s, most of it in the wire estimate.

Utilization at the floorplan equals the floorplan's own design area report (2,074,768 um2 over 4,610,322 um2).
After placement it is 47.05 % and after the clock tree 47.29 %.

2. Bad inputs
=============

Each check has a fault target that builds a bad input from the current
build and passes only if the check fails on it.

=======================  ===============================================  =====================================================
Target                   Bad input                                        What the check printed
=======================  ===============================================  =====================================================
make scan-check-fault    SCE of one chain-1 flop tied low                 961 mismatches, from cycle 1353 of chain 1
make x-check-fault       RTL copy whose IRQ enable and status skip reset  1762 of 1867 samples with mcu_irq and mcu_wake unknown
make clock-report-fault  DEF copy with gate_decoder renamed               gate_decoder missing, 44.7 % behind a gate, 8 failed
make util-check-fault    floorplan DEF copy without its top 375 rows      56.28 %
=======================  ===============================================  =====================================================

Every check also fails on a missing input file, and the scan and
utilization checks fail on a line of the netlist or DEF that they cannot
parse.

3. Not checked
==============

The scan and reset checks ran without timing, so they show the chains'
connections and the reset values, not the shift timing. The scan check
used the placed netlist, because no later netlist has been written yet.
The clock figures rest on wires estimated from the placement, so they are
estimates until the report is run on the routed database with its SPEF.
