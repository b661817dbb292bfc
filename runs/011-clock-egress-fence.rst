==========================================
011  Egress FIFO storage beside the hub
==========================================

The egress FIFO's 2,112 storage flops are clocked by gate_decoder and
were placed by the east edge, 2.0 to 2.5 mm east of the clock pin, where
they are the far end of the decoder's tree. A trial placement held them
in a fence of their own against the east side of the hub's fence, sized
from their area (55,547 um2) for a density of 0.5 or 0.6. The decoder's
tree was then built as in run 012, with four roots, 16 branches and 128
leaves, and the latest decoder sink read at the tree stage.

==============  ==========================  ===============  ===================
Placement       Fence (um)                  WNS after place  Latest decoder sink
==============  ==========================  ===============  ===================
no fence                                    +0.84 ns         3.67 ns
fence at 0.5    1481 to 1814, 685 to 1020   +0.80 ns         3.88 ns
fence at 0.6    1481 to 1785, 702 to 1004   +0.66 ns         3.69 ns
==============  ==========================  ===============  ===================

The fence did not shorten the tree. The Viterbi logic took the place
that the storage left and moved out toward the east edge, and the
decoder's reach is set by its macros and the registers beside them,
which no fence moves: the LLR store's clock pin on the south edge and
the 32 read registers of survivor 1 at 2271 to 2421 um by the north
edge, 1.25 mm from the gate. The storage stays where the placer puts it,
and the placement is unchanged.
