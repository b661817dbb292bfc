==========================================
013  Delay stages in front of early leaves
==========================================

After run 012 the skew came from within the regions, not between them.
The decoder's own sinks spread from 2.93 to 3.45 ns at the tree stage,
with the LLR store's clock pin and the leaves next to the gate first,
and the regions were balanced only on their latest sinks, in whole
stages of about 0.25 ns. On a second placement the skew read 0.59 ns at
the tree stage.

Each leaf whose latest sink lies more than one stage ahead of the
design's latest sink now gets the stages it lacks, as clkbuf_8 cells in
front of its input, after the regions are balanced. No leaf is delayed
past the latest sink, so the insertion delay stays where the decoder's
far branches put it. On the placement of run 012 this took 263
buffers.

=============================  ================  ================  ================
Figure                         Run 012, routed   Routed            Second placement,
                                                                   tree stage
=============================  ================  ================  ================
Arrival at the gates           1.25 to 1.39 ns   1.25 to 1.39 ns
Insertion delay                3.46 ns           3.44 ns           3.34 ns
Skew                           0.48 ns           0.28 ns           0.27 ns
Earliest sink                  2.98 ns           3.17 ns           3.07 ns
WNS, setup, slow corner        +1.41 ns          +1.42 ns
Hold, fast corner              +0.10 ns          +0.10 ns
=============================  ================  ================  ================

.. code-block:: text

   Insertion delay                3.44 ns            at most 3.50 ns    PASS
   Skew                           0.28 ns            at most 0.60 ns    PASS
   Latest sink      3.444 ns  u_decoder.u_viterbi.u_acs_array.g_state[13].u_unit.metric[11]$_DFFE_PP_
   Earliest sink    3.168 ns  u_capture.cap_job_valid$_DFFE_PN0P_

The routed layout has no routing fault and no slew fault. The margin on
the insertion delay (60 ps) and on the gates' early arrival (50 ps, and
30 ps on the second placement) is unchanged by this step.
