==========================================
012  Planned regional trees
==========================================

The regional trees are now planned by the clock stage itself, and the
tree builder only builds clk_fe and clk_host. Below each gate the sinks
are split, each time across the longer side of their spread, into
groups of equal count: leaves of at most 32 sinks, branches of 8 leaves,
and roots of 4 branches, which stand beside the gate. Every SRAM clock
pin gets a leaf of its own beside it. The ungated flops hang below their
root buffer at the hub in the same way. Each buffer first stands at the
centroid of its loads and is then moved half the way toward its driver.
The regions are balanced at their roots as in run 010, and the trunk is
unchanged.

.. code-block:: text

   trunk: 2100 um from the pin to the hub at (1347.9, 805.4) um, 2 stages
   tree: decoder     3877 sinks, 128 leaves, 16 branches, 4 roots
   tree: correlator  1601 sinks,  64 leaves,  8 branches, 2 roots
   tree: capture      177 sinks,   8 leaves,  0 branches, 4 roots
   balance: gate_decoder.u_cell/GCLK       0 stages, latest sink 3.439 ns
   balance: gate_transmit.u_cell/GCLK      3 stages, latest sink 3.327 ns

Every sink is now four buffers below its gate, the gate included, where
the tree builder used six. The decoder's far branches still set the
insertion delay. The root that feeds the survivor and egress branches
drives four branches over 600 um and more, and that shared wire was the
slowest stage until the buffers were moved toward their drivers. The
table gives the decoder's latest sink at the tree stage for each share
of that move, on the placement of the new synthesis.

====================  ===============  ======================================
Share                 Latest decoder   Slew at clock pins
====================  ===============  ======================================
0                     3.66 ns          within 0.5 ns
0.2                   3.51 ns          within 0.5 ns
0.4                   3.43 ns          within 0.5 ns
0.5                   3.40 ns          0.52 to 0.63 ns at three SRAMs
0.5, SRAM leaves      3.44 ns          within 0.5 ns
0.6, SRAM leaves      3.43 ns          0.51 to 0.53 ns at 16 capture flops
====================  ===============  ======================================

A share of 0.5 with the SRAM clock pins on leaves of their own is used.
Roots moved out toward their branches were slower (3.79 and 4.02 ns at
a quarter and half of the way), because the gate cannot drive the longer
wire, and so were eight roots instead of four (0.11 ns more at the
gate). Splits weighted by the distance from the gate gave 3.58 ns and
more.

The routed layout from this stage passes every figure of the clock
report. The picture 012-clock-tree.png shows the trunk and the planned
nets after routing.

.. code-block:: text

   clk_core at ss_100C_1v60 with OCV derates, wires extracted (fellhorn_mdm.ss.spef)
   Arrival at gate_decoder        1.25 to 1.39 ns    1.20 to 1.60 ns    PASS
   Insertion delay                3.46 ns            at most 3.50 ns    PASS
   Skew                           0.48 ns            at most 0.60 ns    PASS
   Latest sink      3.455 ns  u_decoder.u_survivor1.read_data[0]$_DFFE_PP_
   Earliest sink    2.977 ns  u_decoder.u_llr_store.u_macro

=============================  ================  ================  ===============  ===============
Figure                         Stock tree (006)  Trunk (010),      Planned trees,   Planned trees,
                                                 routed            tree stage       routed
=============================  ================  ================  ===============  ===============
Arrival at the gates           1.19 to 2.55 ns   1.26 to 1.40 ns   1.18 to 1.31 ns  1.25 to 1.39 ns
Insertion delay                4.09 ns           4.55 ns           3.45 ns          3.46 ns
Skew                           0.33 ns           0.23 ns           0.52 ns          0.48 ns
Flops behind a region gate     92.1 %            92.1 %            92.1 %           92.1 %
WNS, setup, slow corner        +0.54 ns          +1.26 ns          +1.40 ns         +1.41 ns
Hold, fast corner              +0.10 ns          +0.10 ns          +0.10 ns         +0.10 ns
Enable slack at the gates                                          8.58 to 9.21 ns
=============================  ================  ================  ===============  ===============

The clock stage takes about 40 to 65 s on four threads, 30 s of it in
timing repair, and routing the result about 50 s, with no routing fault
left. Marking the planned nets as clock nets was tried and taken back,
because the estimate then read the trunk 0.1 ns faster than the routed
layout, while the routed figures did not change.

The same scripts on a second placement, from a newer synthesis whose
hub came 43 um lower and whose trunk was 2,041 um long, gave the
following routed figures. The gates then had only 30 ps to spare, and the
tree stage's estimate of the skew was 0.59 ns.

=============================  ================  ================
Figure                         Tree stage        Routed
=============================  ================  ================
Arrival at the gates           1.17 to 1.29 ns   1.23 to 1.36 ns
Insertion delay                3.33 ns           3.32 ns
Skew                           0.59 ns           0.51 ns
WNS, setup, slow corner        +0.54 ns          +0.92 ns
Hold, fast corner              +0.10 ns          +0.10 ns
=============================  ================  ================

The margins are small: on the first placement 40 ps on the insertion
delay, 50 ps on the early arrival at the gates and 0.12 ns on the skew.
The gates' arrival follows the trunk's length, because the stage count
is fixed, and the skew follows the regions' own spread, because the
balance adds whole stages of about 0.25 ns. At the tree stage the
estimate reads the gates 0.07 ns earlier than the routed layout, so the
clock report there shows the early arrival at 1.18 ns, under the window,
and only the routed figures pass. A third trunk stage would clear the
window at both but add about 0.17 ns to every sink. Sign-off's timing
with OCV on the final layout was not run for this record, and the SRAM
clock arrivals rest on their typical-only views.
