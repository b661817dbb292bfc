# ------------------------------------------------------------------
# spares.tcl  spare cell groups for metal-only changes
# ------------------------------------------------------------------

# ==================================================================
# group contents
# ==================================================================

# A group stands in two rows, west to east. Its cells hold one bit of
# an add-and-compare: nor2 and a21oi give an XOR, nand2 and o21ai an
# XNOR, the mux2 a carry, and the rest a compare term and a register.
set spare_lower {
  dfrtp_1  dfrtp
  mux2_2   mux2
  buf_2    buf
  inv_2    inv
}
set spare_upper {
  nand2_2  nand2
  nor2_2   nor2
  a21oi_1  a21oi
  conb_1   conb
  o21ai_1  o21ai
  nor2_2   nor2
  nand2_2  nand2
  inv_2    inv
}

set spare_pitch  140.0
set spare_reach  100.0
set spare_snap    70.0
set hub_spares    16

# ==================================================================
# free sites
# ==================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set spare_site   [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_left   [$core xMin]

# row pieces by height, in sites from the core's west edge
array unset spare_rows
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set first [expr {($x - $spare_left) / $spare_site}]
  lappend spare_rows($y) [list $first [expr {$first + [$row getSiteCount]}]]
  set spare_orient($y) [$row getOrient]
}

# taps and every other fixed cell
array unset spare_used
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $spare_site} {
    set spare_used([$box yMin],[expr {($x - $spare_left) / $spare_site}]) 1
  }
}

set spare_fence [lindex [[$block findRegion hub] getBoundaries] 0]

# ==================================================================
# placing a group
# ==================================================================

# True if sites first to first+count-1 of the row at y are free, in
# one row piece, and inside the hub fence or clear of it as asked
proc spare_free {y first count in_hub} {
  global spare_rows spare_used spare_site spare_height spare_left spare_fence
  if {![info exists spare_rows($y)]} {
    return 0
  }
  set last [expr {$first + $count}]
  set inside_row 0
  foreach piece $spare_rows($y) {
    if {[lindex $piece 0] <= $first && $last <= [lindex $piece 1]} {
      set inside_row 1
    }
  }
  if {!$inside_row} {
    return 0
  }
  for {set site $first} {$site < $last} {incr site} {
    if {[info exists spare_used($y,$site)]} {
      return 0
    }
  }
  set x_low  [expr {$spare_left + $first * $spare_site}]
  set x_high [expr {$spare_left + $last * $spare_site}]
  set y_high [expr {$y + $spare_height}]
  set fence $spare_fence
  if {$in_hub} {
    return [expr {$x_low >= [$fence xMin] && $x_high <= [$fence xMax] && $y >= [$fence yMin] && $y_high <= [$fence yMax]}]
  }
  return [expr {$x_high <= [$fence xMin] || $x_low >= [$fence xMax] || $y_high <= [$fence yMin] || $y >= [$fence yMax]}]
}

# Packs cells along one row from a site, stepping over taps, within 44
# sites (20 um). Returns {master kind site ...}, or nothing when the row
# is too crowded there. The tie cell gets a free site on each side.
proc spare_pack {y start cells in_hub} {
  global spare_site
  set limit [expr {$start + 44}]
  set site $start
  set placed {}
  foreach {master kind} $cells {
    set width [expr {[[[ord::get_db] findMaster sky130_fd_sc_hd__$master] getWidth] / $spare_site}]
    set pad [expr {$kind eq "conb" ? 1 : 0}]
    while {![spare_free $y $site [expr {$width + 2 * $pad}] $in_hub]} {
      if {[incr site] + $width > $limit} {
        return {}
      }
    }
    lappend placed $master $kind [expr {$site + $pad}]
    incr site [expr {$width + 2 * $pad}]
  }
  return $placed
}

