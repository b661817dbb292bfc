# ------------------------------------------------------------------
# power_breakdown.tcl  power by clock tree and by unit
# ------------------------------------------------------------------

proc fail {message} {
  puts "power_breakdown: FAIL $message"
  exit 1
}

if {![info exists ::env(POWER_BREAKDOWN)]} {
  fail "POWER_BREAKDOWN names no output file"
}
set output $::env(POWER_BREAKDOWN)

# The power report sets up the design and the activity and leaves its
# group lines in groups, so that the breakdown is read from the same
# session as the figures that it must add up to.
source [file join [file dirname [info script]] power_report.tcl]

set regions {capture correlator detector decoder transmit}
set units   {u_frontend u_capture u_correlator u_detector u_decoder u_transmit u_control u_host_bridge}
set trees   [concat trunk free $regions clk_host clk_fe none]

# ==================================================================
# cells and their power
# ==================================================================

set scene [sta::cmd_scene]
set cells {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![info exists kind_of($master)]} {
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
      set kind_of($master) macro
    } elseif {[get_property $inst is_clock_gate]} {
      set kind_of($master) gate
    } elseif {[get_property $inst is_sequential]} {
      set kind_of($master) flop
    } else {
      set kind_of($master) logic
    }
  }
  set kind($name) $kind_of($master)
  set power($name) [sta::instance_power $inst $scene]
  lappend cells $name
}

# ==================================================================
# connectivity
# ==================================================================

# Instance names are flat and hold no slash, so a pin's instance is
# the part of its name before the last one.
foreach net [get_nets *] {
  set net_name [get_full_name $net]
  set loads($net_name) {}
  set drivers($net_name) {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set pin_name [get_full_name $pin]
    set inst [string range $pin_name 0 [string last / $pin_name]-1]
    if {[get_property $pin direction] eq "input"} {
      lappend loads($net_name) $pin_name
      lappend fanin_nets($inst) $net_name
    } else {
      lappend drivers($net_name) $inst
      lappend fanout_nets($inst) $net_name
    }
  }
}

# ==================================================================
# clock trees
# ==================================================================

# Each clock is followed from its port through buffers, inverters,
# delay cells and gates to the register and SRAM clock pins. A
# regional gate starts its region's tree and clock_free the ungated
# tree of clk_core. Any other gate is a local gate, which stays with
# its cells in the tree that it hangs on. The gate and its cells are
# also counted as local, and the logic that they drive is not.
set queue {}
foreach {port tree} {clk_core trunk clk_host clk_host clk_fe clk_fe} {
  set net [get_nets -quiet -of_objects [get_ports -quiet $port]]
  if {![llength $net]} {
    fail "no net on the clock port $port"
  }
  lappend queue [list [get_full_name $net] $tree 0]
}

while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net tree local
  foreach pin_name $loads($net) {
    set inst [string range $pin_name 0 [string last / $pin_name]-1]
    set next_tree $tree
    set next_local $local
    switch $kind($inst) {
      macro - flop {
        if {![get_property [get_pins $pin_name] is_register_clock]} {
          continue
        }
        if {[info exists tree_of($inst)] && $tree_of($inst) ne $tree} {
          fail "$inst has clock pins on the $tree_of($inst) and $tree trees"
        }
        set tree_of($inst) $tree
        set local_of($inst) $local
        continue
      }
      gate {
        if {![get_property [get_pins $pin_name] is_clock]} {
          continue
        }
        if {[regexp {^gate_(\w+)\.u_cell$} $inst -> region] && $region in $regions} {
          if {$tree ne "trunk"} {
            fail "regional gate $inst hangs on the $tree tree, not on the trunk"
          }
          set next_tree $region
          set found($inst) 1
        } else {
          set next_local 1
        }
      }
      default {
        if {[string match clock_free* $inst]} {
          if {$tree ne "trunk"} {
            fail "$inst hangs on the $tree tree, not on the trunk"
          }
          set next_tree free
          set found(clock_free) 1
        }
      }
    }
    if {[info exists clock_cell($inst)]} {
      if {$tree_of($inst) ne $next_tree} {
        fail "$inst is on the $tree_of($inst) and $next_tree trees"
      }
      continue
    }
    set clock_cell($inst) 1
    set tree_of($inst) $next_tree
    set local_of($inst) $next_local
    if {[info exists fanout_nets($inst)]} {
      foreach out_net $fanout_nets($inst) {
        lappend queue [list $out_net $next_tree $next_local]
      }
    }
  }
}

