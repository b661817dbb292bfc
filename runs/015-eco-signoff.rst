==========================================
015  ECO after routing and second sign-off
==========================================

This run takes the clock stage of run 013 (delay stages in front of early
leaves) through routing, the scripted ECO that run 014 called for, fill
and the GDS, and judges it with the whole sign-off in 52 minutes on 8
threads. The verdict was SIGNOFF FAIL with 28 checks passed and one
failed, the clock slew at the typical corner, which now stands in the
pending list.

Routing and ECO. Global routing cleared its overflow as before and ended
with 2 gcell edges over the adjusted capacity, each with free tracks.
Setup met by 1.15 ns at global route and by 1.10 ns after detailed
routing, and hold by 0.10 ns at the fast corner. The routed layout's
antenna check, which counts as sign-off does, found no net over a limit,
so the ECO added no diode this time. It swapped the 556 and2_0 cells for
and2_1 and routed their nets again, which the router closed in four
passes.

.. code-block:: text

   eco: 556 and2_0 cells swapped to and2_1
   eco: 0 diodes on 0 nets ()
   PASS  antenna      1 of 1 items passed, 217 s
   PASS  drc          3 of 3 items passed, 2964 s
   PASS  gatesim      20 of 20 items passed, 734 s
   FAIL  clocks       20 of 22 items passed, 723 s
         fail slew/func/tt_025C_1v80: 210.84 ps (at most 150), u_fe_reset_in_core.stage1$_DFF_PP1_/CLK; 1315 of 9544 pins over

The figures of the two sign-off runs are compared below.

=============================  ==================  ==================
Figure                         Run 014             Run 015
=============================  ==================  ==================
Setup slack, ss, func          +1.38 ns            +1.26 ns
Setup slack, ss, shift                             +4.96 ns
Hold slack, ff                 +0.096 ns           +0.095 ns
Router violations              0                   0
Antenna nets                   3                   0
DRC markers                    19 (npc.2)          0
Clock slew at typical          252 ps              211 ps
Pins over 150 ps               9,120               1,315
Static IR drop                                     0.21 % (3.8 mV)
Wire length                    2,499,528 um        2,546,248 um
Power, workload                50.7 mW             52.0 mW
=============================  ==================  ==================

The project's own checks passed on this layout: the clock report
(insertion 3.32 ns, skew 0.26 ns, gate arrivals 1.23 to 1.36 ns, 92.1 %
of flops gated), the scan shift through all eight chains, the four-state
reset check, utilization, and the long run at the service decimation
(search 76,064 cycles, combiner 4 cycles per word).

Clock slew. An OpenROAD session on the final DEF with the typical
parasitics finds the over-limit pins on 39 leaf buffers, all clkbuf_16,
of the decoder, capture and ungated trees. Each drives about 30 flops,
and its output slew alone is 150 to 190 ps with an input slew of 36 to
164 ps, so the leaves carry too much wire and the clusters must be
smaller. This is left to the clock stage, since splitting leaves after
routing would move the skew that run 013 balanced.

The gate-level failure of run 014 (test=uplink_reject on the final
netlist) did not occur on this layout, and its cause was not found.
The SRAM timing rests on their typical-only views, so every path through
a macro is an estimate.
