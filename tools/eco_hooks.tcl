# ------------------------------------------------------------------
# eco_hooks.tcl  laypnr settings of the metal-only ECO
# ------------------------------------------------------------------

# Kept apart from hooks.tcl, so that release 2.0's layout stages keep
# their inputs
source [file join [file dirname [info script]] hooks.tcl]

# ==================================================================
# metal-only ECO
# ==================================================================

# New wires of a metal-only ECO keep to met1 to met3 and mend antennas
# by jumpers alone, since no cell may be added. Timing does not steer
# that route.
proc hook_eco_metal_route {} {
  set_net_routing -layers met1-met3 [get_nets [dict keys $::changed]]
  set ::route_options {-bridge_antennas -no_timing}
}

# Opens by metal alone after the ECO route
proc hook_eco_metal_checks {} {
  puts "wiring faults: [check_wiring]"
}