# Nearest two-row place to the point (x, y) within reach, all in
# database units. Returns {row site distance} or nothing.
proc spare_find {x y reach in_hub} {
  global spare_rows spare_site spare_height spare_left spare_lower spare_upper

  # half a group's width in sites
  set half 18
  set candidates {}
  foreach row_y [array names spare_rows] {
    set dy [expr {abs($row_y + $spare_height - $y)}]
    if {$dy <= $reach && [info exists spare_rows([expr {$row_y + $spare_height}])]} {
      lappend candidates [list $dy $row_y]
    }
  }
  set best {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate dy row_y
    if {[llength $best] && $dy >= [lindex $best 2]} {
      break
    }
    set span [expr {sqrt(double($reach) * $reach - double($dy) * $dy)}]
    set centre [expr {round(double($x - $spare_left) / $spare_site)}]
    foreach piece $spare_rows($row_y) {
      lassign $piece low high
      set site [expr {max($low, min($high - 2 * $half, $centre - $half))}]
      for {set step 0} {$step * 4 * $spare_site <= $span + 8 * $spare_site} {incr step} {
        foreach start [list [expr {$site + 4 * $step}] [expr {$site - 4 * $step}]] {
          set dx [expr {abs($spare_left + ($start + $half) * $spare_site - $x)}]
          set distance [expr {hypot($dx, $dy)}]
          if {$distance > $reach || ([llength $best] && $distance >= [lindex $best 2])} {
            continue
          }
          if {[llength [spare_pack $row_y $start $spare_lower $in_hub]] &&
              [llength [spare_pack [expr {$row_y + $spare_height}] $start $spare_upper $in_hub]]} {
            set best [list $row_y $start $distance]
          }
        }
      }
    }
  }
  return $best
}

# Creates group number at a place from spare_find, ties every input
# to the group's conb_1 LO, and returns the group's centre
proc spare_create {number place in_hub} {
  global spare_lower spare_upper spare_used spare_site spare_height spare_left spare_orient spare_groups
  set block [ord::get_db_block]
  lassign $place row_y start
  set name [format spare_g%03d $number]
  set tie_net [odb::dbNet_create $block ${name}_lo]
  set insts {}
  set tie ""
  set x_low  ""
  set x_high ""
  foreach y [list $row_y [expr {$row_y + $spare_height}]] cells [list $spare_lower $spare_upper] {
    foreach {master kind site} [spare_pack $y $start $cells $in_hub] {
      set index [llength [lsearch -all -glob [lmap inst $insts {$inst getName}] ${name}_${kind}_*]]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] ${name}_${kind}_$index]
      $inst setOrient $spare_orient($y)
      $inst setLocation [expr {$spare_left + $site * $spare_site}] $y
      $inst setPlacementStatus FIRM
      lappend insts $inst
      set pad 0
      if {$kind eq "conb"} {
        set tie $inst
        set pad 1
      }
      set width [expr {[[$inst getMaster] getWidth] / $spare_site}]
      for {set used [expr {$site - $pad}]} {$used < $site + $width + $pad} {incr used} {
        set spare_used($y,$used) 1
      }
      set box [$inst getBBox]
      set x_low  [expr {$x_low  eq "" ? [$box xMin] : min($x_low,  [$box xMin])}]
      set x_high [expr {$x_high eq "" ? [$box xMax] : max($x_high, [$box xMax])}]
    }
  }

  [$tie findITerm LO] connect $tie_net
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $tie_net
      }
    }
  }
  if {$in_hub} {
    set hub_group [$block findGroup hub]
    foreach inst $insts {
      $hub_group addInst $inst
    }
  }
  set centre [list [expr {($x_low + $x_high) / 2}] [expr {$row_y + $spare_height}]]
  lappend spare_groups $centre
  return $centre
}

# ==================================================================
# hub cluster
# ==================================================================

