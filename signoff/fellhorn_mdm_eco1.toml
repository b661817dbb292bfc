# ------------------------------------------------------------------
# fellhorn_mdm_eco1.toml  sign-off of ECO 1 (release 1.1)
# ------------------------------------------------------------------

include  = ["signoff/fellhorn_mdm.limits.toml", "signoff/fellhorn_mdm.block.toml"]
name     = "fellhorn_mdm-eco1"
design   = "eco/design.json"
patience = 3

# The patched sources and the new run stand in build/eco1/src, which
# make eco1-sources writes from eco/*.patch.
[files]
synth = "build/eco1/synth/fellhorn_mdm.v"
def   = "build/eco1/final/fellhorn_mdm.def"
gds   = "build/eco1/final/fellhorn_mdm.gds"

# ==================================================================
# frozen release 1.0 layout
# ==================================================================

# The ECO starts from the routed and filled 1.0 database. Its ports,
# pin shapes and order, outline, clock tree and the place of every 1.0
# cell stay. The exceptions are the new register, which joins the
# clock tree as a sink, and the logic that the new function left dead,
# which is removed.
[frozen]
start  = "build/final/fellhorn_mdm.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_control.u_builder.telegram_owed*",
          "u_control._2339_", "u_control._2340_", "u_control._2347_", "u_control._2351_", "u_control._2352_",
          "u_control._2353_", "u_control._2354_", "u_control._2355_", "u_control._2356_"]
reason = "ECO 1 adds the register telegram_owed, a new clock tree sink, and removes the nine gates of the release 1.0 room test (the old fits term of the packet builder) that no load reads once the new comparator drives their loads"

# ==================================================================
# targets of the ECO
# ==================================================================

# A comparator, its adder and one register: tens of cells, and the
# nets of those cells and of their neighbours' pins.
[[goal]]
figure = "cells_added"
max    = 120

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "cells_moved"
max    = 0

# The new cells' nets, the nets whose loads moved, and the neighbours'
# wires that the router moves to make room: hundreds, not thousands
[[goal]]
figure = "nets_rerouted"
max    = 500
