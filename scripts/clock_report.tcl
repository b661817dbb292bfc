# ------------------------------------------------------------------
# clock_report.tcl  clock arrivals, skew, gated share and local gates
# ------------------------------------------------------------------

# Inputs from the environment: CLOCK_DESIGN (a database, or a DEF read
# over the kit's LEF), CLOCK_SPEF (optional, else wires are estimated
# from the placement), CLOCK_LIB_DIR (the SRAM timing views),
# CLOCK_SDC (the functional constraints) and CLOCK_CORNER (ss, tt or
# ff, default ss). The targets are judged at ss alone.
set design   $::env(CLOCK_DESIGN)
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set lib_dir  $::env(CLOCK_LIB_DIR)
set sdc      $::env(CLOCK_SDC)
set corner   [expr {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne "" ? $::env(CLOCK_CORNER) : "ss"}]

set failures 0
proc fail {text} {
  incr ::failures
  puts "clock_report: FAIL $text"
}

foreach file [concat $design $sdc $spef] {
  if {![file readable $file]} {
    puts "clock_report: FAIL $file is missing"
    exit 1
  }
}

set library_corner(ss) ss_100C_1v60
set library_corner(tt) tt_025C_1v80
set library_corner(ff) ff_n40C_1v95
if {![info exists library_corner($corner)]} {
  puts "clock_report: FAIL unknown corner $corner"
  exit 1
}
set judged [expr {$corner eq "ss"}]

# Estimates follow the slow corner's rules only
if {!$judged && $spef eq ""} {
  puts "clock_report: FAIL the $corner corner needs extracted parasitics"
  exit 1
}

# ==================================================================
# design at the corner
# ==================================================================

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram_masters {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
}

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
  foreach master $sram_masters {
    read_lef $kit/sky130_sram_macros/lef/$master.lef
  }
  read_def $design
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library_corner($corner).lib
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

set ::clock_tree_built 1
read_sdc $sdc

# Estimates use the flow's wire settings and its timing hook, which
# points the estimate at the slow corner's extraction rules.
if {$spef ne ""} {
  read_spef $spef
  set wires "extracted ([file tail $spef])"
} else {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock  -layer met4
  set ::rc_rules(ss) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
    if {[info commands hook_timing] ne ""} {
      hook_timing
    }
  }
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

# ==================================================================
# clock sinks and their root
# ==================================================================

# The five region gates are known by their instance names. Every other
# clock gate is a local one.
set region_gates {gate_capture gate_correlator gate_detector gate_decoder gate_transmit}

# Walks back from a clock net through buffers, inverters and clock
# gates to the input port, and gives the region gate and the nearest
# local gate on the way.
set buffer_pattern {^sky130_fd_sc_hd__(clk)?(buf|inv|bufbuf|bufinv|dlygate|clkdlybuf|dlymetal)\w*_\d+$}
proc clock_root {net {depth 0}} {
  global root_of buffer_pattern region_gates
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root {undriven "" ""}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list [$bterm getName] "" ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || $depth >= 64} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
      set input [[$inst findITerm CLK] getNet]
      set gate  [regsub {\.u_cell$} [$inst getName] ""]
    } elseif {[regexp $buffer_pattern $master]} {
      set input [[$inst findITerm A] getNet]
      set gate  ""
    } else {
      set root [list "$master [$inst getName]" "" ""]
      continue
    }
    if {$input eq "NULL"} {
      set root [list "open input of [$inst getName]" "" ""]
      continue
    }
    lassign [clock_root $input [expr {$depth + 1}]] port region local
    if {$gate in $region_gates} {
      set region $gate
    } elseif {$gate ne ""} {
      set local $gate
    }
    set root [list $port $region $local]
  }
  set root_of($net) $root
  return $root
}

