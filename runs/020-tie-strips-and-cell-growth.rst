==============================================
020  Tie strips, antenna counting, cell growth
==============================================

This run record covers the changes to the constraints and the layout
flow made after run 017, each judged on a full flow from synthesis to GDS
(``make gds``, about 3.5 minutes a run at 8 threads) and the clock
report. The RTL is unchanged.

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
Antenna nets, sign-off        1                0 (run 021)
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

At RTL freeze synthesis gave 48,472 standard cells and the routed layout
67,801, without taps and fill. ``scripts/cell_growth.py`` counts the
cells that each stage adds from the saved DEFs.

.. code-block:: text

   stage        cells   added  removed  antenna diode  hold buffer  clock tree  port buffer  repair buffer  logic
   synthesis    48472
   floorplan    48472       0        0              0            0           0            0              0      0
   place        66661   21353     3164              0            0           0          146          17123   4084
   cts          67729    3041     1973              0            7        1081            0           1953      0
   route        67801      72        0             15           18           0            0              4     35

Placement adds most of it. Its timing-driven global placement buffers
for slew, load and fanout and reported a repair area of +16.7%. Tracing
each buffer back to its first driver gives about 8,300 nets with a single
buffer and 1,263 buffers on scan_en, and no other large tree, so no
single net is the cause. The cause is the slew limit of 0.5 ns that the
constraints set over the whole design. It was put there for the SRAMs'
address and mask pins, because SDC cannot set a limit on a pin, and most
cells of the kit exceed it at the slow corner with a few loads.

The constraints now keep the cells' own 1.5 ns. The run-time SRAM views give the address and mask pins
0.5 ns in place of the kit's 0.04 ns, so repair still holds them there,
and a new own check, ``make sram-slew``, holds them on the extracted
layout (worst 0.35 ns). It fails on a copy of the final DEF whose SRAM
address drivers are made delay cells (3 macros over 0.5 ns, up to
1.23 ns). Synthesis itself drops to 46,852 cells under the looser limit.

.. code-block:: text

   stage        cells   added  removed  antenna diode  hold buffer  clock tree  port buffer  repair buffer  logic
   synthesis    46852
   floorplan    46852       0        0              0            0           0            0              0      0
   place        50433    3855      274              0            0           0          149           3613     93
   cts          51504    1444      373              0            1        1029            0              0    414
   route        51581      77        0             30            6           0            0             15     26

With fewer cells the clock insertion delay first rose over the target.
Placement leaves each region gate on the edge of the hub's fence nearest
its region, and with the sparser placement they spread over the whole
fence, so the trunk's last net grew from 188 to 481 um and the decoder
gate's output net from 47 to 88 um. A later routing repair also put a
buffer into the ungated tree's long root net, after the trees had been
balanced. Four changes to the clock stage followed, each judged with the
clock report on a full run.

=====================================================  ========  ===========  =====  ===============
Variant                                                Cells     Insertion    Skew   Gate arrival
=====================================================  ========  ===========  =====  ===============
0.5 ns over the design                                 67,801    3.48 ns      0.28   1.23-1.36 ns
1.5 ns data, 0.5 ns clock                                        3.56 ns
and the gates in one row at the fence's centre                   3.72 ns
and the gates on the fence's south edge, 15 um apart             3.43 ns      0.30   1.17-1.30 ns
the same, 30 um apart                                            3.45 ns      0.30   1.20-1.33 ns
the same, 45 um apart                                            3.45 ns      0.29   1.22-1.35 ns
and the SRAM pins held to 0.5 ns in repair             52,051    3.47 ns      0.28   1.22-1.35 ns
and roots for the ungated tree                                   3.46 ns      0.30   1.22-1.35 ns
and delayed leaves aimed 50 ps under the target        52,010    3.43 ns      0.28   1.22-1.35 ns
and no limit on clock paths                            51,581    3.42 ns      0.26   1.23-1.35 ns
=====================================================  ========  ===========  =====  ===============

The limit of 0.5 ns on clock paths was set at first so that the planned
trees kept the limit that they were built to. The tree builder, which
builds the clk_fe and clk_host trees, takes such a limit as the aim of
its leaves, 326 ps at the slow corner against 182 ps from the library,
and sign-off's clock slew check then failed at the typical corner (154
ps against 150 ps on 91 clk_fe pins). Without it the clk_fe pins reach
0.177 ns at the slow corner, as in run 017 (0.172 ns).

Other variants missed the target and were dropped: the trunk ending at
the decoder's gate (3.65 ns), leaves left at their sinks (3.72 ns),
placement density 0.65 and 0.75 (3.67 and 3.59 ns) and a data limit of
1.0 ns (3.60 ns by the tree stage's estimate). Empty cells were not
measured. The gates on the fence's south edge put the trunk's last net
at the row of gates, where the trunk comes in from the south, and their
roots stand outside the crowded fence. At 15 um the earliest gate came
at 1.17 ns, under the 1.2 ns bound, so the row is spread to 45 um.

============================  ===============  ===============
Figure                        Run 017          This record
============================  ===============  ===============
Synthesized cells             48,472           46,852
Routed cells                  66,342           51,581
Growth over synthesis         +37%             +10.1%
Insertion delay               3.43 ns          3.42 ns
Skew                          0.30 ns          0.26 ns
Gate arrival                  1.23-1.36 ns     1.23-1.35 ns
Setup WNS at the final stage  +1.16 ns         +1.07 ns
Hold WNS at the final stage   +0.094 ns        +0.10 ns
Worst SRAM address slew       0.41 ns          0.35 ns
Worst clk_fe pin slew at ss   0.172 ns         0.177 ns
============================  ===============  ===============

The figures come from ``make gds``, ``make clock-report``, ``make
sram-slew`` and ``scripts/cell_growth.py`` on the working tree of this
record, each variant in a build folder of its own, at 4, 6 or 8 threads.
The sign-off run on the final layout is run 021.
