# ------------------------------------------------------------------
# fellhorn_mdm_fast.toml  sign-off configuration of the fast grade
# ------------------------------------------------------------------

include  = ["signoff/fellhorn_mdm_fast.limits.toml", "signoff/fellhorn_mdm.block.toml"]
design   = "design_fast.json"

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
sdc  = ["constraints/fast.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==================================================================
# fast grade targets
# ==================================================================

# The same layout as the standard grade, on release 3.0's outline
[[goal]]
figure = "die_area_um2"
max    = 3200000

# Reception power of the workload run at the typical corner, within the
# specification's target. Sign-off's figure carries 5.0 mW for each of
# the six SRAMs for the IR analysis, which the target leaves out.
[[goal]]
figure = "reception_power_mw"
value  = "power_mw - 30.0"
max    = 21.2
