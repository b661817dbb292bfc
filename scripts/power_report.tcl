# ------------------------------------------------------------------
# power_report.tcl  power of the final netlist from a run's activity
# ------------------------------------------------------------------

set top      fellhorn_mdm
set netlist  $::env(POWER_NETLIST)
set spef     $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set run      $::env(POWER_RUN)
set sdc      [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : ""}]
set scope    fellhorn_mdm_tb/dut

set_thread_count $::env(FLOW_THREADS)

# Without a SPEF the wires are estimated from the placement of the
# database or DEF that POWER_DESIGN names, which the netlist was
# written from.
set design ""
if {$spef eq ""} {
  if {![info exists ::env(POWER_DESIGN)] || $::env(POWER_DESIGN) eq ""} {
    puts "power_report: FAIL neither POWER_SPEF nor POWER_DESIGN names the wires"
    exit 1
  }
  set design $::env(POWER_DESIGN)
}

# The constraints are a grade's file, which is named by its grade
if {$sdc eq ""} {
  puts "power_report: FAIL POWER_SDC names no grade's constraints"
  exit 1
}
set grade [file rootname [file tail $sdc]]

foreach file [list $netlist [expr {$spef ne "" ? $spef : $design}] $activity $sdc] {
  if {![file readable $file]} {
    puts "power_report: FAIL $file is missing"
    exit 1
  }
}

# ==================================================================
# design at the typical corner
# ==================================================================

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty $kit/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}
if {$spef ne ""} {
  read_verilog $netlist
  link_design $top
  read_spef $spef
  set wires [file tail $spef]
} elseif {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
  foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_lef $kit/sky130_sram_macros/lef/$master.lef
  }
  read_def $design
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) typical
read_sdc $sdc
set core_period [get_property [get_clocks clk_core] period]

# ==================================================================
# wires estimated from the placement
# ==================================================================

# The estimate takes the flow's wire layers and its timing hook. The
# hook reads the slow corner's rules from rc_rules(ss), where the
# typical rules are put instead, because the typical SPEF of the
# hand-off is extracted with them.
if {$spef eq ""} {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock  -layer met4
  set ::rc_rules(ss) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
  }
  if {[info commands hook_timing] eq ""} {
    puts "power_report: FAIL no timing hook to point the estimate at the typical rules"
    exit 1
  }
  hook_timing
  estimate_parasitics -placement
  set wires "estimated from the placement of [file tail $design]"
}

# ==================================================================
# activity
# ==================================================================

# The simulator writes the activity of each net of the flat netlist,
# while the timer takes activity at pins only and reads no more than
# the ports and the SRAM pins from the file. Each net's figures are
# therefore given to every pin on it. A net that is unknown for the
# whole run never toggles.
read_saif -scope $scope $activity

set handle [open $activity]
set lines [split [read $handle] \n]
close $handle
set duration ""
set unit ""
set path {}
set entries {}
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration] || [regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> step unit]} {
    continue
  }
  if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend path $name
  } elseif {$line eq "(NET"} {
    lappend path NET
  } elseif {$line eq ")"} {
    set path [lrange $path 0 end-1]
  } elseif {$path eq [concat [split $scope /] NET]
            && [regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)} $line -> name t0 t1 tx tc]} {
    lappend entries [list [regsub -all {\\(.)} $name {\1}] $t0 $t1 $tc]
  }
}
set seconds_of {ps 1e-12 ns 1e-9 us 1e-6 fs 1e-15}
if {$duration eq "" || ![dict exists $seconds_of $unit] || ![llength $entries]} {
  puts "power_report: FAIL $activity has no duration, time unit or nets under $scope"
  exit 1
}
set run_ns [expr {$duration * $step * [dict get $seconds_of $unit] * 1e9}]

# The run must have clocked clk_core at the constraints' period, so
# that a grade's power comes from its own testbench run
set core_toggles [lsearch -inline -index 0 $entries clk_core]
if {![llength $core_toggles] || [lindex $core_toggles 3] == 0} {
  puts "power_report: FAIL clk_core does not toggle in $activity"
  exit 1
}
set run_period [expr {2.0 * $run_ns / [lindex $core_toggles 3]}]
if {abs($run_period - $core_period) > 0.005 * $core_period} {
  puts [format "power_report: FAIL the run clocks clk_core at %.3f ns, the %s grade's constraints at %.3f ns" \
    $run_period $grade $core_period]
  exit 1
}

foreach net [get_nets *] {
  set net_of([get_full_name $net]) $net
}
set missing 0
foreach entry $entries {
  lassign $entry name t0 t1 tc
  if {![info exists net_of($name)]} {
    incr missing
    continue
  }
  set pins [get_pins -quiet -of_objects $net_of($name)]
  if {![llength $pins]} {
    continue
  }
  set known [expr {$t0 + $t1}]
  set duty  [expr {$known > 0 ? double($t1) / $known : 0.5}]
  set_power_activity -pins $pins -density [expr {$tc / $run_ns}] -duty $duty
}
if {$missing > 0.01 * [llength $entries]} {
  puts "power_report: FAIL $missing of [llength $entries] nets of the activity are not in the netlist"
  exit 1
}

with_output_to_variable annotation { report_activity_annotation }
puts $annotation

# The share of pins whose activity the run gave, clock pins included
set annotated 0
set total 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S.*\S)\s+(\d+)\s*$} $line -> source count]} {
    if {[string match -nocase *unannotated* $source]} {
      incr total $count
    } elseif {![string match -nocase *total* $source]} {
      incr annotated $count
      incr total $count
    }
  }
}
if {$total == 0} {
  puts "power_report: FAIL no activity annotation counted"
  exit 1
}

# ==================================================================
# power by group and by macro
# ==================================================================

with_output_to_variable report { report_power -digits 4 }
puts $report
set groups {}
foreach line [split $report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage sum]} {
    lappend groups [list $group $internal $switching $leakage $sum]
  }
}
if {[llength $groups] != 6} {
  puts "power_report: FAIL the power report has [llength $groups] of its six group lines"
  exit 1
}

set srams [get_cells -filter "ref_name =~ sky130_sram_*"]
if {[llength $srams] != 6} {
  puts "power_report: FAIL [llength $srams] SRAMs found, 6 expected"
  exit 1
}
with_output_to_variable macro_report { report_power -instances $srams -digits 4 }

# ==================================================================
# report
# ==================================================================

proc mw {watts} {
  format "%10.3f" [expr {$watts * 1e3}]
}

set rule [string repeat - 78]
puts $rule
puts [format "Power of %s at tt_025C_1v80, activity of the testbench run '%s', %s grade at clk_core %.3f ns" \
  $top $run $grade $core_period]
puts "netlist [file tail $netlist], wires $wires, activity [file tail $activity]"
puts [format "pins with activity from the run: %d of %d (%.1f %%)" $annotated $total [expr {100.0 * $annotated / $total}]]
puts $rule
puts [format "%-16s %10s %10s %10s %10s" Group Internal Switching Leakage Total]
puts [format "%-16s %10s %10s %10s %10s" "" mW mW mW mW]
puts $rule
foreach item $groups {
  lassign $item group internal switching leakage sum
  puts [format "%-16s %s %s %s %s" $group [mw $internal] [mw $switching] [mw $leakage] [mw $sum]]
}
puts $rule
puts "SRAMs, from their typical views (W)"
puts [string trimright $macro_report]
puts $rule
