======================================
029  Outline trial of release 3.0
======================================

Release 3.0's candidate outline is 4,875 sites by 511 rows, a die of
2,262.74 x 1,411.68 um (3,194,226 um2, aspect 1.60). The folded netlist
of release 2.1's function (46,697 cells, 9,547 registers) was placed on
it with the flow's own settings (density 0.55, hub fence, 140 spare
groups with 16 in the hub, tie strips) and routed globally by ``make
trial`` with the route stage's capacity adjustments (0.45, 0.35, 0.10
and 0.10 on met1 to met4). Release 2.0's placement (run 027) was routed
by the same script for the comparison. The floorplan reads 64.5%
utilization, against 44.7% for release 2.0.

The hold rule has three parts: each half's placed cells at most about
45% of its rows, no overflow, and no unit's hottest area fuller than in
release 2.0. A unit's hottest area is the most loaded window of 5 x 5
global-routing cells (34.5 um square) that it owns by cell area, with
usage over capacity summed on met1 to met4. Windows that touch a macro
or its halo are left out, because there the macro's blockage counts as
load. The first reading of the script took them in, and it put the
hottest areas of transmit and the control unit on the LLR and telegram
stores' edges in both releases.

1. Arrangements
===============

Three arrangements were routed, each changed for a cause read from the
congestion map. The table gives the global router's edges over its
adjusted capacity, where every edge still had free tracks, so no edge
was short of tracks in any run.

==  ===========================================  ============  =========  =========
ID  Arrangement                                  Over adjusted  Setup at   Decoder
                                                 capacity       placement  hottest
==  ===========================================  ============  =========  =========
A1  the plan as written                          62 edges,     +0.65 ns   96.4%
                                                 83 tracks
A2  soft blockages over the gap between the      36 edges,     +0.95 ns   96.1%
    survivors and the LLR-telegram channel       37 tracks
A3  A2 and 15 um strips kept free beside every   46 edges,     +0.86 ns   97.0%
    macro side that carries port 0               46 tracks
==  ===========================================  ============  =========  =========

In A1 all 83 tracks of overflow lay in the Viterbi array between x =
1,400 and 1,700 um and y = 900 and 1,000 um, at the mouth of the gap
between the survivors, and 64 of them were vertical. The placer had
filled the gap with the ACS array. A2 keeps the gap and the 60 um
channel between the LLR and telegram stores for wires, and the rest of
its overflow is horizontal, in the decoder's core between the hub fence
and survivor 1. A3 tested whether the remaining hot windows beside the
capture buffer's and the LLR store's pin edges came from cells crowding
the pins. The strips moved the windows out by their own width and raised
the overflow, so they were dropped. Three more changes were measured on
A1 and A2 and rejected: a placement density of 0.45 (193 tracks, the
cells spread into the channels), a Viterbi gap of 260 um (76 tracks) and
one site of padding on every decoder cell (60 tracks, the correlator
bank then crowded the front-end bay).

A2 was held. The pins were then placed in release 2.1's order on every
edge, which crosses more wires than a free placement of the pins. The
final trial, on commit c7f4730, reads:

.. code-block:: text

   [INFO GRT-9010] 91 gcell edges exceed the adjusted capacity by 96 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1545.6, 745.2) (1573.2, 772.8) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.
   trial: west half, cells 319269 um2 over rows 823991 um2, 38.7%
   trial: east half, cells 283660 um2 over rows 719431 um2, 39.4%

Release 2.0's placement gives 11 edges over the adjusted capacity by 11
tracks, and halves of 19.0% and 24.4%.

2. Hottest area by unit
=======================

The table compares each unit's hottest window in the final trial with
release 2.0's.

=============  ===========  ===========  ==========
Unit           Release 2.0  Release 3.0  Difference
=============  ===========  ===========  ==========
u_decoder      96.2%        96.1%        -0.1
u_control      88.8%        88.0%        -0.8
u_host_bridge  85.0%        85.0%        0.0
u_correlator   83.1%        92.0%        +8.9
u_detector     82.6%        87.1%        +4.5
other          81.3%        82.8%        +1.5
u_frontend     80.7%        83.3%        +2.6
u_capture      75.3%        81.4%        +6.1
u_transmit     72.0%        78.9%        +6.9
=============  ===========  ===========  ==========

The decoder, which overflowed first in release 1.0, is no fuller than
in release 2.0, and neither is control or the host bridge. The
correlator bank, the detector, the capture logic and the front end are
fuller, all in the front-end bay just above the southwest capture
buffer, which is 390 um high against 690 um in release 2.0. Transmit is
fuller where it meets the LLR store's west end. The map is
``029-congestion-3.0.png``, beside release 2.0's
``029-congestion-2.0.png`` (green free, red full, macros outlined).

3. Larger outlines
==================

A2 was also placed on 3.51 mm2 (5,173 sites by 543 rows) and 4.08 mm2
(5,500 sites by 580 rows), with the first pin placement. At 3.51 mm2
the router's excess fell to 12 tracks and the correlator's hottest
window to 86.8%, but the correlator, host bridge, front end, transmit
and the unowned cells were still fuller than in release 2.0. At 4.08
mm2 (5 tracks) capture, the host bridge, transmit and the unowned cells
still were. The windows move by one to seven points from one placement
to the next, so no outline below release 2.0's own meets the third
part of the rule for every unit.

4. Outcome
==========

The outline of 3.19 mm2 with arrangement A2 was held, because it routes.
Detailed routing of the layout that followed ended with no violation,
and the area goal is met. The third part of the trial's rule is missed
for six units, and this is listed in signoff/pending as the row
``outline_trial`` with the figures above. Unchecked: no trial was made
of a different macro arrangement, such as survivor 1 moved west or the
hub moved east. Moving the hub east, so that its fence starts on the
centre line, was tried on the clock (run 030) and put the ungated tree's
far end at 3.9 ns.
