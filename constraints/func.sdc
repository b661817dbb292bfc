# ------------------------------------------------------------------
# func.sdc  functional mode constraints
# ------------------------------------------------------------------

# ==================================================================
# clk_core
# ==================================================================

# The grade's file sets core_period and reads this one. The setup
# uncertainty is 3% of the period, rounded up to the picosecond.
if {![info exists core_period]} {
  error "func.sdc is read through a grade's file, standard.sdc or fast.sdc"
}
set core_setup_uncertainty [expr {ceil(30.0 * $core_period) / 1000.0}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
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
  set_input_delay  {*}[at_mean_arrival clk_core] -max [expr {0.2 * $core_period}] [get_ports scan_en]
  set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0   [get_ports scan_en]

  # test mode
  set_input_delay 0.0 -clock clk_core [get_ports test_mode]

  # test_mode is set once by the test controller and never toggles in
  # service. Its paths through the reset bypass are bounded like the
  # resets and have no hold check.
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]

}
