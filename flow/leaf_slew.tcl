# ------------------------------------------------------------------
# leaf_slew.tcl  clock leaves over the slew limit at tt
# ------------------------------------------------------------------

set top    fellhorn_mdm
set build  $::env(BUILD_DIR)
set design $::env(LEAF_DEF)
set shift  [expr {[info exists ::env(LEAF_FAULT)] ? $::env(LEAF_FAULT) : 0}]

set_thread_count $::env(FLOW_THREADS)

proc fail {text} {
  puts "leaf_slew: FAIL $text"
  exit 1
}

set kit   $::env(PDK_ROOT)/sky130A/libs.ref
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set sram_masters {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
}

foreach file [list $design $rules $::env(SDC_FUNC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {![string is double -strict $shift] || $shift < 0} {
  fail "LEAF_FAULT must be a distance in um, not $shift"
}

# ==================================================================
# design at the typical corner
# ==================================================================

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters {
  read_liberty $build/lib/$master.lib
}
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $build/lib/sky130_fd_sc_hd.lef
foreach master $sram_masters {
  read_lef $build/lib/$master.lef
}
read_def $design

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# sinks of a leaf, their centroid and the wire distance to it
proc leaf_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isInputSignal]} {
          lappend sinks $sink
        }
      }
    }
  }
  return $sinks
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc distance {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  return [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / $::dbu}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {_leaf\d+$} [$inst getName]]} {
    lappend leaves [list [$inst getName] $inst]
  }
}
set leaves [lmap item [lsort -index 0 $leaves] {lindex $item 1}]
if {[llength $leaves] == 0} {
  fail "no planned clock leaf (*_leaf<N>) in $design"
}

# ==================================================================
# fault: one leaf pulled away from its sinks
# ==================================================================

# With LEAF_FAULT set to a distance in um, one leaf is moved that far
# from its sinks' centroid toward its driver, as the planned tree's
# pull did to the capture leaf of release 3.0, and routed again. The
# layout goes to LEAF_FAULT_DEF, for this script to measure in a
# session of its own. The leaf is the one with the most sinks among
# those that sit on their sinks and whose driver is far enough off.
if {$shift > 0} {
  set fault_def $::env(LEAF_FAULT_DEF)
  set chosen ""
  foreach inst $leaves {
    set sinks [leaf_sinks $inst]
    set driver ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
    }
    if {[llength $sinks] == 0 || $driver eq ""} {
      continue
    }
    set center [centroid $sinks]
    set reach  [distance $center [$driver getLocation]]
    set rank   [list [llength $sinks] [expr {-[distance $center [$inst getLocation]]}]]
    if {$reach < $shift} {
      continue
    }
    if {$chosen eq "" || [lindex $rank 0] > [lindex $best 0] ||
        ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] > [lindex $best 1])} {
      set chosen $inst
      set best   $rank
      set origin [$inst getLocation]
      lassign $center center_x center_y
      lassign [$driver getLocation] driver_x driver_y
      set share  [expr {$shift / $reach}]
      set target [list [expr {int($center_x + $share * ($driver_x - $center_x))}] \
                       [expr {int($center_y + $share * ($driver_y - $center_y))}]]
    }
  }
  if {$chosen eq ""} {
    fail "no leaf has its driver $shift um or more from its sinks"
  }

  # Only the moved leaf is legalized, and only its nets are routed.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_routing_layers -signal met1-met4 -clock met1-met4
  global_route -start_incremental
  $chosen setPlacementStatus PLACED
  $chosen setLocation {*}$target
  foreach iterm [$chosen getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file rootname $fault_def].drc.rpt -verbose 1
  write_def $fault_def

  puts [format "leaf_slew: fault moved %s (%d sinks) from (%.1f, %.1f) to (%.1f, %.1f) um, %.0f um from its sinks" \
    [$chosen getName] [lindex $best 0] {*}[lmap value [concat $origin [$chosen getLocation]] {expr {$value / $dbu}}] \
    [distance [centroid [leaf_sinks $chosen]] [$chosen getLocation]]]
  exit
}

# ==================================================================
# extraction at nominal RC
# ==================================================================

set output $::env(LEAF_LIST)
set spef   [file rootname $output].tt.spef
file delete $spef
if {[catch {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
} message]} {
  fail "extraction: $message"
}
if {![file exists $spef] || [file size $spef] == 0} {
  fail "extraction wrote no parasitics to $spef"
}

# The port budgets take their reference pins from the extracted tree,
# so the constraints are read after the parasitics.
set ::SIGNOFF_ROLE typical
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# ==================================================================
# worst slew at each leaf's sinks
# ==================================================================

# Every leaf net must carry extracted parasitics, or its slew would be
# read on the bare pin loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
if {![regexp {Found \d+ unannotated drivers} [lindex $annotation 0]]} {
  fail "unreadable annotation report: [lindex $annotation 0]"
}
set bare [dict create]
foreach line [lrange $annotation 1 end] {
  dict set bare [string trim $line] 1
}

set rows {}
foreach inst $leaves {
  set name   [$inst getName]
  set driver [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {[dict exists $bare [get_full_name $driver]]} {
    fail "no parasitics on the net of $name"
  }
  set pins [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  if {[llength $pins] == 0} {
    fail "$name drives no sink"
  }
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0} {
      fail "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set offset [distance [centroid [leaf_sinks $inst]] [$inst getLocation]]
  lappend rows [list $name $worst [llength $pins] $offset $worst_pin]
}
set rows [lsort -real -decreasing -index 1 $rows]

# ==================================================================
# list of leaves over the limit
# ==================================================================

# Sign-off allows 150 ps at tt. Moving a listed leaf lengthens the
# branch wire into it, which slows its siblings, and the router redraws
# wires beside the rerouted nets. On release 3.0 that raised unmoved
# leaves by at most 2.5 ps, so the 5 ps margin is twice that. A moved
# leaf's own sinks also come later: an egress FIFO leaf at 144 ps moved
# 440 um and took the insertion delay from 3.49 to 3.62 ns, so only a
# leaf that comes near the limit is moved.
set limit 0.145

set over {}
foreach row $rows {
  if {[lindex $row 1] > $limit} {
    lappend over $row
  }
}
lassign [lindex $rows 0] name worst sinks offset pin
set summary [format "worst leaf slew %.4f ns at %s (%s), %d leaves, %d over %.3f ns" \
  $worst $name $pin [llength $rows] [llength $over] $limit]

set list [open $output w]
puts $list "# $summary"
puts $list [format "# %-38s %9s %6s %10s  %s" leaf "slew (ns)" sinks "off (um)" "worst pin"]
foreach row $over {
  puts $list [format "%-40s %9.4f %6d %10.1f  %s" {*}$row]
}
close $list

puts "leaf_slew: $summary"
foreach row $over {
  puts [format "leaf_slew: over %s %.4f ns, %d sinks, %.1f um from their centroid" {*}[lrange $row 0 3]]
}