# The five regional gates and clock_free must all hang on the trunk
foreach region $regions {
  if {![info exists found(gate_$region.u_cell)]} {
    fail "regional gate gate_$region.u_cell is missing or not driven by the clk_core trunk"
  }
}
if {![info exists found(clock_free)]} {
  fail "the ungated tree's buffer clock_free is missing or not driven by the clk_core trunk"
}

# ==================================================================
# cells behind each local gate
# ==================================================================

# Each local gate is followed again on its own, from its output
# through buffers and delay cells to the flops and SRAMs that it
# clocks. These cells are found apart from the Local column, so that
# the two can be checked against each other. A gate below another
# gate is followed from its own output, and the cells below it are
# counted with it alone.
set local_gates {}
foreach inst [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  set name [get_full_name $inst]
  if {[regexp {^gate_(\w+)\.u_cell$} $name -> region] && $region in $regions} {
    continue
  }
  lappend local_gates $name
}

foreach gate $local_gates {
  if {![info exists tree_of($gate)]} {
    fail "local gate $gate hangs on no clock tree"
  }
  set gate_of($gate) $gate
  set pending [expr {[info exists fanout_nets($gate)] ? $fanout_nets($gate) : {}}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin_name $loads($net) {
      set inst [string range $pin_name 0 [string last / $pin_name]-1]
      switch $kind($inst) {
        macro - flop {
          if {![get_property [get_pins $pin_name] is_register_clock]} {
            continue
          }
        }
        gate {
          continue
        }
      }
      if {[info exists gate_of($inst)]} {
        if {$gate_of($inst) ne $gate} {
          fail "$inst is behind the local gates $gate_of($inst) and $gate"
        }
        continue
      }
      set gate_of($inst) $gate
      if {$kind($inst) eq "logic" && [info exists fanout_nets($inst)]} {
        lappend pending {*}$fanout_nets($inst)
      }
    }
  }
}

# ==================================================================
# logic by nearest register
# ==================================================================

proc unit_of {name} {
  set prefix [lindex [split $name .] 0]
  if {$prefix in $::units} {
    return $prefix
  }
  if {[info exists ::clock_cell($name)]} {
    return "clock trees"
  }
  return other
}

# Logic takes the tree of the registers that drive it, found by a
# search forward from every flop and SRAM output, level by level.
# A cell keeps the registers of its nearest level only. Where these
# are on several trees, those of the cell's own unit win, and any tie
# still left goes to the first tree in the table's order.
set level {}
foreach name $cells {
  if {$kind($name) in {flop macro} && ![info exists clock_cell($name)]} {
    set tree [expr {[info exists tree_of($name)] ? $tree_of($name) : "none"}]
    set nearest($name) [list [list $tree [unit_of $name]]]
    set depth($name) 0
    lappend level $name
  }
}

set step 0
while {[llength $level]} {
  incr step
  set next {}
  foreach name $level {
    if {![info exists fanout_nets($name)]} {
      continue
    }
    foreach net $fanout_nets($name) {
      foreach pin_name $loads($net) {
        set inst [string range $pin_name 0 [string last / $pin_name]-1]
        if {$kind($inst) eq "logic" && ![info exists clock_cell($inst)] && ![info exists depth($inst)]} {
          set depth($inst) $step
          lappend next $inst
        }
      }
    }
  }
  foreach inst $next {
    set candidates {}
    foreach net $fanin_nets($inst) {
      foreach driver $drivers($net) {
        if {[info exists depth($driver)] && $depth($driver) == $step - 1} {
          lappend candidates {*}$nearest($driver)
        }
      }
    }
    set nearest($inst) [lsort -unique $candidates]
  }
  set level $next
}

set ties 0
set tie_power 0.0
foreach name $cells {
  if {$kind($name) ne "logic" || [info exists clock_cell($name)]} {
    continue
  }
  if {![info exists nearest($name)]} {
    set tree_of($name) none
    continue
  }
  set candidates $nearest($name)
  set own [lsearch -all -inline -index 1 $candidates [unit_of $name]]
  if {[llength $own]} {
    set candidates $own
  }
  set choices [lsort -unique [lmap candidate $candidates {lindex $candidate 0}]]
  foreach tree $trees {
    if {$tree in $choices} {
      set choice $tree
      break
    }
  }
  if {[llength $choices] > 1} {
    incr ties
    set tie_power [expr {$tie_power + [lindex $power($name) 3]}]
  }
  set tree_of($name) $choice
}

# ==================================================================
# sums by tree and by unit
# ==================================================================

set columns {sequential clock logic macro total local}
foreach key [concat $trees $units [list "clock trees" other]] {
  set flops($key) 0
  foreach column $columns {
    set figure($key,$column) 0.0
  }
}
foreach column $columns {
  set figure(all,$column) 0.0
}

