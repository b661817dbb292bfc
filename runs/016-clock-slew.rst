==========================================
016  Clock-pin slew of the regional trees
==========================================

On the layout of run 015, which has the trees of run 013, sign-off's
clock check read 211 ps of clock slew at the typical corner, where 150 ps is
allowed, on 1,315 of 9,544 register clock pins. Every one of them hangs
on a leaf of the planned trees. The worst leaves were the following.

.. code-block:: text

   decoder_leaf29668   clkbuf_16  31 sinks  leaf output 165 ps  pins 167 ps  span 352 um
   capture_leaf29517   clkbuf_16  21 sinks  leaf output 164 ps  pins 166 ps  span 564 um
   free_leaf29481      clkbuf_16  19 sinks  leaf output 203 ps  pins 210 ps  span 846 um

The slew at a pin was within a few picoseconds of the leaf's own output
transition, so it is set by the leaf's load and not by the resistance of
its wire. A decoder leaf of 30 sinks carries 55 to 60 fF of flop clock
pins (1.8 to 2.4 fF each) and 90 fF of wire, 150 fF in all. The typical
Liberty view of clkbuf_16 gives 123 ps at 105 fF and reaches 150 ps near
135 fF. No stronger clock buffer is in the library, so the leaves had to
become smaller, and the leaf size was set to 16 sinks. Because each
region is split into a power of two of equal groups, the decoder's 3,877
sinks now fall into 256 leaves of 15 and the correlator's into 128 of 12
or 13.

With that change alone the routed layout had nine pins over the limit,
at 178 ps, all on one leaf of the ungated tree. Its nine sinks were the
four flops of the core and front-end reset synchronizers, near the west
edge of the core at x = 640 to 740 um, and five control registers in
the hub's fence at x = 1,237 um. The equal-count split had put them in
one group, with 140 fF of wire. A group whose sinks spread over more
than 400 um (half perimeter) is now split again. On this placement that
added three leaves, all in the ungated tree.

=============================  ================  ================  ================
Figure                         Run 015           Leaves of 16      Leaves of 16,
                                                                   at most 400 um
=============================  ================  ================  ================
Clock slew at tt, worst        211 ps            178 ps            119 ps
Clock pins over 150 ps         1,315             9                 0
Leaves                         310               614               617
Branches, roots                36, 16            76, 18            76, 18
Delay stages                   186               293               257
Arrival at the gates           1.23 to 1.36 ns   1.23 to 1.36 ns   1.23 to 1.36 ns
Insertion delay                3.32 ns           3.43 ns           3.43 ns
Skew                           0.26 ns           0.30 ns           0.30 ns
Setup, sign-off                +1.26 ns          +1.18 ns          +1.16 ns
Hold, sign-off                 +0.095 ns         +0.092 ns         +0.094 ns
Cell area                      2,154,863 um2     2,174,604 um2     2,170,804 um2
=============================  ================  ================  ================

The arrivals, insertion delay and skew are the project's clock report
on the routed layout at the slow corner, and the slew, setup and hold
figures are sign-off's clocks and slack checks. The final column passes
every figure of the clock report and sign-off's clocks, slack and
electrical checks.

.. code-block:: text

   Insertion delay                3.43 ns            at most 3.50 ns    PASS
   Skew                           0.30 ns            at most 0.60 ns    PASS
   Latest sink      3.428 ns  u_control.u_parser.word_data[29]$_DFFE_PP_
   Earliest sink    3.124 ns  u_correlator.g_lane[1].u_lane.accumulator_real[14]$_DFF_P_
   PASS  electrical   19 of 19 items passed, 496 s
   PASS  slack        45 of 45 items passed, 497 s
   PASS  clocks       22 of 22 items passed, 806 s
   figures: period_ns=12.82 setup_slack_ns=1.1642 hold_slack_ns=0.094098

The insertion delay rose by 0.11 ns, because the decoder now has 32
branches and so eight roots below its gate instead of four, as run 012
found for eight roots. Its margin is now 70 ps.

The layout with leaves of 16 alone also failed sign-off's electrical
check at the slow corner, with 509 ps on one data net where 500 ps is
allowed (load_slew32695, driven by u_decoder._19000_). The flow's own
extraction did not see it, and the final layout does not have it, but
the margin of that net was not looked into. The setup slack is 0.10 ns
less than on run 015. The other sign-off checks were not run on this
layout.

The clock stage takes about 55 s on four threads and the flow from the
clock stage to the GDS 4.5 minutes. Sign-off's clocks, slack and
electrical checks take 13.5 minutes on two threads.
