# ------------------------------------------------------------------
# place.tcl  placement, scan stitching, repair and timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $build/floorplan/$top.odb
load_timing
hook place

set_placement_padding -masters $tie_master -left 1 -right 1

# ==================================================================
# clock hub
# ==================================================================

# The clock trunk ends at a hub in the core's centre. The five region
# gates and control, with its clock controller and its local gates, are
# held in a fence
# there, so that the ungated flops and every gate see the trunk's own
# delay and the enable wires stay short. The fence is sized for half
# density.
set block [ord::get_db_block]
set hub_members {}
set hub_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match u_control.* [$inst getName]] || [regexp {^gate_[a-z]+\.u_cell$} [$inst getName]]} {
    lappend hub_members $inst
    set hub_area [expr {$hub_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set hub_x [expr {([$core xMin] + [$core xMax]) / 2}]
set hub_y [expr {([$core yMin] + [$core yMax]) / 2}]
set hub_half [expr {sqrt($hub_area / 0.5) / 2}]
set site_step 460
set row_step  2720
set hub_left   [expr {[$core xMin] + $site_step * int(($hub_x - $hub_half - [$core xMin]) / $site_step)}]
set hub_right  [expr {[$core xMin] + $site_step * int(($hub_x + $hub_half - [$core xMin]) / $site_step)}]
set hub_bottom [expr {[$core yMin] + $row_step * int(($hub_y - $hub_half - [$core yMin]) / $row_step)}]
set hub_top    [expr {[$core yMin] + $row_step * int(($hub_y + $hub_half - [$core yMin]) / $row_step)}]
set hub_region [odb::dbRegion_create $block hub]
odb::dbBox_create $hub_region $hub_left $hub_bottom $hub_right $hub_top
set hub_group [odb::dbGroup_create $hub_region hub]
foreach inst $hub_members {
  $hub_group addInst $inst
}
puts [format "hub: %d cells in a fence from (%.1f, %.1f) to (%.1f, %.1f) um" [llength $hub_members] \
  [expr {$hub_left / 1000.0}] [expr {$hub_bottom / 1000.0}] [expr {$hub_right / 1000.0}] [expr {$hub_top / 1000.0}]]

# ==================================================================
# first placement and scan chains
# ==================================================================

# Chains are stitched by the flops' places, so a quick placement that
# ignores timing comes first. The spare groups are fixed in place
# before the chains are stitched, and the stitcher passes over them.
global_placement -density 0.55 -skip_io
source [file join [file dirname [info script]] spares.tcl]
scan_stitch_chains
global_connect

# ==================================================================
# timing-driven placement and repair
# ==================================================================

buffer_ports
global_placement -density 0.55 -timing_driven -incremental

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1
detailed_placement

# Legalizing moves the new buffers out of the hub's fence, which leaves
# slew limits broken on the long nets out of it, so the limits are
# repaired once more and the new cells legalized.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ==================================================================
# tie cells beside the macros
# ==================================================================

# Each tie cell that drives only pins of one macro is put in the row
# strip beside its pins, just outside the macro's halo, and fixed, so
# that its net stays a short stub below met4. The legalizer takes it to
# the nearest free site.
set tie_reach 12.0
set dbu [$block getDefUnits]
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_master} {
    continue
  }
  set macro ""
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      if {$sink eq $output} {
        continue
      }
      set owner [$sink getInst]
      if {![[$owner getMaster] isBlock] || ($macro ne "" && $owner ne $macro)} {
        set macro NONE
        break
      }
      set macro $owner
      set box [$sink getBBox]
      set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr pins
    }
  }
  if {$macro eq "" || $macro eq "NONE"} {
    continue
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]

  # out of the macro through the side nearest the pins
  set box [$macro getBBox]
  set step [expr {int(($macro_halo + 1.5) * $dbu)}]
  set sides [list \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $step}] $pin_y] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $step}] $pin_y] \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $step}]] \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $step}]]]
  lassign [lindex [lsort -real -index 0 $sides] 0] depth x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
  $inst setPlacementStatus PLACED
  lappend ties [list $inst $pin_x $pin_y]
}
detailed_placement

set longest 0.0
foreach tie $ties {
  lassign $tie inst pin_x pin_y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)) / $dbu}]
  set longest [expr {max($longest, $distance)}]
  if {$distance > $macro_halo + $tie_reach} {
    puts [format "ties: %s stands %.1f um from its pin" [$inst getName] $distance]
  }
}
puts [format "ties: %d tie cells beside macro pins, the farthest %.1f um away" [llength $ties] $longest]
check_placement -verbose

# ==================================================================
# reports at the slow corner
# ==================================================================

estimate_parasitics -placement
set reports $build/place
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min

report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full > $reports/worst_paths.rpt
report_checks -scenes ss -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end > $reports/endpoints.rpt
report_checks -scenes ss -path_delay max -group_path_count 1 -format end > $reports/groups.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format end > $reports/hold.rpt
hook place_reports

# clk_core flops behind the region gates, through any local gate
proc flops_behind {net} {
  set flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
      incr flops [flops_behind [[$inst findITerm GCLK] getNet]]
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      incr flops
    }
  }
  return $flops
}

set block [ord::get_db_block]
set gate_report [open $reports/clock_gating.rpt w]
set gated 0
foreach region {capture correlator detector decoder transmit} {
  set flops [flops_behind [[[$block findInst gate_$region.u_cell] findITerm GCLK] getNet]]
  puts $gate_report [format "%-28s %6d flops" gate_$region $flops]
  incr gated $flops
}
set free 0
foreach iterm [[$block findNet clk_core] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^gate_[a-z]+\.u_cell$} [$inst getName]]} {
    continue
  }
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    incr free [flops_behind [[$inst findITerm GCLK] getNet]]
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    incr free
  }
}
puts $gate_report [format "%-28s %6d flops" "ungated" $free]
puts $gate_report [format "%-28s %6.1f %%" "behind a gate" [expr {100.0 * $gated / ($gated + $free)}]]
close $gate_report

write_db  $build/place/$top.odb
write_def $build/place/$top.def
write_verilog $build/place/$top.v
