=========================================
007  Equivalence proof at three lanes
=========================================

After the correlator bank went from four lanes to three, the proofs of
the synthesized and the placed netlist against the RTL stopped giving an
answer. The placed proof ended inconclusive after 437 s and the
synthesized one after about 7 minutes, with the open points in the peak
sorter's entry key.

The cause was a read past the end of an array. The sorter took its next
entry from ``lane_metric[scan_index]``, and with three lanes the 2-bit
index can also address a fourth lane that does not exist. Synthesis
warned about it (SV-276) and the reference model turns such a read into
an unknown. The proof lets registers start in any state, and no netlist
can match every value of that unknown from a start with ``scan_index``
at 3, so the checker could not close the point. The state cannot be
reached from reset, but naming the resets only made the checker search
for that fact until its budget ran out. At four lanes the array has a
power-of-two size and the read stays in range.

The sorter now pads the lane metrics with zeros to a power of two, so an
unused slot reads 0. The scan never reaches those slots and the function
is unchanged. The bench passed all runs afterwards with the same figures.

=====================  ====================  ====================
Proof                  Before                After
=====================  ====================  ====================
synthesized netlist    inconclusive, 7 min   equivalent, 32 s
placed netlist         inconclusive, 437 s   equivalent, 34 s
=====================  ====================  ====================

The proofs run with registers free at power-up, the control rule off
because the block has three clocks (so glitches and crossings are left
to the crossing check and the bench), scan_en held at 0 on the placed
netlist, and the six SRAMs compared at their pins. The tool's budget is
now 300 s, so an open proof no longer takes 15 minutes of CI.
