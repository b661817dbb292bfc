##############################################
Run 033: Release 4.0, Clock Stage Reworked
##############################################

Release 4.0's first commit, 1cd820d (run 032), met every target of
sign-off in both grades, but its earliest regional gate arrived at
1.234 ns on the extracted layout at ss, under the compact outline's
budget of 1.25 ns, so the project's clock report failed. This run
reworks the regional trees under the gates and keeps everything above
them: the RTL, synthesis, floorplan, pins, grid, placement, trunk and
repair are run 032's. The release commit of 4.0 is now deccf68. All
layout runs of the variants below and of the release used eight
threads, except where a row says four.

1. Cause, read on run 032's layout
==================================

The spread from the earliest gate to the latest sink was 2.21 ns, and
both budgets leave 2.20 ns (1.25 ns early at the gates, 3.45 ns late at
the sinks). Changes were first tried on run 032's extracted layout in the
open timer, with cells resized on the same extracted wires, which shows
each stage's share without a new route:

==============================================  ==============  ==============
Resized on run 032's extracted layout           Earliest gate   Latest sink
==============================================  ==============  ==============
none (run 032)                                  1.234 ns        3.446 ns
last trunk stage clkbuf_8                       1.280 ns        3.524 ns
pin's trunk buffer clkbuf_4                     1.434 ns        3.666 ns
pin's trunk buffer clkbuf_16                    1.147 ns        3.349 ns
middle trunk stage clkbuf_8                     1.414 ns        3.645 ns
six near decoder roots clkbuf_8                 1.234 ns        3.446 ns
                                                                (decoder 3.439)
correlator's stage in front of its roots        1.234 ns        3.441 ns
clkbuf_16                                                       (correlator
                                                                3.412)
==============================================  ==============  ==============

- A change ahead of the gates moves the latest sinks by about 1.1 times
  what it moves the earliest gate, the ratio of the late to the early
  derate (1.05 and 0.95), so no trunk change shortens the spread; the
  last trunk stage at clkbuf_8 lengthened it, since its slow edge also
  slowed the gates.
- The decoder's gate drove its eight clkbuf_16 roots. Sized to clkbuf_8,
  the six nearest took 78 ps off the gate stage and 120 ps off the two
  far roots, but each sized root came 45 to 67 ps later, so only the
  roots with room gain. Run 032's final layout read each decoder root's
  latest sink 0.010 to 0.029 ns late on estimated wires for the near
  roots and 0.049 to 0.062 ns late for the far ones.
- The correlator's first balance stage, a clkbuf_8, drove its four
  roots in 0.29 ns; a clkbuf_16 took 34 ps off the correlator.

2. Changes
==========

All changes are in flow/cts.tcl, below the gates.

===================================  ==========================================  ===============================
Change                               Cause                                       Effect on the extracted layout
===================================  ==========================================  ===============================
roots sized down to clkbuf_8, the    the decoder's gate stage took 0.587 ns      3 of 8 decoder roots and 4 of 4
earliest first, while the region's   with eight clkbuf_16 roots on it, against   capture roots sized; gate stage
latest sink comes earlier and each   0.33 ns for one load (run 032, section 2)   0.587 to 0.551 ns
sized root stays 0.05 ns below it;
before the balance
balance stage that drives several    a clkbuf_8 drove the correlator's four      correlator 34 ps earlier
roots sized to clkbuf_16, after the  roots in 0.29 ns
leaf padding
no leaf padding in a region tree     with the decoder lower, the correlator      correlator 128 leaves, capture
where more than half of the leaves   kept one stage at its root, and padding     9, transmit 17 unpadded;
would take it                        109 of its 128 leaves cost the setup        clock-stage reception 16.538 to
                                     repair 0.37 mW at the standard grade        16.025 mW
===================================  ==========================================  ===============================

The trunk is run 032's, with the middle stage at 36%.

3. Variants
===========

Every variant below was laid out from run 032's placement to the final
layout, and the project's clock report read the extracted wires at ss.
Two figures changed from one routed layout to the next by 20 to 40 ps
with no change above the gates, since the tree's buffers and routes
follow the repair: with the regional trees alone changed, the trunk gave
the gates 1.228 to 1.277 ns at 36 to 40%.

=================================================  ======  =============  =========  ==========
Variant                                            Share   Earliest gate  Insertion  Reception,
                                                                                     clock stage