set block [ord::get_db_block]
set flops {}
set srams {}
set gates {}
set other 0
set local_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[string match sky130_fd_sc_hd__sdlclkp_* $name]} {
    lappend gates $inst
    set gate [regsub {\.u_cell$} [$inst getName] ""]
    if {$gate ni $region_gates} {
      lappend local_gates $inst
      incr local_flops($gate) 0
      incr local_srams($gate) 0
    }
    continue
  }
  if {[$master isBlock]} {
    set pin [$inst findITerm clk0]
  } elseif {[regexp {^sky130_fd_sc_hd__(s?df|s?edf|dl[xr])\w*_\d+$} $name]} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$inst findITerm GATE]
    }
  } else {
    continue
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    fail "[$inst getName] has no clock net"
    continue
  }
  lassign [clock_root [$pin getNet]] port gate local
  if {$local ne ""} {
    if {[$master isBlock]} {
      incr local_srams($local)
    } else {
      incr local_flops($local)
    }
  }
  if {$port ne "clk_core"} {
    if {$port ni {clk_fe clk_host}} {
      incr other
      if {$other <= 5} {
        puts "clock_report: note [$inst getName] is clocked from $port"
      }
    }
    continue
  }
  if {[$master isBlock]} {
    lappend srams [list $inst $pin $gate $local]
  } else {
    lappend flops [list $inst $pin $gate $local]
  }
}

# ==================================================================
# arrivals
# ==================================================================

# The timer's pins of every clock input, by their database terminal
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0]] {
  set sta_pin([sta::sta_to_db_pin $pin]) $pin
}

proc arrival {iterm which} {
  global sta_pin
  if {![info exists sta_pin($iterm)]} {
    fail "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return 0.0
  }
  # An unclocked pin reads inf, which Tcl takes for a number
  set value [get_property $sta_pin($iterm) arrival_${which}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return 0.0
  }
  return $value
}

set latest  ""
set earliest ""
foreach sink [concat $flops $srams] {
  lassign $sink inst pin
  set value [arrival $pin max]
  set sink_arrival($inst) $value
  if {$latest eq "" || $value > [lindex $latest 0]} {
    set latest [list $value [string map {\\ ""} [$inst getName]]]
  }
  if {$earliest eq "" || $value < [lindex $earliest 0]} {
    set earliest [list $value [string map {\\ ""} [$inst getName]]]
  }
}

# ==================================================================
# figures against the targets
# ==================================================================

# Away from ss a row shows its figure, with no target or verdict
set rows {}
proc row {figure measured target pass} {
  global rows failures judged
  if {!$judged} {
    lappend rows [list $figure $measured "" ""]
    return
  }
  if {!$pass} {
    incr failures
  }
  lappend rows [list $figure $measured $target [expr {$pass ? "PASS" : "FAIL"}]]
}

# A gate passes when both its early and its late arrival lie in the window
foreach name {gate_capture gate_correlator gate_detector gate_decoder gate_transmit} {
  set inst [$block findInst $name.u_cell]
  if {$inst eq "NULL"} {
    if {!$judged} {
      fail "$name is missing"
    }
    row "Arrival at $name" "missing" "1.20 to 1.60 ns" 0
    set gate_arrival($name) {}
    continue
  }
  set pin   [$inst findITerm CLK]
  set early [arrival $pin min]
  set late  [arrival $pin max]
  set gate_arrival($name) [list $early $late]
  row "Arrival at $name" [format "%.2f to %.2f ns" $early $late] "1.20 to 1.60 ns" \
    [expr {$early >= 1.2 && $late <= 1.6}]
}

# Budgets of the compact outline: the earliest gate against 1.25 ns and
# the latest gate plus the decoder's tree to survivor 1's read registers
# against 3.45 ns. On estimated wires the gates read 0.023 to 0.046 ns
# earlier than extracted, and the regions' latest sinks between 0.089 ns
# later and 0.012 ns earlier (releases 3.0 and 4.0). The clock stage is
# therefore held to 1.23 ns at the gates and 3.438 ns at the sinks.
set gate_early ""
set gate_late  ""
foreach name [array names gate_arrival] {
  if {[llength $gate_arrival($name)] == 2} {
    lassign $gate_arrival($name) early late
    set gate_early [expr {$gate_early eq "" ? $early : min($gate_early, $early)}]
    set gate_late  [expr {$gate_late  eq "" ? $late  : max($gate_late,  $late)}]
  }
}
set survivor_pins [get_pins -quiet u_decoder.u_survivor1.u_macro/dout0*]
set read_latest ""
if {[llength $survivor_pins] && [llength $gate_arrival(gate_decoder)] == 2} {
  foreach endpoint [get_fanout -from $survivor_pins -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "direction == input && is_clock"] {
      set value [get_property $clock_pin arrival_max_rise]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        set read_latest [expr {$read_latest eq "" ? $value : max($read_latest, $value)}]
      }
    }
  }
}
if {$gate_early eq "" || $read_latest eq ""} {
  fail "no gate arrivals or no read registers of survivor 1 for the budgets"
} else {
  set far_branch [expr {$gate_late + $read_latest - [lindex $gate_arrival(gate_decoder) 1]}]
  if {$spef eq ""} {
    set budgets [list \
      [list "Earliest gate" [format "%.2f ns" $gate_early] "at least 1.23 ns" [expr {$gate_early >= 1.23}]] \
      [list "Latest gate, far branch" [format "%.2f ns" $far_branch] "at most 3.438 ns" [expr {$far_branch <= 3.438}]]]
  } else {
    set budgets [list \
      [list "Earliest gate" [format "%.2f ns" $gate_early] "at least 1.25 ns" [expr {$gate_early >= 1.25}]] \
      [list "Latest gate, far branch" [format "%.2f ns" $far_branch] "at most 3.45 ns" [expr {$far_branch <= 3.45}]]]
  }
  foreach budget $budgets {
    lassign $budget figure measured target pass
    row $figure $measured $target $pass
  }
}

