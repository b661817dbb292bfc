# ------------------------------------------------------------------
# fellhorn_mdm_idle.toml  power of the idle run
# ------------------------------------------------------------------

include = ["signoff/fellhorn_mdm.toml"]
name    = "fellhorn_mdm"

[power]
workload = "test=idle"
