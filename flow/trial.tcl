# ------------------------------------------------------------------
# trial.tcl  global route of the placement, loads by unit
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set trial_db     $::env(TRIAL_DB)
set trial_output $::env(TRIAL_OUTPUT)

read_db $trial_db
load_timing

# ==================================================================
# global route with the route stage's adjustments
# ==================================================================

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
hook route

global_route -congestion_report_file $trial_output/congestion.rpt -verbose

# ==================================================================
# loads of the two halves
# ==================================================================

# Placed cells against the rows that are left for logic, west and east
# of the core's centre line
set block [ord::get_db_block]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
array set rows_area  {west 0.0 east 0.0}
array set cells_area {west 0.0 east 0.0}
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {double([$box yMax] - [$box yMin])}]
  set west [expr {max(0, min([$box xMax], $centre_x) - [$box xMin])}]
  set east [expr {max(0, [$box xMax] - max([$box xMin], $centre_x))}]
  set rows_area(west) [expr {$rows_area(west) + $west * $height}]
  set rows_area(east) [expr {$rows_area(east) + $east * $height}]
}

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

# Cell area by unit in each global-routing cell, for the map's owners
set cells [open $trial_output/cells.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set half [expr {$x < $centre_x ? "west" : "east"}]
  set cells_area($half) [expr {$cells_area($half) + $area}]
  set name [$inst getName]
  set unit [expr {[regexp {^(u_[a-z_]+)[./]} $name -> prefix] ? $prefix : "other"}]
  puts $cells [format "%d %d %s %.0f" [expr {$x / $step_x}] [expr {$y / $step_y}] $unit [expr {$area / 1e6}]]
}
close $cells

foreach half {west east} {
  puts [format "trial: %s half, cells %.0f um2 over rows %.0f um2, %.1f%%" $half \
    [expr {$cells_area($half) / 1e6}] [expr {$rows_area($half) / 1e6}] [expr {100.0 * $cells_area($half) / $rows_area($half)}]]
}

# ==================================================================
# routing loads by global-routing cell
# ==================================================================

set tech [[ord::get_db] getTech]
set layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]
set loads [open $trial_output/loads.txt w]
puts $loads "grid [llength $grid_x] [llength $grid_y] $step_x $step_y [$block getDefUnits]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $loads "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
for {set column 0} {$column < [llength $grid_x]} {incr column} {
  for {set row 0} {$row < [llength $grid_y]} {incr row} {
    set usage 0.0
    set capacity 0.0
    foreach layer $layers {
      set usage    [expr {$usage + [$grid getUsage $layer $column $row]}]
      set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
    }
    puts $loads "cell $column $row $usage $capacity"
  }
}
close $loads

# ==================================================================
# worst paths on the global route
# ==================================================================

# Every register whose worst setup path has less than 1.5 ns of slack,
# with where its time goes, for the classes of the trial's run record
estimate_parasitics -global_routing
report_worst_slack -max
hook trial_paths
