# ------------------------------------------------------------------
# fellhorn_mdm.toml  sign-off configuration of the standard grade
# ------------------------------------------------------------------

include  = ["signoff/fellhorn_mdm.limits.toml", "signoff/fellhorn_mdm.block.toml"]
design   = "design.json"

# Six SRAMs and 48,000 cells on a flat die of 3.2 mm2 take several
# times the tools' default time.
patience = 3

# Layout stage judged (final, or place and cts while working)
[vars]
stage = "final"

[files]
synth = "build/synth/fellhorn_mdm.v"
def   = "build/$stage/fellhorn_mdm.def"
gds   = "build/final/fellhorn_mdm.gds"

# ==================================================================
# modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/standard.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==================================================================
# standard grade targets
# ==================================================================

# Release 3.0's compact outline, below the locked outline goal
[[goal]]
figure = "die_area_um2"
max    = 3200000

# Reception power of the workload run at the typical corner, no higher
# than release 2.1's. Sign-off's figure carries 5.0 mW for each of the
# six SRAMs for the IR analysis, which the specification's target
# leaves out.
[[goal]]
figure = "reception_power_mw"
value  = "power_mw - 30.0"
max    = 16.17
