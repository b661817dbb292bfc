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

  # Diodes start at the net's driver, where the rows are, or beside
  # the listed pin where a port drives the net.
  lassign [$inst getLocation] x y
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
# clock-pin slew. Every leaf in the list of leaf_slew.tcl, whose sinks
# are over its limit at tt on the routed wires, moves to the centroid
# of its sinks.
set leaf_list [expr {[info exists ::env(LEAF_LIST)] ? $::env(LEAF_LIST) : "$build/eco/leaves.txt"}]
set listed [open $leaf_list]
set lines [split [read $listed] "\n"]
close $listed
if {![string match "# worst leaf slew *" [lindex $lines 0]]} {
  error "eco: $leaf_list does not begin with its summary line"
}

set moved_leaves {}
foreach line $lines {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s} $line -> name slew]} {
    error "eco: unreadable line in $leaf_list: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: listed leaf $name is not in the design"
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lassign [[$sink getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
      }
    }
  }
  if {$sinks == 0} {
    error "eco: listed leaf $name drives no sink"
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
  lappend moved_leaves [format "%s %.4f ns at tt from (%.1f, %.1f)" $name $slew [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}]]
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