=================================================  ======  =============  =========  ==========
roots sized and the balance corrected by each      36%     1.272 ns       3.429 ns
region's estimate error, four threads              38%     1.277 ns       3.440 ns
                                                   40%     1.276 ns       3.424 ns   16.574 mW
roots sized and first stage at clkbuf_16, both     36%     1.258 ns       3.465 ns
after run 032's balance and leaf padding           38%     1.230 ns       3.417 ns
                                                   40%     1.269 ns       3.482 ns
roots sized before the balance, first stage at     36%     1.260 ns       3.408 ns   16.538 mW
clkbuf_16                                          38%     1.228 ns       3.384 ns
                                                   40%     1.274 ns       3.437 ns   16.682 mW
and no leaf padding where more than three          36%     1.254 ns       3.417 ns   16.033 mW
quarters of a region tree's leaves would take it
and where more than half would (release)           36%     1.256 ns       3.416 ns   16.025 mW
=================================================  ======  =============  =========  ==========

The power column is the clock stage's budget (make power-budget) of the
standard grade's reception on estimated wires, against the goal of
16.17 mW; run 032's release read 16.120 mW there. The first variant
balanced each region against the decoder with the estimate errors of
run 032 taken off; it lost the correlator's second stage and a stage of
the transmit region, and the repair resized 7,723 cells against run
032's 4,475. The third variant lost the correlator's second stage too,
and the leaf padding then padded 109 of the correlator's 128 leaves,
which split its registers into two groups a stage apart. Left unpadded,
the correlator's leaves keep run 032's spread, and the budget fell below
run 032's.

The released variant's leaf padding left out the capture tree (8 of 9
leaves would have been padded), the correlator's (109 of 128) and the
transmit tree's (9 of 17). Its balance put one stage in front of the
correlator and two in front of transmit (run 032: two and three).

4. Clock figures
================

The released layout gives at ss on extracted wires:

=============================  ==============  ==============  ==============
Figure                         Run 032         Run 033         Budget
=============================  ==============  ==============  ==============
earliest regional gate         1.234 ns        1.256 ns        at least 1.25 ns
latest gate and far branch     3.38 ns         3.34 ns         at most 3.45 ns
insertion delay                3.446 ns        3.416 ns        at most 3.45 ns
skew                           0.35 ns         0.45 ns         at most 0.6 ns
flops behind a region gate     92.0%           92.0%           at least 85%
worst leaf slew at tt          133 ps          138 ps          145 ps (ECO),
                                                               150 ps limit
=============================  ==============  ==============  ==============

The latest sink is an egress FIFO storage register behind the decoder's
gate. The earliest gate stands 6 ps above its budget and the insertion
delay 34 ps under its own. The layout is the same at eight threads on
every rebuild (the working tree's final DEF equals the clean clone's
byte for byte), so the 6 ps are not spent by a rebuild, but any change
above the leaves moves both figures by 20 to 40 ps (section 3).

The clock stage's estimate against the extracted layout, by gate and by
region's latest sink:

=====================  ===========  ===========  ===========  ===========
Figure                 032 est.     032 extr.    033 est.     033 extr.
=====================  ===========  ===========  ===========  ===========
regional gates, early  1.218 ns     1.235 ns     1.215 ns     1.256 ns
capture, latest        3.452 ns     3.422 ns     3.361 ns     3.360 ns
correlator, latest     3.480 ns     3.446 ns     3.243 ns     3.254 ns
detector, latest       3.410 ns     3.403 ns     3.436 ns     3.383 ns
decoder, latest        3.556 ns     3.441 ns     3.477 ns     3.416 ns
transmit, latest       3.442 ns     3.422 ns     3.264 ns     3.264 ns
ungated, latest        3.431 ns     3.398 ns     3.400 ns     3.404 ns
=====================  ===========  ===========  ===========  ===========

The gates read 0.041 ns early and the regions' latest sinks between
0.061 ns late and 0.011 ns early, inside the range of runs 030 and 032.
The clock stage's own budgets (at least 1.23 ns at the gates, at most
3.438 ns at the sinks) are therefore missed at the clock stage of the
released layout (1.215 and 3.477 ns) while the extracted layout meets
the budgets of 1.25 and 3.45 ns: the clock-stage budgets hold only where
the errors are at their least, and make cts reports them without
stopping.

5. Power at the clock stage
===========================

