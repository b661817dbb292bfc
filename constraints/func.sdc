# ------------------------------------------------------------------
# func.sdc  functional mode constraints
# ------------------------------------------------------------------

# ==================================================================
# clk_core
# ==================================================================

create_clock -name clk_core -period 12.820 [get_ports clk_core]
set_clock_uncertainty -setup 0.385 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

set core_clock clk_core

# ==================================================================
# clocks, ports and exceptions shared with shift
# ==================================================================

source [file join [file dirname [info script]] fellhorn_mdm.sdc]

# ==================================================================
# test inputs
# ==================================================================

if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {

  # Sign-off holds the test inputs at their service values in this
  # mode. The layout flow leaves them free, so that it also times and
  # repairs the shift paths that scan_en opens.
  set_case_analysis 0 [get_ports test_mode]
  # scan enable held low in service
  set_case_analysis 0 [get_ports scan_en]

} else {

  # scan enable
  set_input_delay  {*}[at_mean_arrival clk_core] -max 2.564 [get_ports scan_en]
  set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0   [get_ports scan_en]

  # test mode
  set_input_delay 0.0 -clock clk_core [get_ports test_mode]

  # test_mode is set once by the test controller and never toggles in
  # service. Its paths through the reset bypass are bounded like the
  # resets and have no hold check.
  set_max_delay 12.0 -ignore_clock_latency -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]

}
