# ------------------------------------------------------------------
# fellhorn_mdm_eco2_idle.toml  power of the idle run, release 2.1
# ------------------------------------------------------------------

include = ["signoff/fellhorn_mdm_eco2.toml"]
name    = "fellhorn_mdm-eco2-idle"

[power]
workload = "test=idle"

# Idle power at the typical corner, less the SRAM allowance as above
[[goal]]
figure = "idle_power_mw"
value  = "power_mw - 30.0"
max    = 4.3