foreach name $cells {
  set total [lindex $power($name) 3]
  if {[info exists clock_cell($name)]} {
    set column clock
  } else {
    set column [dict get {flop sequential gate sequential logic logic macro macro} $kind($name)]
  }
  set tree [expr {[info exists tree_of($name)] ? $tree_of($name) : "none"}]
  set unit [unit_of $name]
  if {$kind($name) eq "flop" && ![info exists clock_cell($name)]} {
    incr flops($tree)
    incr flops($unit)
  }
  foreach key [list $tree $unit all] {
    set figure($key,$column) [expr {$figure($key,$column) + $total}]
    set figure($key,total) [expr {$figure($key,total) + $total}]
  }
  if {[info exists local_of($name)] && $local_of($name)} {
    set figure($tree,local) [expr {$figure($tree,local) + $total}]
    set figure(all,local) [expr {$figure(all,local) + $total}]
  }
}

# ==================================================================
# sums by local gate
# ==================================================================

# The word gates of one array are summed into a row of their own, so
# gate_ingress_word stands for its 16 word slots.
set groups_found {}
foreach gate $local_gates {
  set key [regsub {\.u_cell$} $gate {}]
  set label $key
  if {[regexp {\[\d+\]} $key]} {
    set key [regsub -all {\[\d+\]} $key {[*]}]
    set label [lindex [split $key .] end]
  }
  set tree $tree_of($gate)
  if {![info exists members($key)]} {
    lappend groups_found $key
    set members($key) {}
    set label_of($key) $label
    set tree_of_group($key) $tree
    set flops_of_group($key) 0
    foreach column {sequential clock macro total} {
      set figure(group:$key,$column) 0.0
    }
  }
  if {$tree ne $tree_of_group($key)} {
    fail "the gates of $label_of($key) hang on the $tree_of_group($key) and $tree trees"
  }
  lappend members($key) $gate
  set group_of_gate($gate) $key
}

foreach column {sequential clock macro total} {
  set figure(gates,$column) 0.0
}
set flops_behind_gates 0
foreach name $cells {
  if {![info exists gate_of($name)]} {
    continue
  }
  set key $group_of_gate($gate_of($name))
  set column [dict get {flop sequential gate clock logic clock macro macro} $kind($name)]
  set total [lindex $power($name) 3]
  if {$kind($name) eq "flop"} {
    incr flops_of_group($key)
    incr flops_behind_gates
  }
  foreach item [list group:$key gates] {
    set figure($item,$column) [expr {$figure($item,$column) + $total}]
    set figure($item,total) [expr {$figure($item,total) + $total}]
  }
}

# ==================================================================
# checks against the power report
# ==================================================================

# The report's own groups, in watts, from the power report's session
foreach item $groups {
  lassign $item group internal switching leakage total
  set reported([string tolower $group]) $total
}
set report_total $reported(total)
if {$report_total <= 0} {
  fail "the power report gives no total power"
}

set checks {}
set worst 0.0
foreach {column group} {sequential sequential clock clock logic combinational macro macro total total} {
  set difference [expr {100.0 * ($figure(all,$column) - $reported($group)) / $report_total}]
  if {abs($difference) < 0.0005} {
    set difference 0.0
  }
  set worst [expr {max($worst, abs($difference))}]
  lappend checks [list $group $reported($group) $figure(all,$column) $difference]
}

set counted 0
foreach tree $trees {
  incr counted $flops($tree)
}

# The local gates' rows must add up to the Local column, tree by tree
set labels {trunk "clk_core trunk" free "clk_core ungated"}
set local_worst 0.0
set local_failure ""
foreach tree $trees {
  set summed 0.0
  foreach key $groups_found {
    if {$tree_of_group($key) eq $tree} {
      set summed [expr {$summed + $figure(group:$key,total)}]
    }
  }
  set difference [expr {abs($summed - $figure($tree,local))}]
  if {$difference > $local_worst} {
    set tree_label [expr {[dict exists $labels $tree] ? [dict get $labels $tree] : $tree}]
    set local_worst $difference
    set local_failure [format "the local gates on the %s tree add up to %.3f mW and its Local column to %.3f mW" \
      $tree_label [expr {$summed * 1e3}] [expr {$figure($tree,local) * 1e3}]]
  }
}

# Every tree below the trunk must clock some flops
foreach tree [lrange $trees 1 end-1] {
  if {$flops($tree) == 0} {
    fail "no flop on the $tree tree"
  }
}

# ==================================================================
# report
# ==================================================================

proc row {label flops values} {
  set line [format "%-16s %6s" $label $flops]
  foreach value $values {
    append line [format " %10.3f" [expr {$value * 1e3}]]
  }
  return $line
}