# Eight groups in two columns at the fence's centre, where control and
# the clock controller stand, with a free row between group pairs
set spare_groups {}
set spare_number 0
set fence_x [expr {([$spare_fence xMin] + [$spare_fence xMax]) / 2}]
set fence_y [expr {([$spare_fence yMin] + [$spare_fence yMax]) / 2}]
for {set index 0} {$index < $hub_spares} {incr index} {
  set x [expr {$fence_x + ($index % 2 ? 12 : -12) * $dbu}]
  set y [expr {$fence_y + int((($index / 2) - 1.5) * 3 * $spare_height)}]
  set place [spare_find $x $y [expr {int(60 * $dbu)}] 1]
  if {![llength $place]} {
    error "spares: no room for hub group $index in the fence"
  }
  spare_create $spare_number $place 1
  incr spare_number
}

# ==================================================================
# grid over the core
# ==================================================================

# Points on the pitch that fall on a macro or its halo move to the
# nearest rows within half a pitch, so that the strips and channels
# beside the macros get groups too. Points in the hub fence are left to
# the cluster.
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {round($core_width  / ($spare_pitch * $dbu))}]
set rows    [expr {round($core_height / ($spare_pitch * $dbu))}]
set skipped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * $core_width / $columns)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * $core_height / $rows)}]
    if {$x >= [$spare_fence xMin] && $x <= [$spare_fence xMax] && $y >= [$spare_fence yMin] && $y <= [$spare_fence yMax]} {
      continue
    }
    set place [spare_find $x $y [expr {int($spare_snap * $dbu)}] 0]
    if {![llength $place]} {
      incr skipped
      continue
    }
    spare_create $spare_number $place 0
    incr spare_number
  }
}
set grid_groups [expr {$spare_number - $hub_spares}]

# ==================================================================
# gaps at the core's edges
# ==================================================================

# Rows are sampled every 20 um. While a sample lies beyond reach of
# every group, a group goes to the nearest place to the farthest one.
set samples {}
set step [expr {int(20 * $dbu)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set x_end [expr {$x + [$row getSiteCount] * $spare_site}]
  set y [expr {$y + $spare_height / 2}]
  for {} {$x < $x_end} {incr x $step} {
    lappend samples [list $x $y]
  }
  lappend samples [list $x_end $y]
}

proc spare_nearest {x y} {
  global spare_groups
  set nearest Inf
  foreach group $spare_groups {
    set nearest [expr {min($nearest, hypot([lindex $group 0] - $x, [lindex $group 1] - $y))}]
  }
  return $nearest
}

set distances [lmap sample $samples {spare_nearest {*}$sample}]
set reach [expr {$spare_reach * $dbu}]
while 1 {
  set farthest [tcl::mathfunc::max {*}$distances]
  set sample [lindex $samples [lsearch -exact -real $distances $farthest]]
  if {$farthest <= $reach} {
    break
  }
  set place [spare_find {*}$sample [expr {int(2 * $spare_pitch * $dbu)}] 0]
  if {![llength $place]} {
    puts [format "spares: no room near (%.1f, %.1f) um" {*}[lmap value $sample {expr {$value / double($dbu)}}]]
    break
  }
  lassign [spare_create $spare_number $place 0] group_x group_y
  incr spare_number
  set distances [lmap sample $samples distance $distances {
    expr {min($distance, hypot([lindex $sample 0] - $group_x, [lindex $sample 1] - $group_y))}
  }]
}
set fill_groups [expr {$spare_number - $hub_spares - $grid_groups}]

# ==================================================================
# dont_touch and figures
# ==================================================================

# The spares keep out of repair, and their tie nets out of buffering.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
puts [format "spares: %d groups (%d in the hub fence, %d on the %.0f um grid, %d at edges), %d cells, %.0f um2" \
  $spare_number $hub_spares $grid_groups $spare_pitch $fill_groups $spare_cells $spare_area]
puts [format "spares: %d grid points without room, farthest row point %.1f um from a group at (%.1f, %.1f) um" \
  $skipped [expr {$farthest / $dbu}] {*}[lmap value $sample {expr {$value / double($dbu)}}]]
