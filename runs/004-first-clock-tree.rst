==========================================
004  First clock tree
==========================================

The clock stage built the trees with the tree builder's own balancing, on
the placement of run 003, and read the constraints again over the built
tree, so that the port budgets count from the mean arrival at the port
registers. Setup and hold hold with propagated clocks, at the slow and
the fast corner with estimated wires.

.. code-block:: text

   [INFO CTS-0901]  Latency 3615.2 - 3915.3 ps, skew 300.2 ps, largest slew at a register 181.0 ps, wire 126121 um
   [INFO CTS-0901]  Latency 1576.9 - 1584.1 ps, skew 7.2 ps, largest slew at a register 178.5 ps, wire 13749 um
   [INFO CTS-0901]  Latency 1532.7 - 1539.5 ps, skew 6.8 ps, largest slew at a register 164.4 ps, wire 8569 um
   max_delay/setup group clk_core
   u_correlator.g_lane[3].u_lane.product_qs[22]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)   16.01   15.02    0.99 (MET)

The clock tree misses two of its targets. The latest clk_core sinks are
the ungated control flops (u_control.u_clocks.decoder_enable at 4.08 ns),
which sit by the east edge, 2.7 mm from the clock pin in the southwest.
The builder balances every gated branch against them, so the gates get
their clock late.

===================================  ===============  ============
Figure                               Run 004          Target
===================================  ===============  ============
clk_core insertion delay             3.62 to 3.92 ns  3.5 ns
clk_core skew                        0.30 ns          0.6 ns
Arrival at gate_decoder              1.40 ns          1.2 to 1.6 ns
Arrival at gate_correlator           1.86 ns          1.2 to 1.6 ns
Arrival at gate_detector             1.85 ns          1.2 to 1.6 ns
Arrival at gate_capture              2.24 ns          1.2 to 1.6 ns
Arrival at gate_transmit             2.28 ns          1.2 to 1.6 ns
Enable slack at the gates            8.2 to 9.2 ns
WNS, setup, slow corner              +0.99 ns         0
Hold, fast corner                    +0.10 ns         0
===================================  ===============  ============

Moving the five gates to the die's centre before the tree changed nothing
(gate arrivals 1.43 to 2.37 ns, insertion 3.66 to 3.98 ns), because the
builder again delayed them to meet the ungated control flops. The fix needs
the planned trunk: the control unit, with its clock controller, placed
beside a hub near the centre, and a buffered trunk from the pin to that
hub. That is not done yet, and the figures above rest on estimated wires
and the typical-only SRAM views, so they are estimates.
