==============================
008  RTL freeze
==============================

The RTL is frozen at the commit that carries this record. Later RTL
changes need a reason from a report, a review or a failing test, and are
recorded here with that reason.

The last changes before the freeze came from reports and probes: the
egress FIFO's read data registered on clk_host (run 002), fe_channel
loaded only with its retune pulse (bench), the peak sorter's lane
metrics padded to a power of two (run 007), and the first radio update
after a front-end reset held back until the front end's synchronizers
have filled (a probe that started a reception while that reset was
still asserted).

At the freeze the bench passes all ten runs, coverage is 98.1% of lines
and 96.4% of branches, and the mutants check catches 26 of 30 mutants
over all modules and 19 of 20 in control. The figures below come from a
synthesis and floorplan of the freeze commit in a clean clone.

==================================  ===========================
Figure                              Value
==================================  ===========================
synthesized cells                   48,478 (9,544 registers)
synthesized standard-cell area      500,669 um2
macro area (six SRAMs)              1,438,314 um2
core at 45% utilization             2,699.7 x 1,686.4 um
die                                 2,720.0 x 1,708.2 um (4.646 mm2)
==================================  ===========================

The standard-cell area is synthesis's total of 1,938,983 um2 less the
macros. The floorplan counts 560,432 um2 of cells with the tap cells
and the larger scan flops, which is what sets the core.
