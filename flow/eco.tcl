# ------------------------------------------------------------------
# eco.tcl  antenna and npc repairs on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build/route/$top.odb
set ::clock_tree_built 1
load_timing

set reports $build/eco
set_placement_padding -masters $tie_master -left 1 -right 1

# ==================================================================
# diodes by sink pin
# ==================================================================

# Sign-off's antenna check does not count a diode's own gate area,
# which the router's repair does, so a net that already has a diode can
# still break a ratio, most often the side-area ratio of a long met4
# wire into an SRAM pin that no row stands near. Each pin that the
# check of the routed layout lists gets the diodes that raise its limit
# above the ratio found, with one to spare. A diode_2 adds 0.4347 um2
# of diffusion, and the limits grow by 400 (side area) and 36 (area)
# per um2 of it, up to 22.5 um2.
set diode_master sky130_fd_sc_hd__diode_2
set diode_area   0.4347
set diode_limit  51
set slope(side)  400.0
set slope(area)  36.0

set diodes_for [dict create]
set report [open $build/eco/antenna.rpt]
set pin ""
set ratio 0.0
while {[gets $report line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    set pin [string map {\\ ""} $pin]
  } elseif {[regexp {(?:Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> ratio]} {
  } elseif {[regexp {Required ratio:\s+([0-9.]+) \((\w+)[^)]*\) \(VIOLATED\)} $line -> limit kind]} {
    set kind [expr {$kind eq "Side" ? "side" : "area"}]
    set count [expr {int(ceil(($ratio - $limit) / ($slope($kind) * $diode_area))) + 1}]
    set count [expr {min($count, $diode_limit)}]
    if {![dict exists $diodes_for $pin] || [dict get $diodes_for $pin] < $count} {
      dict set diodes_for $pin $count
    }
  }
}
close $report

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $diode_master]

# Cells that are there now stay where they are; only the new diodes
# are legalized.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
set added 0
set touched {}
foreach {pin count} $diodes_for {
  set separator [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
  if {$inst eq "NULL"} {
    puts "eco: warning, no instance for $pin"
    continue
  }
  set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
  set net [$iterm getNet]

  # Diodes start at the net's driver, where the rows are.
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      lassign [[$driver getInst] getLocation] x y
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    set name eco_antenna_${added}
    set cell [odb::dbInst_create $block $diode $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm DIODE] connect $net
    incr added
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched [$net getName]
}

# ==================================================================
# npc spacing beside and2_0
# ==================================================================

# and2_0 next to some small cells (buf_1, clkbuf_1, o21ai_0, o21ai_1)
# breaks npc.2, which only the kit's rule deck sees. and2_1 has the
# same footprint and an npc shape that passes beside them, so every
# and2_0 is swapped and its nets are routed again.
set weak   [[ord::get_db] findMaster sky130_fd_sc_hd__and2_0]
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $weak} {
    $inst swapMaster $strong
    incr swapped
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco: $swapped and2_0 cells swapped to and2_1"

# ==================================================================
# clock leaves far from their sinks
# ==================================================================

# A leaf of the planned trees is pulled halfway towards its driver, so
# a leaf whose root stands far off, as the capture region's do at the
# hub, can end 400 um from its flops, and its own wire then sets the
# clock-pin slew. Each leaf whose sinks see more than 0.225 ns at ss on
# the routed wires moves to the centroid of its sinks. On this layout
# the slew at tt is 0.65 times that at ss, so the limit keeps about
# 145 ps at tt against the 150 ps allowed.
set leaf_slew_limit 0.225
read_spef -corner ss $build/route/$top.ss.spef
set moved_leaves {}
foreach inst [$block getInsts] {
  if {![regexp {_leaf\d+$} [$inst getName]]} {
    continue
  }
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set worst 0.0
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {$worst <= $leaf_slew_limit || $sinks == 0} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {int($sum_x / $sinks)}] [expr {int($sum_y / $sinks)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend moved_leaves [format "%s %.3f ns from (%.1f, %.1f)" [$inst getName] $worst [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}]]
}
puts "eco: [llength $moved_leaves] clock leaves moved to their sinks ([join $moved_leaves ", "])"

global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts [format "eco: %d diodes on %d nets (%s)" $added [llength $touched] [join $touched ", "]]
global_route -end_incremental

# ==================================================================
# detailed route of the touched nets
# ==================================================================

detailed_route \
  -bottom_routing_layer met1 \
  -top_routing_layer met4 \
  -output_drc $reports/drc.rpt \
  -verbose 1
check_antennas -report_file $reports/antenna.rpt

write_db  $reports/$top.odb
write_def $reports/$top.def

# ==================================================================
# reports
# ==================================================================

foreach corner {ss ff} {
  extract_parasitics -ext_model_file $rc_rules($corner)
  write_spef $reports/$top.$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $reports/$top.$corner.spef
}
puts "eco:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
