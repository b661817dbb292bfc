==========================================
006  Three lanes and the clock hub
==========================================

The correlator bank now has three lanes, which took synthesis to 47,990
cells (9,544 registers) and 1,935,044 um2 with the macros. The outline
shrank with it to a core of 2697.0 x 1686.4 um in a die of 2717.2 x
1708.2 um, at 45% utilization before placement and 47% after.

The cells by unit are listed below.

==================  =======
Unit                Cells
==================  =======
u_decoder            14,001
u_correlator          9,999
u_host_bridge         7,928
u_detector            7,643
u_frontend            4,208
u_control             2,801
u_transmit              774
u_capture               553
top level               83
total                47,990
==================  =======

Following the clock structure of the specification, control and the five
region gates (2,806 cells) are held in a fence of 245 um square at the
core's centre, where the trunk is to end, and mcu_wake and mcu_irq moved
to the north edge above it. The first placement with the fence missed on
mcu_irq and left slew faults on the long nets out of the fence.

.. code-block:: text

   mcu_irq (output)                        6.04    6.92   -0.89 (VIOLATED)
   rebuffer20049/X                         0.50    2.18   -1.68 (VIOLATED)

Legalizing moves the new repair buffers out of the fence, so the flow now
repairs slew once more after legalizing and legalizes the new cells. The
wake and interrupt pins above the hub shortened mcu_irq's path. Both
faults are gone, and every group meets with ideal clocks. The worst ends
are in 006-worst-paths.txt, the placed layout in 006-place.png.

=================================  ==============  ==============
Figure (three lanes)               without hub     with hub
=================================  ==============  ==============
WNS after placement                +1.00 ns        +0.55 ns
TNS after placement                0.00 ns         0.00 ns
Slew faults after placement        0               0
Share of clk_core flops gated      92.1%           92.1%
clk_core insertion delay           3.63 to 3.91    3.76 to 4.09
clk_core skew                      0.28 ns         0.33 ns
Gate arrivals                                      1.19 to 2.55 ns
WNS after the clock tree           +0.87 ns        +0.54 ns
Hold after the clock tree, ff      +0.10 ns        +0.10 ns
=================================  ==============  ==============

The hub does not yet bring the clock to its targets. The tree builder
balances every region against the slowest regional tree, which is the
decoder's: gate_decoder gets its clock at 1.19 ns and its tree reaches
from the hub to the Viterbi array in the northeast, the LLR store in the
south and the egress FIFO storage at the east edge, about 2.9 ns, where
the specification allows 1.9 ns. The other gates are then delayed to
match, up to 2.55 ns at gate_transmit. A hand-built trunk with the
regional trees balanced against each other is still to be done.

The synthesized netlist of this RTL gave no answer in the equivalence
check (inconclusive after about 7 minutes, no relation found between the
registers), where the RTL of run 003 was proved in under a minute, and so
was the placed netlist of run 003. Naming the three resets in the job ran
past 15 minutes. The placed netlist of this run is therefore not proved.
Clock and timing figures rest on estimated wires and typical-only SRAM
views.
