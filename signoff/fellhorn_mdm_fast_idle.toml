# ------------------------------------------------------------------
# fellhorn_mdm_fast_idle.toml  power of the fast grade's idle run
# ------------------------------------------------------------------

include = ["signoff/fellhorn_mdm_fast.toml"]
name    = "fellhorn_mdm_fast-idle"

[power]
workload = "test=idle"

# Idle power at the typical corner, less the SRAM allowance as above,
# within the specification's target
[[goal]]
figure = "idle_power_mw"
value  = "power_mw - 30.0"
max    = 4.3
