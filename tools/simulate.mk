# ------------------------------------------------------------------
# simulate.mk  simulator commands of the project's own checks
# ------------------------------------------------------------------

# The top module's name follows the command
SIMULATE = poppy sim --threads 2 --build-threads 2 --top

# Netlists run from X on the kit's cell models without timing. The
# flops get a unit delay on Q, so that a zero-delay clock tree does
# not race the data it launches.
KIT_VERILOG    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIMULATE_CELLS  = -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v

export SIMULATE
export SIMULATE_CELLS

# Activity of a run as SAIF, for power: the file, then the design's
# instance in the testbench
SIMULATE_ACTIVITY = --activity $(1) --activity-scope $(2)

# ==================================================================
# register start states
# ==================================================================

# RTL runs hold the design in two states from the start value of each
# state below. A netlist stays in four states, and only the sequential
# tables of the cell models (flops, latches, clock gates) take the
# start value, so its memories start unknown.
# Two runs of two threads each go side by side.
START_BENCH   = poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps --top
START_JOBS   := 2
START_STATES := zeros ones seed1 seed2 seed3

START_RTL_zeros := --two-state=0 --two-state-module $(TOP)
START_RTL_ones  := --two-state=1 --two-state-module $(TOP)
START_RTL_seed1 := --two-state=random:1 --two-state-module $(TOP)
START_RTL_seed2 := --two-state=random:2 --two-state-module $(TOP)
START_RTL_seed3 := --two-state=random:3 --two-state-module $(TOP)

START_NETLIST_zeros := -initreg 0
START_NETLIST_ones  := -initreg 1
START_NETLIST_seed1 := -initreg random:1
START_NETLIST_seed2 := -initreg random:2
START_NETLIST_seed3 := -initreg random:3

export START_BENCH START_JOBS START_STATES
export START_RTL_zeros START_RTL_ones START_RTL_seed1 START_RTL_seed2 START_RTL_seed3
export START_NETLIST_zeros START_NETLIST_ones START_NETLIST_seed1 START_NETLIST_seed2 START_NETLIST_seed3
