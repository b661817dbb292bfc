##############################################
Run 031: Fast Grade Trial at 10.68 ns
##############################################

Release 3.0's RTL was synthesized with the fast grade's constraints
(clk_core at 10.68 ns, every maximum delay at 10.0 ns) and placed on
release 3.0's floorplan, before any change to the RTL or the scripts.
The worst paths were read at global route of the placement, by unit and
by class, and each class was given its fix, its expected gain and its
power cost at 78 MHz before anything was changed. All runs used eight
threads.

1. Cells
========

Synthesis reads the period, so the first synthesis at 10.68 ns was
counted against the specification's ceiling of 48,000 cells. The growth
from the period alone is given by unit in the table below, against a
synthesis of the same RTL and constraints at the standard grade's
12.82 ns.

===============  =============  =============  ==========
Unit             at 12.82 ns    at 10.68 ns    growth
===============  =============  =============  ==========
decoder          13,705 [1]_    14,800         +1,095
correlator        9,740 [1]_    10,134         +394
detector          7,259 [1]_     7,866         +607
host bridge       7,784 [1]_     7,700         -84
others            8,203 [1]_     8,298         +95
total            46,399         48,798         +2,399
===============  =============  =============  ==========

.. [1] Units of release 3.0's synthesis (46,691 cells in all). This
   release's synthesis at 12.82 ns, with the maximum delays at 10.0 ns,
   gives 46,399 cells.

At 10.68 ns the netlist breaks the ceiling by 798 cells. Synthesis with
the area goal rebuilt the same netlist. The extra cells are the faster
adders and comparators of the decoder's ACS array, the detector's
estimators and the correlator lanes, which synthesis maps for delay
across the whole unit, although only a few hundred paths need it.

2. Worst paths
==============

The 10.68 ns netlist placed with release 3.0's scripts met the fast
period with 0.40 ns at placement and 0.53 ns at global route. The
table below is ``scripts/path_classes.py`` on the worst path of every
register within 1.5 ns of failing at global route. A path is of the
cell-delay class when its gates take at least 80% of its arrival, and
otherwise of the class of the largest remainder: repair buffers
(fan-out), the shortest wire (wire), or the wire beyond it (detour).

===============================  =====  ========  ==========  =======  ======
Unit                             Paths  Worst ps  Cell delay  Fan-out  Detour
===============================  =====  ========  ==========  =======  ======
decoder, Viterbi (ACS array)     66     530       62          2        2
correlator lanes 0 to 2          31     587       30          1        0
detector, matched filter         4      680       4           0        0
detector, phase tracker          7      684       7           0        0
detector, jam detector           7      759       6           0        1
detector, pilot estimator        12     761       12          0        0
detector, CORDIC                 3      789       3           0        0
correlator, peak sorter          5      919       4           0        1
others                           9      911       7           1        1
total                            144                                    
===============================  =====  ========  ==========  =======  ======

No path is of the wire class. The two one-cycle loops were read first:

================  ========  ========  =======  =====  =======
Loop              Slack ps  Logic ps  Wire ps  Gates  Length
================  ========  ========  =======  =====  =======
ACS recursion     597       7,111     696      31     429 um
CORDIC step       789       6,900     1,311    25     395 um
================  ========  ========  =======  =====  =======

The decoder core stays the hottest routing area. Global routing of the
10.68 ns placement left 79 tracks over the adjusted capacity on 76
edges, with the decoder's hottest window at 98.0% (release 3.0: 96.1%,
run 029).

3. Plan by class
================

================  ==================================  ============  ================
Class             Fix                                 Gain          Power at 78 MHz
================  ==================================  ============  ================
cell ceiling      synthesis at 12.82 ns, repair of    -2,399 cells  below release 3.0
                  the failing paths in layout at                    by the cells
                  10.68 ns                                          saved
cell delay, ACS   none in the RTL: 0.60 ns of slack   none needed   none
and CORDIC loops  at 10.68 ns; sizing by repair
cell delay,       none in the RTL; sizing by repair   none needed   sizing only
others
fan-out           repair buffering in layout          under 0.1 ns  under 0.01 mW
detour            none (4 registers, each with more   none needed   none
                  than 0.75 ns of slack)
================  ==================================  ============  ================

No path is too deep for 10.68 ns, so the RTL is not changed and every
unit stays equal to release 3.0's text. The layout is timed and
repaired at the fast period, and synthesis maps at the standard
period, which keeps the ceiling and the standard grade's power.

4. The chosen netlist
=====================

Synthesized at 12.82 ns (46,399 cells) and placed with the fast
constraints, the netlist missed 10.68 ns by 0.18 ns at placement on 18
registers (ACS metrics from the branch metric's half differences, the
correlator lanes' derotation, the phase tracker's frequency error),
all of the cell-delay class. Repair over the clock tree closed them:
0.17 ns at the clock stage, 0.43 ns on the extracted layout of the
first full run. Its global route left 34 tracks over the capacity on
32 edges, and the decoder's hottest window fell to 95.1%.

============================  ===========  ===========  ==========
Figure                        10.68 ns     12.82 ns     Release 3.0
                              synthesis    synthesis    (run 029)
============================  ===========  ===========  ==========
cells                         48,798       46,399       46,691
setup at placement            +0.40 ns     -0.18 ns     (12.82 ns)
setup at the clock stage      +0.25 ns     +0.17 ns
tracks over capacity          79           34           96
decoder's hottest window      98.0%        95.1%        96.1%
============================  ===========  ===========  ==========

5. Not done
===========

The trial's path classes come from the layout tool's estimate on the
global route and were not repeated on extracted wires. The power cost
of the chosen netlist was measured on the final layout (release 4.0's
run record), not at this stage.
