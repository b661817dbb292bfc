# ------------------------------------------------------------------
# fellhorn_mdm.toml  sign-off configuration of the block
# ------------------------------------------------------------------

include  = ["signoff/fellhorn_mdm.limits.toml", "signoff/fellhorn_mdm.block.toml"]
design   = "design.json"

# Six SRAMs and 48,000 cells on a flat die of 4.6 mm2 take several
# times the tools' default time.
patience = 3

# Layout stage judged (final, or place and cts while working)
[vars]
stage = "final"

[files]
synth = "build/synth/fellhorn_mdm.v"
def   = "build/$stage/fellhorn_mdm.def"
gds   = "build/final/fellhorn_mdm.gds"
