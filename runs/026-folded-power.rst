################################################
Run 026: power of the folded sources by clock
################################################

Release 2.0 starts from release 1.1's function with ECO 1 folded into
rtl/ (commit 6199f8d). Before any clock gate was added, those sources
were laid out with release 1.1's scripts, unchanged, and the power of the
testbench's workload and idle runs was split by clock tree and by unit
with ``make power-breakdown`` (commit 2250bc8, a clean build folder, four
threads). The breakdown replaces the estimates of the plan. Each figure is
from the hand-off power report at tt_025C_1v80 with activity on every
pin, and each column adds up to that report within 0.001%.

1. Layout
=========

The folded layout is release 1.1's layout in all but the ECO's cells. The
figures below compare it with run 023.

==================================  ==================  ==================
Figure                              Release 1.1         Folded sources
                                    (run 023, ECO)      (run 026)
==================================  ==================  ==================
synthesized cells                   46,596 (ECO copy)   46,602
setup slack after routing, ss       +0.619 ns           +0.91 ns
hold slack after routing, ff        +0.085 ns           +0.09 ns
clk_core insertion delay            3.42 ns             3.42 ns
clk_core skew                       0.27 ns             0.31 ns
arrival at the regional gates       1.22 to 1.35 ns     1.24 to 1.37 ns
clk_core flops behind a gate        92.1%               92.1%
design area                         2,083,327 um2       2,076,697 um2
reception power, hand-off report    23.55 mW            23.25 mW
idle power, hand-off report         7.18 mW             7.11 mW
reception power, sign-off, less     23.43 mW            23.12 mW
the 30 mW SRAM allowance
idle power, sign-off, less the      not run             7.06 mW
30 mW SRAM allowance
==================================  ==================  ==================

The room comparator no longer sits in a patch beside the 1.0 logic, so
the worst setup path of release 1.1 is gone, and the setup slack is
back near release 1.0's.

2. Power by clock tree
======================

The table gives each tree with its flops, and the power of its flops,
its clock buffers and gates, the logic that its registers drive, and its
SRAMs, in mW.

================  ======  ======  ======  ======  ======  =======  ======  ======  ======
Tree              Flops   Workload run                             Idle run
----------------  ------  ---------------------------------------  ----------------------
\                          seq.    clock   logic   macro   total    seq.    clock   total
================  ======  ======  ======  ======  ======  =======  ======  ======  ======
trunk             0       0.000   0.136   0.000   0.000   0.136    0.000   0.136   0.136
clk_core ungated  619     2.157   2.616   0.003   0.000   4.776    2.152   2.616   4.768
capture           175     0.581   0.650   0.144   4.041   5.416    0.000   0.003   0.042
correlator        1,601   4.135   2.766   3.226   0.000   10.126   0.004   0.006   0.010
detector          1,339   0.167   0.200   0.027   0.000   0.394    0.003   0.006   0.009
decoder           3,874   0.043   0.040   0.004   0.055   0.142    0.009   0.011   0.061
transmit          183     0.030   0.031   0.000   0.075   0.136    0.000   0.003   0.014
clk_host          629     0.824   0.484   0.000   0.000   1.308    0.824   0.484   1.308
clk_fe            1,125   0.530   0.258   0.027   0.000   0.815    0.508   0.258   0.766
total             9,545   8.466   7.182   3.431   4.170   23.249   3.502   3.521   7.113
================  ======  ======  ======  ======  ======  =======  ======  ======  ======

In the idle run logic reads 0.000 mW on every tree, and the SRAMs' 0.090
mW are their leakage and the few edges of the regions' reset.

The idle power is all clock power. Nothing but the clock pins toggle, so
sequential and logic switching read zero, and the 7.11 mW are the
internal power of the clock pins of flops that load nothing and the
trees that drive them. Two thirds of it (4.77 mW) is the ungated clk_core
tree with its 619 flops, about 7.7 uW a flop with the tree, against 2.1 uW
on clk_host and 0.7 uW on clk_fe. The trunk takes 0.14 mW, and the five
regions together less than 0.14 mW. The plan's share of 55, 35 and 10%
of the sequential power between the ungated clk_core, clk_host and
clk_fe flops measures 61, 24 and 15%. clk_host has 629 flops and not
about 900, and clk_fe 1,125 and not about 850.

In the workload run the correlator region takes 10.1 mW and the capture
region 5.4 mW, 4.0 mW of it in the two capture buffers, which are charged
on every edge of gclk_capture whether selected or not. The three
always-running trees take 6.9 mW, almost exactly their idle power, since
the few packets of the run barely add to it.

3. Power by unit
================

The table gives each unit's flops and its power in mW, the clock trees
on a row of their own.

================  ======  ===========  ===========
Unit              Flops   Workload     Idle
================  ======  ===========  ===========
u_frontend        1,121   0.554        0.506
u_capture         175     4.674        0.039
u_correlator      1,601   6.935        0.004
u_detector        1,339   0.192        0.003
u_decoder         1,762   0.078        0.045
u_transmit        183     0.105        0.011
u_control         508     1.773        1.766
u_host_bridge     2,842   1.206        1.188
clock trees       0       7.182        3.521
other             14      0.550        0.029
total             9,545   23.249       7.113
================  ======  ===========  ===========

2,112 of the host bridge's flops are the egress FIFO storage on the
decoder tree. Control and the host bridge take 2.95 mW in idle, their
flops' clock pins alone.

4. Consequences
===============

The idle target of 4.3 mW needs 2.8 mW off, which only the three
always-running trees can give. The local gates of the Fellhorn-MDM
Specification, section 6.4, cover 437 of the 619 ungated clk_core flops,
560 of the 629 clk_host flops and 555 of the 1,125 clk_fe flops, and the
specification's estimate of their idle saving (3.8 mW) was restated in mW
from this breakdown (Design Review, row G1). The reception target needs
2.05 mW off the folded layout's 23.25 mW, which the same gates give, with
the capture buffers' SRAM clocks on top.

5. Not checked
==============

The layout of this run was not signed off in full. Only sign-off's power,
IR and goals checks ran on it (the reception goal failed at 23.12 mW, as
expected before the gates), and the project's clock report. The macros'
power rests on their typical views and is an estimate.
