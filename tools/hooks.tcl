# ------------------------------------------------------------------
# hooks.tcl  laypnr settings called from the layout stages
# ------------------------------------------------------------------

# ==================================================================
# placement
# ==================================================================

# The failing ends by register, with their logic, wire and skew
# shares, for the owners of the RTL.
proc hook_place_reports {} {
  report_failing_paths -format tsv -slack_max 0.0 -file $::build/place/failing_paths.tsv
}

# ==================================================================
# timing
# ==================================================================

# Estimates follow the slow corner's extraction rules, the ones that
# sign-off extracts setup with, in place of the LEF's layer values.
# Repair at the fast grade's period gives the slack beyond its margin
# back for area and power, which the standard grade pays for at
# 78 MHz.
proc hook_timing {} {
  set_extraction_rules_file $::rc_rules(ss)
  set_opt_config -spend_slack 1
}

# ==================================================================
# final checks
# ==================================================================

# Opens by metal alone, and the router's own rule check of the whole
# finished layout
proc hook_finish_checks {} {
  puts "wiring faults: [check_wiring]"
  drt::check_drc -output_file $::build/final/drc.rpt
}

# ==================================================================
# clock trunk
# ==================================================================

# The trunk's nets stay on met3 and met4, the thick signal layers
proc hook_clock_trunk {} {
  foreach net $::trunk_nets {
    set_net_routing -layers met3-met4 [get_nets $net]
  }
}

# ==================================================================
# trial
# ==================================================================

# The worst path of each register within 1.5 ns of failing, with its
# logic, buffer and wire shares
proc hook_trial_paths {} {
  report_failing_paths -format tsv -slack_max 1500 -file $::trial_output/paths.tsv
}
