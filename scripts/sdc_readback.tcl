# ------------------------------------------------------------------
# sdc_readback.tcl  hand-off SDC timed against the project's own
# ------------------------------------------------------------------

set top       fellhorn_mdm
set netlist   $::env(READBACK_NETLIST)
set spef      $::env(READBACK_SPEF)
set sdc       $::env(READBACK_SDC)
set corner    $::env(READBACK_CORNER)
set mode      $::env(READBACK_MODE)
set set_name  [expr {[info exists ::env(READBACK_SET)] && $::env(READBACK_SET) ne "" ? $::env(READBACK_SET) : $mode}]
set result    $::env(READBACK_RESULT)
set reference [expr {[info exists ::env(READBACK_REFERENCE)] ? $::env(READBACK_REFERENCE) : ""}]
set limit     0.010

set_thread_count $::env(FLOW_THREADS)

proc fail {text} {
  puts "sdc_readback: FAIL $text"
  exit 1
}

if {$sdc eq ""} {
  fail "no SDC is named for $set_name"
}
foreach file [concat $netlist $spef $sdc $reference] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

set library_corner(ss) ss_100C_1v60
set library_corner(tt) tt_025C_1v80
set library_corner(ff) ff_n40C_1v95
set role_of(ss) slow
set role_of(tt) typical
set role_of(ff) fast
if {![info exists library_corner($corner)]} {
  fail "unknown corner $corner"
}

# ==================================================================
# text of a hand-off SDC
# ==================================================================

# A hand-off SDC must stand alone. Every command must be a plain
# constraint on plain objects, and nothing may name a file, a variable
# or a helper. Names in braces may hold any character.
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_load
  set_driving_cell set_input_transition set_timing_derate set_max_transition set_max_capacitance
  set_max_fanout set_disable_timing set_units set_operating_conditions set_wire_load_model
}
set object_commands {
  get_ports get_pins get_clocks get_cells get_nets get_lib_cells list current_design
  all_inputs all_outputs all_clocks all_registers
}
if {$reference ne ""} {
  set handle [open $sdc]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set count 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {(^|[\s\{\"\[])/[A-Za-z]} $line]} {
      fail "[file tail $sdc] names a path: [string range $line 0 80]"
    }
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    incr count
    set where "[file tail $sdc], command $count"
    regsub -all {\{[^{}]*\}} $line {{}} bare
    set command [lindex [regexp -inline {^\S+} $bare] 0]
    if {$command ni $sdc_commands} {
      fail "$where: '$command' is no plain constraint"
    }
    foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
      if {$query ni $object_commands} {
        fail "$where: '$query' is no plain object query"
      }
    }
    if {[regexp {\$|::|env\(} $bare]} {
      fail "$where names a variable: [string range $line 0 80]"
    }
  }
}

# ==================================================================
# design at the corner
# ==================================================================

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library_corner($corner).lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty $kit/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}
read_verilog $netlist
link_design $top
read_spef $spef

# The project's own constraints get what sign-off gives them: the
# built tree, the mode and the corner's role. A hand-off SDC gets
# nothing.
if {$reference eq ""} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) $role_of($corner)
} else {
  unset -nocomplain ::env(SIGNOFF_MODE) ::env(SIGNOFF_ROLE)
}
read_sdc $sdc

# ==================================================================
# worst slack
# ==================================================================

proc worst_end {side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return [lindex $worst 1]
}

set setup [worst_slack -max]
set hold  [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no constrained path in $set_name at $corner"
}
set handle [open $result w]
puts $handle [format "%s %s %.4f %.4f %s %s" $set_name $corner $setup $hold [worst_end max] [worst_end min]]
close $handle
puts [format "sdc_readback: %s at %s, %s, setup %+.4f ns, hold %+.4f ns" $set_name $library_corner($corner) [file tail $sdc] $setup $hold]

# ==================================================================
# against the project's constraints
# ==================================================================

if {$reference eq ""} {
  exit 0
}
set handle [open $reference]
lassign [split [string trim [read $handle]]] flow_set flow_corner flow_setup flow_hold
close $handle
if {$flow_set ne $set_name || $flow_corner ne $corner} {
  fail "[file tail $reference] holds $flow_set at $flow_corner"
}
set status passed
foreach {name own flow} [list setup $setup $flow_setup hold $hold $flow_hold] {
  if {abs($own - $flow) > $limit} {
    set status FAIL
  }
}
puts [format "sdc_readback: %-9s %-12s setup %+.4f against %+.4f, hold %+.4f against %+.4f ns, %s" \
  $set_name $library_corner($corner) $setup $flow_setup $hold $flow_hold $status]
exit [expr {$status eq "passed" ? 0 : 1}]
