==========================================
002  First placement of the full design
==========================================

The full RTL was synthesized and placed with all scan chains stitched.
Synthesis gave 51,063 cells, 9,791 of them registers, and 1,968,926 um2
with the macros (530,612 um2 of standard cells). The outline follows from
that area at 45% utilization: a core of 2721.4 x 1700.0 um in a die of
2741.6 x 1721.8 um. After placement, repair and legalization the
utilization is 46%. Chains 0 to 5 hold 1,346 or 1,347 clk_core flops each,
chain 6 has the 1,125 clk_fe flops and chain 7 the 587 clk_host flops.

The cells by unit are listed below.

==================  =======
Unit                Cells
==================  =======
u_decoder            14,047
u_correlator         12,686
u_host_bridge         8,130
u_detector            7,602
u_frontend            4,240
u_control             2,865
u_transmit              769
u_capture               571
top level               153
total                51,063
==================  =======

Every clock group meets setup at the slow corner with ideal clocks. The
one failing group is the crossing from the egress FIFO storage to the host
stream's output port.

.. code-block:: text

   max_delay/setup group path delay
   host_m_axis_tdata[19] (output)         -3.00    2.88   -5.88 (VIOLATED)
   max_delay/setup group clk_core
   u_detector.u_pilot_estimator.first_pair[17]$_DFFE_PP_/D   11.96   10.28    1.68 (MET)
   max_delay/setup group clk_host
   host_m_axis_tdata[14] (output)         15.31    7.55    7.76 (MET)

The egress FIFO's storage flops are written on the decoder's gated clock
and read straight onto host_m_axis_tdata and host_m_axis_tlast through the
read multiplexer. That path is a crossing, bounded to 12.0 ns, and ends at
a port that keeps 15.0 ns of output delay for clk_host, so it can never
meet. No constraint can fix it without removing the bound that the
specification requires on every crossing. The fix is in the RTL: the host
side must register the FIFO's read data on clk_host before the port.

==================  ==========  ==========
Figure              Placed      Target
==================  ==========  ==========
WNS, all groups     -5.88 ns    -0.64 ns
WNS, clk_core       +1.68 ns    -0.64 ns
TNS                 -185.76 ns
Hold (ideal)        +0.04 ns
Utilization         46%
==================  ==========  ==========

Synthesis took about 20 s, the floorplan 6 s and placement 32 s on eight
threads. The worst ends of each group are in 002-worst-paths.txt and the
placed layout in 002-place.png. Clock tree, routing, overflow and DRC are
not run yet. The synthesized netlist was proved equal to the RTL; the
placed netlist, with scan and repair, was not proved.
