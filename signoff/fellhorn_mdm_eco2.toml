# ------------------------------------------------------------------
# fellhorn_mdm_eco2.toml  sign-off of release 2.1 (metal-only ECO)
# ------------------------------------------------------------------

include  = ["signoff/fellhorn_mdm.limits.toml", "signoff/fellhorn_mdm.block.toml"]
design   = "eco/design.json"
patience = 3

# The patched sources, cases and testbench stand in build/eco2/src,
# which make eco2-sources writes from eco/*.patch.
[files]
synth = "build/eco2/synth/fellhorn_mdm.v"
def   = "build/eco2/final/fellhorn_mdm.def"
gds   = "build/eco2/final/fellhorn_mdm.gds"

# ==================================================================
# frozen release 2.0 layout
# ==================================================================

# Only the masks below via3 may change. Every cell of release 2.0,
# filler cells included, keeps its master and place. Two spare flops
# become clock tree sinks on leaves of the control unit.
[frozen]
start  = "build/final/fellhorn_mdm.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
except = ["spare_g004_dfrtp_0", "spare_g002_dfrtp_0"]
reason = "the spare flops that hold IRQ_STATUS bit 3 and IRQ_ENABLE bit 3 take their clock from the leaves of IRQ_STATUS and IRQ_ENABLE bits 0 to 2, so each is a new clock tree sink"

# ==================================================================
# targets of the ECO
# ==================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The patch nets, the nets that gain or lose a pin and the spare
# groups' tie nets
[[goal]]
figure = "nets_rerouted"
max    = 100

# Reception power of the workload run at the typical corner, less the
# 5.0 mW SRAM allowance of each of the six macros
[[goal]]
figure = "reception_power_mw"
value  = "power_mw - 30.0"
max    = 21.2
