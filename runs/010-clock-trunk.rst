==========================================
010  Clock trunk to the hub
==========================================

The clock stage now builds its own trunk from the clk_core pin to the
hub, where control and the five region gates are fenced. A clkbuf_16
stands one row above the pin, and two more follow at equal steps along
an L-shaped path, east through the channel below the southwest capture
buffer and north to the centroid of the gates' clock pins, 2,100 um in
all. The last stage drives the five gates and a root buffer for the
ungated flops. The trunk nets get a rule of double width and spacing and
are kept on met3 and met4, and the trunk's cells and nets are not
touched by repair. Below each gate the tree builder built one tree per
region, given the gates' output nets alone, so that it left the trunk as
it was. Each region was then delayed at its root until its latest sink
lay within one stage (0.25 ns) of the latest one in the design.

.. code-block:: text

   trunk: 2101 um from the pin to the hub at (1316.5, 837.5) um, 2 stages
   balance: gate_decoder.u_cell/GCLK       0 stages, latest sink 4.279 ns
   balance: gate_transmit.u_cell/GCLK      5 stages, latest sink 4.116 ns

The stage count was set by the window at the gates. A clkbuf_16 stage
driving about 1 mm of wire (0.15 pF) costs 0.4 to 0.45 ns at the slow
corner, most of it in the cell. The table gives the late arrival at the
gates for each count, on the placement of run 006.

===============  ==================
Trunk stages     Late arrival
===============  ==================
5                2.10 ns
4                1.63 ns
3                1.45 ns
2                1.28 ns
===============  ==================

An early arrival is about 0.9 times the late one, so the late arrival
must be at least 1.33 ns. Two stages give 1.23 to 1.36 ns in the clock
report, and 1.26 to 1.40 ns once routed.

The gates now meet their window, but the insertion delay does not fall.
The tree builder's decoder tree needs 2.4 to 2.6 ns below the gate, five
buffers deep, and its first levels run east to the sinks' centroid and
back west again:

.. code-block:: text

   gate_decoder.u_cell    sdlclkp_4    fanout 1   (1472, 892)   1.75 ns
   clkbuf_0               clkbuf_16    fanout 1   (1516, 960)   2.15 ns
   clkbuf_1_0_0           clkbuf_16    fanout 3   (2016, 838)   2.69 ns
   clkbuf_2_0_0           clkbuf_16    fanout 3   (1422, 974)   3.25 ns
   clkbuf_3_2             clkbuf_16    fanout 7   (1671, 707)   3.74 ns
   clkbuf_leaf_11         clkbuf_16    fanout 61  (1518, 724)   4.33 ns

Larger sink clusters (40 and 64), slew aims of 0.35 and 0.45 ns and a
buffer distance of 400 um left the decoder's tree between 2.2 and 2.7 ns.
Evening out the standing tree afterwards took the spread from 1.32 to
1.22 ns before the regions were balanced, and was dropped.

=============================  ================  ================  ===============
Figure                         Stock tree (006)  Trunk, estimated  Trunk, routed
=============================  ================  ================  ===============
Arrival at the gates           1.19 to 2.55 ns   1.23 to 1.36 ns   1.26 to 1.40 ns
Insertion delay                4.09 ns           4.29 ns           4.55 ns
Skew                           0.33 ns           0.24 ns           0.23 ns
Flops behind a region gate     92.1 %            92.1 %            92.1 %
WNS, setup, slow corner        +0.54 ns          +0.60 ns          +1.26 ns
Hold, fast corner              +0.10 ns          +0.10 ns          +0.10 ns
=============================  ================  ================  ===============

The routed column is the layout that the router made from this stage on
the placement of the new synthesis, read by the clock report with its
extracted SPEF. The insertion delay is left to the regional trees, which
run 012 replaces.
