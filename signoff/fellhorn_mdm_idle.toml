# ------------------------------------------------------------------
# fellhorn_mdm_idle.toml  power of the idle run
# ------------------------------------------------------------------

include = ["signoff/fellhorn_mdm.toml"]
name    = "fellhorn_mdm-idle"

[power]
workload = "test=idle"

# Idle power at the typical corner, less the SRAM allowance as above,
# no higher than release 2.1's
[[goal]]
figure = "idle_power_mw"
value  = "power_mw - 30.0"
max    = 2.55
