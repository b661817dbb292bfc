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
