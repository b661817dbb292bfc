# ------------------------------------------------------------------
# shift.sdc  scan shift mode constraints
# ------------------------------------------------------------------

# ==================================================================
# scan_clk on the clk_core pin
# ==================================================================

create_clock -name scan_clk -period 40.000 [get_ports clk_core]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

set core_clock scan_clk

# ==================================================================
# test controls
# ==================================================================

# The tester holds both controls high for the whole shift, which
# opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ==================================================================
# clocks, ports and exceptions shared with func
# ==================================================================

source [file join [file dirname [info script]] fellhorn_mdm.sdc]
