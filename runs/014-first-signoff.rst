==========================================
014  First routed layout and sign-off run
==========================================

The layout of run 010 (the buffered trunk to the hub) was routed, filled
and streamed to GDS, and the whole sign-off ran on it with 8 threads in
60 minutes. Global routing used capacity adjustments of 0.45 on met1,
0.35 on met2 and 0.10 on met3 and met4. Its congestion passes cleared
the first overflow in six rounds.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 3502 tracks on 2221 gcell edges, 340 edges short of tracks.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1849.2, 910.8) (1876.8, 938.4) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.

Setup met by 1.26 ns and hold by 0.10 ns at global route, and nothing
changed after detailed routing, which ended without a violation after
eight passes in under a minute. The router's own antenna check was
clean, and so were its wiring and rule checks of the filled layout.

The verdict was SIGNOFF FAIL, with 25 checks passed. The failing checks
are listed below.

=========  ================================================================
Check      Figure
=========  ================================================================
antenna    3 nets over the side-area ratio on met4, worst 10,989 against
           2,774 (csb1 of capture buffer 1)
drc        19 markers of npc.2
clocks     252 ps of clock slew at the typical corner, limit 150 ps, on
           9,120 of 9,544 register clock pins
gatesim    final netlist, test=uplink_reject from all ones and from seed 2:
           burst reports 1 and 2 carry phase 86b6 and a409 where the model
           gives 8739 and a33a
record     no row for the block in runs/signoff.csv yet
=========  ================================================================

Timing passed in every mode and corner (setup +1.38 ns, hold +0.096 ns),
as did electrical, routing, LVS, IR drop with the grid fed at its 70
met5 pins, and the equivalence of both netlists with the RTL. The
project's clock report failed on this layout with an insertion delay of
4.55 ns, which run 012 brought down.

Antennas. The router counts a diode's own gate area (0.4347 um2) into
the ratio of every gate on its net, where sign-off's check counts only
the diode's diffusion. A net that already had one diode could therefore
pass in the router and fail in sign-off. The worst is the tie-off of
capture buffer 1's port 1 select, which stands 411 um below the macro,
because no row fits between the macro and the core's north edge, and
reaches the pin over met4. The layout now gets a scripted ECO after
routing: an antenna check of the routed DEF that counts as sign-off does,
and for each pin it lists, enough diode_2 cells to raise the limit above
the ratio with one to spare (49 on that tie-off). On the later layout of
run 015 that check found no net over a limit.

npc.2. Every marker lay where an and2_0 abuts a buf_1, clkbuf_1, o21ai_0
or o21ai_1 on its left. The ECO swaps all 556 and2_0 cells for and2_1,
which has the same footprint, and routes their nets again. A small
layout of the pairs, checked with the kit's rule deck, gave npc.2
markers for and2_0 and none for and2_1. Only unflipped rows were checked
that way.

The clock slew and the gate-level failure stay open. The clock slew comes
from the leaves of the regional trees and belongs to the clock stage. The
synthesized netlist passes every start of every test, and both netlists
are proved equal to the RTL, so the cause is not yet known.