# A local gate has no arrival window of its own. Its sinks count in the
# insertion delay and skew.
foreach inst $local_gates {
  set name [regsub {\.u_cell$} [$inst getName] ""]
  set pin  [$inst findITerm CLK]
  if {[$pin getNet] eq "NULL"} {
    fail "$name has no clock net"
    set local_root($name) {none "" ""}
  } else {
    set local_root($name) [clock_root [$pin getNet]]
  }
  set local_arrival($name) [list [arrival $pin min] [arrival $pin max]]
}

set sink_count [expr {[llength $flops] + [llength $srams]}]
if {$sink_count == 0} {
  fail "no clk_core flops or SRAM clocks found"
  set latest   {0.0 none}
  set earliest {0.0 none}
}
# The chip's budget is 3.5 ns, which the block shares with the MCU,
# and the block holds 3.45 ns of it.
if {$spef eq ""} {
  row "Insertion delay" [format "%.3f ns" [lindex $latest 0]] "at most 3.438 ns" [expr {[lindex $latest 0] <= 3.438}]
} else {
  row "Insertion delay" [format "%.3f ns" [lindex $latest 0]] "at most 3.45 ns" [expr {[lindex $latest 0] <= 3.45}]
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
row "Skew" [format "%.2f ns" $skew] "at most 0.60 ns" [expr {$skew <= 0.6}]

# Flops behind a local gate below a region gate count for that region
set gated 0
foreach name $region_gates {
  set behind($name) 0
}
foreach sink $flops {
  set gate [lindex $sink 2]
  if {$gate in $region_gates} {
    incr gated
    incr behind($gate)
  }
}
set share [expr {[llength $flops] ? 100.0 * $gated / [llength $flops] : 0.0}]
row "Flops behind a region gate" [format "%.1f %%" $share] "at least 85 %" [expr {$share >= 85.0}]

# Insertion by region, ungated flops last
foreach sink $flops {
  lassign $sink inst pin gate
  set region [expr {$gate eq "" ? "ungated" : $gate}]
  lappend region_arrivals($region) $sink_arrival($inst)
}

# ==================================================================
# table
# ==================================================================

set rule [string repeat - 78]
puts ""
puts $rule
puts "clk_core at $library_corner($corner) with OCV derates, wires $wires"
puts "design [file tail $design]"
if {!$judged} {
  puts "targets are judged at $library_corner(ss) only"
}
puts $rule
puts [format "%-30s %-18s %-18s %s" Figure Measured Target Result]
puts $rule
foreach item $rows {
  puts [string trimright [format "%-30s %-18s %-18s %s" {*}$item]]
}
puts $rule
puts [format "Sinks            %d flops and %d SRAM clocks, %d flops behind a region gate" \
  [llength $flops] [llength $srams] $gated]
puts "Flops by gate    [join [lmap name $region_gates {format "%s %d" [string range $name 5 end] $behind($name)}] {, }]"
foreach clock {clk_core clk_fe clk_host} {
  set local_count($clock) 0
  set local_total($clock) 0
}
foreach name [array names local_root] {
  set clock [lindex $local_root($name) 0]
  incr local_count($clock)
  incr local_total($clock) $local_flops($name)
}
puts "Local gates      [join [lmap clock [lsort [array names local_count]] {format "%s %d" $clock $local_count($clock)}] {, }]"
puts "Flops behind     [join [lmap clock [lsort [array names local_total]] {format "%s %d" $clock $local_total($clock)}] {, }]"
puts [format "Latest sink      %.3f ns  %s" {*}$latest]
puts [format "Earliest sink    %.3f ns  %s" {*}$earliest]
puts "Sink arrivals are late (max) arrivals of the rising edge, skew is"
puts "their spread, and a gate is given with its early and late arrival."
puts "Flops behind are those behind a local gate, by the gate's clock."
puts $rule

# ==================================================================
# regions and SRAM clock pins
# ==================================================================

puts [format "%-18s %-18s %7s %9s %10s %10s" Region "Gate arrival" Flops Share "Least" "Most"]
puts $rule
foreach region [concat $region_gates ungated] {
  set gate_text ""
  if {[info exists gate_arrival($region)] && [llength $gate_arrival($region)] == 2} {
    set gate_text [format "%.3f to %.3f ns" {*}$gate_arrival($region)]
  }
  set values [expr {[info exists region_arrivals($region)] ? $region_arrivals($region) : {}}]
  set count  [llength $values]
  set shown  [expr {$count ? [format "%7.3f ns %7.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] : ""}]
  puts [string trimright [format "%-18s %-18s %7d %8.1f%% %s" [regsub {^gate_} $region ""] $gate_text $count \
    [expr {[llength $flops] ? 100.0 * $count / [llength $flops] : 0.0}] $shown]]
}
puts $rule
puts [format "%-44s %-18s %10s" "SRAM clock pin" Region Arrival]
puts $rule
set lines {}
foreach sink $srams {
  lassign $sink inst pin gate
  lappend lines [format "%-44s %-18s %7.3f ns" "[$inst getName]/[[$pin getMTerm] getName]" \
    [expr {$gate eq "" ? "ungated" : [regsub {^gate_} $gate ""]}] $sink_arrival($inst)]
}
puts [join [lsort $lines] \n]
puts $rule
puts "Least and most are the region's earliest and latest flop arrivals."
puts $rule

# ==================================================================
# local gates
# ==================================================================

puts [format "%-12s %-18s %6s %6s  %s" Tree "Gate arrival" Flops SRAMs "Local gate"]
puts $rule
set lines {}
foreach name [array names local_root] {
  lassign $local_root($name) clock region
  if {$clock eq "clk_core"} {
    set clock [expr {$region eq "" ? "ungated" : [regsub {^gate_} $region ""]}]
  }
  lappend lines [format "%-12s %-18s %6d %6d  %s" $clock [format "%.3f to %.3f ns" {*}$local_arrival($name)] \
    $local_flops($name) $local_srams($name) [string map {\\ ""} $name]]
}
if {[llength $lines]} {
  puts [join [lsort $lines] \n]
} else {
  puts "no local gates"
}
puts $rule
puts "The tree is a clk_core gate's region, or ungated, or the gate's clock."
puts $rule

# ==================================================================
# named sinks beside the flops of their leaf
# ==================================================================

# CLOCK_SINKS names flops, such as those that an ECO hangs on a leaf,
# whose arrival is given next to the other flops of the same leaf net.
if {[info exists ::env(CLOCK_SINKS)] && [llength $::env(CLOCK_SINKS)]} {
  puts [format "%-28s %-10s %-22s %s" Sink Arrival "Leaf flops" "Leaf net"]
  puts $rule
  set block [ord::get_db_block]
  foreach name $::env(CLOCK_SINKS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![info exists sink_arrival($inst)]} {
      fail "$name is no clock sink of the design"
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set others {}
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [info exists sink_arrival($other)]} {
        lappend others $sink_arrival($other)
      }
    }
    set range [expr {[llength $others] ? [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]] : "none"}]
    puts [format "%-28s %-10s %-22s %s" $name [format "%.3f ns" $sink_arrival($inst)] $range [$net getName]]
  }
  puts $rule
}

if {$failures} {
  puts "clock_report: $failures failed"
  exit 1
}
puts "clock_report: passed"
exit 0