set wide [string repeat - 90]
set heading "%-16s %6s %10s %10s %10s %10s %10s %10s"
set lines [list $wide]
lappend lines [format "Power of %s by clock tree and unit at tt_025C_1v80, testbench run '%s', %s grade at clk_core %.3f ns" \
  $top $run $grade $core_period]
lappend lines "netlist [file tail $netlist], wires $wires, activity [file tail $activity]"
lappend lines "written by power_breakdown.tcl"
lappend lines $wide

# by clock tree
lappend lines [format $heading Tree Flops Sequential Clock Logic Macro Total Local]
lappend lines [format $heading "" "" mW mW mW mW mW mW]
lappend lines $wide
foreach tree $trees {
  set label [expr {[dict exists $labels $tree] ? [dict get $labels $tree] : $tree}]
  lappend lines [row $label $flops($tree) [lmap column $columns {set figure($tree,$column)}]]
}
lappend lines [row Total $counted [lmap column $columns {set figure(all,$column)}]]
lappend lines $wide

# by unit
lappend lines [format $heading Unit Flops Sequential Clock Logic Macro Total ""]
lappend lines [format $heading "" "" mW mW mW mW mW ""]
lappend lines $wide
foreach unit [concat $units [list "clock trees" other]] {
  lappend lines [row $unit $flops($unit) [lmap column [lrange $columns 0 end-1] {set figure($unit,$column)}]]
}
lappend lines [row Total $counted [lmap column [lrange $columns 0 end-1] {set figure(all,$column)}]]
lappend lines $wide

# by local gate
set gate_wide [string repeat - 110]
set gate_heading "%-42s %-16s %6s %10s %10s %10s %10s"
set gate_row "%-42s %-16s %6s %10.3f %10.3f %10.3f %10.3f"
lappend lines [format $gate_heading "Local gate" Tree Flops Sequential Clock Macro Total]
lappend lines [format $gate_heading "" "" "" mW mW mW mW]
lappend lines $gate_wide
if {![llength $groups_found]} {
  lappend lines "No local clock gate in the netlist"
}
foreach tree $trees {
  set keys {}
  foreach key $groups_found {
    if {$tree_of_group($key) eq $tree} {
      lappend keys $key
    }
  }
  set tree_label [expr {[dict exists $labels $tree] ? [dict get $labels $tree] : $tree}]
  foreach key [lsort $keys] {
    set label $label_of($key)
    if {[llength $members($key)] > 1} {
      append label " ([llength $members($key)])"
    }
    lappend lines [format $gate_row $label $tree_label $flops_of_group($key) \
      {*}[lmap column {sequential clock macro total} {expr {$figure(group:$key,$column) * 1e3}}]]
  }
}
if {[llength $groups_found]} {
  lappend lines [format $gate_row Total "" $flops_behind_gates \
    {*}[lmap column {sequential clock macro total} {expr {$figure(gates,$column) * 1e3}}]]
}
lappend lines $gate_wide
lappend lines "A local gate's row holds the gate, the buffers and delay cells on its output and the flops"
lappend lines "and SRAMs that it clocks. The rows of each tree add up to its Local column."
lappend lines $wide

# against the power report
lappend lines [format $heading Group "" Report Instances Difference "" "" ""]
lappend lines [format $heading "" "" mW mW "% of total" "" "" ""]
lappend lines $wide
foreach check $checks {
  lassign $check group reported_value summed difference
  lappend lines [format "%-16s %6s %10.3f %10.3f %10.3f" [string totitle $group] "" \
    [expr {$reported_value * 1e3}] [expr {$summed * 1e3}] $difference]
}
lappend lines $wide
lappend lines "Logic is counted with the tree of the nearest registers that drive it, and an SRAM"
lappend lines "with the tree of its clock pin. Local is the power behind local clock gates, which the"
lappend lines "other columns include. The row none holds logic that no register drives (port buffers,"
lappend lines "resets, scan enable) and flops or SRAMs that no clock reaches."
lappend lines [format "Logic left with nearest registers on several trees, given to the first: %d cells, %.3f mW" \
  $ties [expr {$tie_power * 1e3}]]
lappend lines $wide

set text [join [lmap line $lines {string trimright $line}] \n]
puts $text

# Local gates' rows that differ from the Local column by more than 0.5%
# of its total fail
if {$local_worst > 0.005 * $figure(all,local)} {
  fail $local_failure
}

# A breakdown that misses more than 0.5% of the total power fails
if {$worst > 0.5} {
  fail [format "the instances differ from the power report by %.2f %% of its total" $worst]
}

set handle [open $output.new w]
puts $handle $text
close $handle
file rename -force $output.new $output
puts "power_breakdown: written $output"
