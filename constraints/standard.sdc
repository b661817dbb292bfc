# ------------------------------------------------------------------
# standard.sdc  functional mode of the standard grade
# ------------------------------------------------------------------

# clk_core at 78.0 MHz
set core_period 12.820

source [file join [file dirname [info script]] func.sdc]
