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

# ==================================================================
# ports
# ==================================================================

# Every port is driven and loaded as the SDC states.
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Wake and interrupt keep their budget in shift.
[[timing.port]]
name      = "mcu_*"
modes     = ["shift"]
output_ns = [0.0, 6.4]

# Scan ports take about a fifth of their chain's clock period each way.
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 19.5]
output_pct = [0.0, 19.5]
