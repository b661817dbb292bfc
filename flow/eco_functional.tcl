# ------------------------------------------------------------------
# eco_functional.tcl  functional patch on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set start   $::env(ECO_START)
set patch   $::env(ECO_PATCH)
set reports $::env(ECO_OUTPUT)

read_db $start
set ::clock_tree_built 1
load_timing
foreach corner {ss ff} {
  read_spef -corner $corner [file rootname $start].$corner.spef
}

set db    [ord::get_db]
set block [ord::get_db_block]
set fill_masters {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}

# ==================================================================
# edits of the patch
# ==================================================================

set touched   [dict create]
set new_cells {}
set registers {}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_cell {name master} {
  global db block new_cells
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $cell
}

# A new register is the scan twin of the synthesized flop
proc eco_register {name master sibling} {
  global db block new_cells registers
  set scan_master [string map {__df __sdf} $master]
  set cell [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  lappend new_cells $cell
  lappend registers [list $cell [find_inst $sibling]]
}

proc eco_connect {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  touch [find_net $net]
}

proc eco_move_loads {from to} {
  set source [find_net $from]
  set target [find_net $to]
  if {[llength [$source getBTerms]] > 0} {
    error "eco: $from reaches a port"
  }
  foreach iterm [$source getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  touch $source
  touch $target
}

proc eco_reconnect {name pin net} {
  eco_connect $name $pin $net
}

proc eco_remove {name} {
  global block removed
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}

# ==================================================================
# patch
# ==================================================================

# Every cell of the routed database keeps its place; only the new
# cells are legalized, into the room that the fill leaves.
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

set removed 0
source $patch

# Clock, reset and scan link of each new register come from its
# sibling, and the register joins the chain just ahead of it.
foreach pair $registers {
  lassign $pair cell sibling
  foreach pin {CLK RESET_B SET_B SCE} {
    set from [$sibling findITerm $pin]
    if {$from ne "NULL" && [$from getNet] ne "NULL"} {
      [$cell findITerm $pin] connect [$from getNet]
      touch [$from getNet]
    }
  }
  set link [[$sibling findITerm SCD] getNet]
  [$sibling findITerm SCD] disconnect
  [$cell findITerm SCD] connect $link
  [$sibling findITerm SCD] connect [[$cell findITerm Q] getNet]
  touch $link
  lassign [$sibling getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts "eco: register [$cell getName] joins the chain ahead of [$sibling getName]"
}

# Chain lengths after the new registers, for the scan shift check:
# from each scan input, through buffers and inverters, to the next
# scan pin, until the scan output
proc scan_successors {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [$iterm getInst]
      } elseif {[regexp {__(buf|clkbuf|dlygate\w*|clkdlybuf\w*|inv|clkinv)_\d+$} [$master getName]] && [$iterm isInputSignal]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

proc chain_lengths {} {
  global block
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        break
      }
      incr length
      set net [[[lindex $next 0] findITerm Q] getNet]
    }
    lappend lengths $length
  }
  return $lengths
}

puts "scan: chain lengths [chain_lengths]"

# Nets that lost every pin go too
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# ==================================================================
# placement of the new cells
# ==================================================================

# Each new cell starts at the mean place of the placed cells on its
# nets, leaving out wide nets; cells that see only new cells follow
# in a second pass.
proc mean_place {cell} {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [$inst getPlacementStatus] ne "NONE"} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

for {set pass 0} {$pass < 3} {incr pass} {
  foreach cell $new_cells {
    if {[$cell getPlacementStatus] ne "NONE"} {
      continue
    }
    set place [mean_place $cell]
    if {$place ne ""} {
      $cell setLocation {*}$place
      $cell setPlacementStatus PLACED
    }
  }
}
foreach cell $new_cells {
  if {[$cell getPlacementStatus] eq "NONE"} {
    error "eco: no place for [$cell getName]"
  }
}

# Control's cells stand in the clock hub's fence, and so do its new
# cells, which the legalizer would otherwise take out of it.
set hub [$block findGroup hub]
proc join_hub {cells} {
  global hub
  foreach cell $cells {
    if {$hub ne "NULL" && [string match u_control.* [$cell getName]] && [$cell getGroup] eq "NULL"} {
      $hub addInst $cell
    }
  }
}
join_hub $new_cells

# A few rounds of moving each new cell to the mean place of its
# neighbours, new ones included, and legalizing again pull the new
# logic together.
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
for {set round 0} {$round < 4} {incr round} {
  foreach cell $new_cells {
    set place [mean_place $cell]
    if {$place ne "" && [string match *_cell* [$cell getName]]} {
      $cell setLocation {*}$place
    }
  }
  detailed_placement
}

# ==================================================================
# repair of the new logic
# ==================================================================

# Only new cells are sized and only touched nets buffered. The other
# cells keep their masters, since a larger one would not fit its site.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# The margin covers what routing adds to the placement's estimate
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.5 -skip_pin_swap
repair_timing -hold -hold_margin 0.05

# Repair cells join the fence of the cells that drive them
set repaired {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  lappend repaired $inst
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$hub ne "NULL" && $driver ne "NULL" && [$inst getGroup] eq "NULL" && [[$driver getInst] getGroup] eq $hub} {
        $hub addInst $inst
      }
    }
  }
}
puts [format "eco: repair added %d cells" [llength $repaired]]
set new_cells [concat $new_cells $repaired]
detailed_placement
foreach object $held {
  $object setDoNotTouch 0
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
puts [format "eco: %d cells added, %d removed, %d nets touched" [llength $new_cells] $removed [dict size $touched]]
global_route -end_incremental

# ==================================================================
# routing of the touched nets
# ==================================================================

detailed_route \
  -bottom_routing_layer met1 \
  -top_routing_layer met4 \
  -output_drc $reports/drc.rpt \
  -verbose 1
check_antennas -report_file $reports/antenna.rpt

# ==================================================================
# fill and outputs
# ==================================================================

filler_placement $fill_masters
global_connect
check_placement -verbose

write_db  $reports/$top.odb
write_def $reports/$top.def
write_verilog -remove_cells $fill_masters $reports/$top.v

foreach corner {ss ff} {
  extract_parasitics -ext_model_file $rc_rules($corner)
  write_spef $reports/$top.$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $reports/$top.$corner.spef
}
puts "eco final:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/worst_paths.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format end > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -through [get_nets $::env(ECO_PREFIX)_*] -scenes ss -path_delay max -group_path_count 10 -format end \
  > $reports/new_paths.rpt
report_checks -through [get_nets $::env(ECO_PREFIX)_*] -scenes ff -path_delay min -group_path_count 10 -format end \
  >> $reports/new_paths.rpt
