==============================================
020  Tie strips, antenna counting, cell growth
==============================================

This run record covers three changes to the layout flow made after run
017, each judged on a full flow from synthesis to GDS (``make gds``, 8
threads, about 3.5 minutes a run) and the clock report. The RTL is
unchanged.

1. Antenna net of the telegram store
====================================

Run 017 failed sign-off's antenna check on one net, the tie-off of the
telegram store's unused port-1 clock. Capture buffer 1's port-1 select
had failed the same way in run 014.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net24560 on met4 at
         u_transmit.u_telegram_store.u_macro/clk1 (ratio 10880.27, at most 2773.88)

Two faults met here. First, every macro stood flush with the core edge on
the sides that carry its port-1 pins, so no row lay beside those pins.
The tie cells stood where placement left them, up to 431 um away, and the
router reached the pins over met4. A tie cell has no diffusion on its
output, so such a net passes only with a diode. Second, the flow's own
check of the routed layout did not list the net, so the ECO added no
diode. The router's repair had already put one diode there
(ANTENNA_33). Both the router's check and OpenROAD's count that diode's
gate area (0.4347 um2 in the kit's cell view) beside the 0.06 um2 of the
SRAM pin, which gives a ratio of about 1,320. Sign-off counts the
diode's diffusion alone, which gives 10,880 against a limit of 2,774.

The check now reads a run-time copy of the cell views in which the
diode has no gate area, and every layout stage reads the same copy, so
that the router's repair counts as sign-off does. On the run-017 layout
the corrected check lists the net with sign-off's figure.

.. code-block:: text

   antenna: 1 nets over a limit
   Net: net24560
     Pin:   u_transmit.u_telegram_store.u_macro/clk1 (sky130_sram_1kbyte_1rw1r_8x1024_8)
       Layer: met4
         Partial area ratio: 10880.27
         Required ratio: 2773.88 (Side area) (VIOLATED)

The floorplan now keeps a strip of 8 rows (21.76 um) outside each
macro's 10 um halo, between the macro and the core edge. A strip of 6
rows was tried first, and the row cutter dropped it as lower than its
14 um minimum. After the last legalization of placement, each tie cell
whose pins all belong to one macro is moved just outside the halo on
the side nearest its pins, legalized and fixed. The clk_core pin moved
from 20-40 um to 60-80 um along the south edge, so that it stays under
capture buffer 0, which moved 31.76 um east, and the trunk still starts
in the channel below it. The first run without that move sent the trunk
north through the middle of the west edge.

============================  ===============  ===============
Figure                        Run 017          This run
============================  ===============  ===============
Tie cells at macro pins       83               83
Farthest tie from its pin     431 um           18.4 um
Antenna nets, flow's check    0 (miscounted)   0
Antenna nets, sign-off        1                see run 021
============================  ===============  ===============

2. Outline
==========

The floorplan no longer derives the outline from the synthesized area.
The core is held at 5,869 sites by 620 rows (2,699.74 x 1,686.40 um),
the die at 2,719.98 x 1,708.16 um, as fixed at RTL freeze. The script
prints the utilization that results (44.7% on the netlist of the first
trial below, 45% on the frozen netlist) and the floorplan check holds the
die to the frozen figures and the utilization to 45% within one point.

3. Cell growth
==============

Synthesis gives 48,472 standard cells and the routed layout 67,801,
without taps and fill. ``scripts/cell_growth.py`` counts the cells that
each stage adds from the saved DEFs.

.. code-block:: text

   stage        cells   added  removed  antenna diode  hold buffer  clock tree  port buffer  repair buffer  logic
   synthesis    48472
   floorplan    48472       0        0              0            0           0            0              0      0
   place        66661   21353     3164              0            0           0          146          17123   4084
   cts          67729    3041     1973              0            7        1081            0           1953      0
   route        67801      72        0             15           18           0            0              4     35
   eco          67801       0        0              0            0           0            0              0      0

Placement adds most of it. Its timing-driven global placement buffers
for slew, load and fanout and reported a repair area of +16.7%. Tracing
each buffer back to its first driver gives about 8,300 nets with a single
buffer, 1,263 buffers on scan_en and no other large tree, so no single
high-fanout net is the cause. The cause is the slew limit of 0.5 ns that
the constraints set over the whole design at the slow corner. It was put
there for the SRAMs' address and mask pins, because SDC cannot set a limit
on a pin, and most cells of the kit exceed it at ss with a few loads.

With the cells' own 1.5 ns limit, the SRAM pins still held to 0.5 ns by
the run-time views' default, the placed count fell to 51,632 and the
slack stayed the same, but the clock insertion delay rose above the
target in every variant tried.

============================================  ========  ==========  ==========
Variant                                       Cells     Insertion   Setup WNS
============================================  ========  ==========  ==========
0.5 ns over the design (kept)                 67,801    3.48 ns     +0.88 ns
1.5 ns                                        51,632    3.60 ns     +1.17 ns
1.5 ns, clock paths held to 0.5 ns                      3.56 ns     +0.96 ns
and the five gates gathered at the hub                  3.72 ns     +1.30 ns
and the trunk ending at the decoder's gate              3.65 ns     +1.13 ns
and the leaves left at their sinks                      3.72 ns     +1.09 ns
and placement density 0.65                              3.67 ns
and placement density 0.75                              3.59 ns
1.0 ns                                        54,234    3.60 ns
============================================  ========  ==========  ==========

Empty cells were not measured. The 1.0 ns figure is the tree stage's
estimate, since its clock report was not run. The cell count of the
1.5 ns row comes from its first run, with the clock pin still at 20-40
um.

The decoder's tree sets the latest arrival. With fewer cells, placement
spreads the decoder and the hub wider: the trunk's last net grew from 188
to 481 um, the decoder gate's output net from 47 to 88 um, and its branch
nets from 400-760 um to 520-875 um, which adds about 0.1 ns. The 3.5 ns
target outranks the cell count, so the 0.5 ns limit stays in this release
and the growth is accepted with this cause. A fix needs a tree that does
not rest on placement density, for example a decoder region held in a
fence, which was not tried.

The figures in the table come from ``make gds`` and ``make clock-report``
on the working tree of this record, each variant in a build folder of its
own. The insertion delay of the kept variant has 20 ps of margin, against
70 ps in run 017.
