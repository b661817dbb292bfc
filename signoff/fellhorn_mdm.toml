# ------------------------------------------------------------------
# fellhorn_mdm.toml  sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/fellhorn_mdm.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/fellhorn_mdm.v"
def   = "build/final/fellhorn_mdm.def"
gds   = "build/final/fellhorn_mdm.gds"

# ==================================================================
# modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==================================================================
# macros
# ==================================================================

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
