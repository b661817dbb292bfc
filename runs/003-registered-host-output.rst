==========================================
003  Registered host output and estimates
==========================================

Run 002 failed only on the crossing from the egress FIFO storage to
host_m_axis_tdata and host_m_axis_tlast. The host bridge now registers the
FIFO's read data on clk_host before the port, so the crossing ends at a
register and the port path starts at one.

.. code-block:: text

   max_delay/setup group path delay
   u_host_bridge.egress_close$_DFFE_PN0P_/SCE (sky130_fd_sc_hd__sdfrtp_1)   11.44    6.32    5.13 (MET)
   max_delay/setup group clk_host
   u_host_bridge.u_egress_fifo.read_empty$_DFF_PN1_/D (sky130_fd_sc_hd__sdfstp_1)   29.64   21.82    7.83 (MET)

In the same step the placement estimates moved from the technology LEF's
layer values to the slow corner's extraction rules (the max calibre set),
which sign-off extracts setup with. On the same netlist the worst clk_core
slack reads 0.42 ns lower with them, so the estimates now lean to the
pessimistic side.

==============================  ===========  ===========
Figure                          002          003
==============================  ===========  ===========
WNS, all groups                 -5.88 ns     +0.83 ns
WNS, clk_core, LEF estimates    +1.68 ns     +1.25 ns
WNS, clk_core, max rules                     +0.83 ns
TNS                             -185.76 ns   0.00 ns
Hold (ideal clocks, ff)         +0.04 ns     +0.05 ns
Utilization after placement     46%          47%
==============================  ===========  ===========

The synthesized and the placed netlists were both proved equal to the RTL,
the placed one with scan_en held low. The early sign-off run on the placed
DEF passes the exceptions and constrained checks. Its sdc check fails on
ports that no port budget of the specification covers yet (the scan ports,
mcu_wake and mcu_irq in shift) and on the driver and load of every port,
which the specification does not give.