``make power-budget`` on the released layout's clock stage passed in
the working tree: reception 16.025 mW against the goal of 16.17 mW (run
032: 16.120), idle 2.403 mW against 2.55 mW, and the fast grade's
18.526 and 2.739 mW against 21.2 and 4.3 mW. Against release 2.1's
breakdown the correlator's tree grew 0.040 mW and the detector's
0.017 mW; every other tree shrank or held.

6. Sign-off
===========

Run 033's sign-off is one ``make signoff FLOW_THREADS=8
SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build folder in
a clean clone of the release commit deccf68, which took 53 minutes with
the machine otherwise idle. Its lines are in runs/033-signoff.txt, and
its record is runs/signoff.csv (commit c6cf881).

=================================  =============  =============
Figure                             Standard       Fast
=================================  =============  =============
verdict                            SIGNOFF PASS   SIGNOFF PASS
checks passed                      28             28
clk_core period                    12.82 ns       10.68 ns
setup, slow corner                 +2.414 ns      +0.338 ns
hold, fast corner                  +0.100 ns      +0.100 ns
reception, less 30 mW              15.826 mW      18.294 mW
idle, less 30 mW                   2.364 mW       2.694 mW
IR drop                            0.19%          0.20%
clock-pin slew, tt                 138 ps         138 ps
clock skew (sign-off)              0.42 ns        0.42 ns
testbench, twelve runs             25.1 s         27.4 s
coverage, lines and branches       98.6%, 95.8%   98.6%, 95.8%
mutants                            26/30, 18/20   26/30, 18/20
=================================  =============  =============

Against run 032 the standard grade's reception fell from 15.879 to
15.826 mW and its idle from 2.410 to 2.364 mW; the fast grade's setup
slack fell from +0.473 to +0.338 ns. The idle configurations passed
their goals (2.364 mW against 2.55 mW, 2.694 mW against 4.3 mW). Lock
was not applicable in the clone, which holds no lock copy.

The clone's own checks all passed, and its make signoff ended with exit
status 0: the clock-stage power budget, scan shift over 8 chains,
four-state reset, 60 start-state runs on the RTL and 60 on the netlist,
the clock report on the extracted layout (earliest gate 1.256 ns,
insertion delay 3.416 ns), utilization, idle region clocks, SRAM pin
slew, room_start on the RTL and the netlist, the cases and sources
against release 2.1's, the unit benches, the pin order, both grades'
case checks, lags and fast bench, the views check of both grades, the
SDC read-back, the pins against release 3.0's and both service runs.
The integration tables (doc/generated) were written from the clone's
hand-off.

The release runs followed in the working tree at c6cf881, whose layout
had been rebuilt with ``make gds FLOW_THREADS=8`` and whose final DEF
equals the clone's byte for byte. ``signoff run -j 7 --release
signoff/fellhorn_mdm.toml`` and ``signoff run -j 7 --release
signoff/fellhorn_mdm_fast.toml``, side by side in 18 minutes, each gave
SIGNOFF PASS with 30 checks, lock 3 of 3 and record 18 of 18.
``signoff lock`` passes on all eight locked files, and signoff/pending
holds only the outline_trial row.

7. Open items and weaknesses
============================

- The earliest gate stands 6 ps above its budget. Routed variants of the
  same trees moved it by 20 to 40 ps, so any later change below the
  gates must be judged again on the extracted layout.
- The clock stage's budgets are missed on the released layout's
  estimates (section 4); the verdict rests on the extracted layout.
- Skew rose from 0.35 to 0.45 ns, since the correlator, capture and
  transmit trees keep their early leaves unpadded.
- The leaf padding's limit (more than half of a region tree's leaves)
  rests on this layout's counts; the variant at three quarters gave the
  same clock figures within 2 ps.
- Run 032's other items stay open as it lists them in section 6, except
  the first (the gate budget) and the third (the clock-stage gate
  budget's 3 ps, now section 4 above). Of them, the clock-stage power
  budget now leaves 0.145 mW of the standard grade's reception goal
  (was 0.050 mW), sign-off's reception leaves 0.344 mW (was 0.29 mW),
  and the bench took 25.1 and 27.4 s in the clean clone with the machine
  otherwise idle, against 38.0 and 35.3 s in run 032's clone under load.
- CI (.ci/run in a fresh clone of e75dc38 with an empty HOME) passed in
  342 s.
