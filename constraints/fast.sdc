# ------------------------------------------------------------------
# fast.sdc  functional mode of the fast grade
# ------------------------------------------------------------------

# clk_core at 93.6 MHz
set core_period 10.680

source [file join [file dirname [info script]] func.sdc]
