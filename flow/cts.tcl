# ------------------------------------------------------------------
# cts.tcl  clock trunk, region and local gate trees, repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build/place/$top.odb
load_timing

set_placement_padding -masters $tie_master -left 1 -right 1

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc pin_point {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==================================================================
# hub and region gates
# ==================================================================

set gate_cells [get_cells {gate_capture.u_cell gate_correlator.u_cell gate_decoder.u_cell gate_detector.u_cell gate_transmit.u_cell}]

# The five gates stand in one row on the south edge of the hub's fence,
# where the trunk comes in, west to east in the order of their regions,
# 45 um apart. Placement leaves each gate on the fence's edge nearest its
# region, so they spread over its whole perimeter and the trunk's last
# net ran up to 480 um. The spacing keeps the earliest gate above 1.2 ns.
set hub_box [lindex [[$block findRegion hub] getBoundaries] 0]
set gate_step 45000
set gate_x [expr {([$hub_box xMin] + [$hub_box xMax]) / 2 - 2 * $gate_step}]
foreach region {capture correlator detector transmit decoder} {
  set inst [$block findInst gate_$region.u_cell]
  $inst setLocation $gate_x [$hub_box yMin]
  $inst setPlacementStatus PLACED
  incr gate_x $gate_step
}
detailed_placement
foreach gate $gate_cells {
  [$block findInst [get_full_name $gate]] setPlacementStatus FIRM
}

set gate_clock_pins {}
set hub_x 0
set hub_y 0
foreach gate $gate_cells {
  set pin [get_full_name $gate]/CLK
  lassign [pin_point [get_pins $pin]] x y
  set hub_x [expr {$hub_x + $x / [llength $gate_cells]}]
  set hub_y [expr {$hub_y + $y / [llength $gate_cells]}]
  lappend gate_clock_pins $pin
}

# ==================================================================
# local gates
# ==================================================================

# Every other clock gate is a local one. A local gate on clk_core is a
# sink of its region's planned tree, or of the ungated flops', and gets
# a planned tree of its own. Those on clk_fe and clk_host are left to
# the tree builder.
#
# Placement keeps every clock gate in the hub's fence. A local gate
# leaves it for the centroid of its loads, unless that lies inside. A
# local gate below a region gate stands halfway between that gate and
# its loads, because the capture sample gate at its loads' centroid
# hung 560 um of wire on the capture gate, whose 0.66 ns of slew made
# the sample registers the design's latest sinks.
# A gate that clocks a single SRAM thus stands beside the macro's clock
# pin, in the place of that pin's own leaf, and drives the pin without
# a leaf. The pin's 7 fF are far below the gate's slew limit, and the
# stage that a gate and leaf would add is saved.
set region_gate_names [lmap gate $gate_cells {get_full_name $gate}]
set core_nets [concat clk_core [lmap name $region_gate_names {get_full_name [get_nets -of_objects [get_pins $name/GCLK]]}]]
set local_gates {}
set planned_gates {}
set macro_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  set name [get_full_name $gate]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]
  if {$name in $region_gate_names || [llength $loads] == 0} {
    continue
  }
  lappend local_gates $name
  if {[get_full_name [get_nets -of_objects [get_pins $name/CLK]]] in $core_nets} {
    lappend planned_gates $name
    if {[llength $loads] == 1 && [[[[sta::sta_to_db_pin $loads] getInst] getMaster] isBlock]} {
      lappend macro_gates $name
    }
  }

  set x [expr {[tcl::mathop::+ {*}[lmap pin $loads {lindex [pin_point $pin] 0}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $loads {lindex [pin_point $pin] 1}]] / [llength $loads]}]
  set driver_net [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
  if {$name ni $macro_gates && $driver_net in $core_nets && $driver_net ne "clk_core"} {
    set driver [get_pins -of_objects [get_nets $driver_net] -filter "direction == output"]
    lassign [pin_point $driver] driver_x driver_y
    set x [expr {$x + 0.5 * ($driver_x - $x)}]
    set y [expr {$y + 0.5 * ($driver_y - $y)}]
  }
  set inst [$block findInst $name]
  if {[$inst getGroup] ne "NULL" && ($x < [$hub_box xMin] || $x > [$hub_box xMax] || $y < [$hub_box yMin] || $y > [$hub_box yMax])} {
    [$inst getGroup] removeInst $inst
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# ==================================================================
# trunk
# ==================================================================

# Two stages after the pin's own buffer. On the compact outline the
# trunk is 1,630 um long and three clkbuf_16 put the earliest gate at
# 1.17 ns on the routed layout. The pin's buffer is a clkbuf_8, which
# lifts every sink by 0.12 ns when it drives half the trunk and by
# 0.09 ns at 35%. The middle stage moves the gates and the latest sinks
# together, and the routed trunk's shape moves them as much: with the
# pins at release 3.0's positions and release 3.0's regional trees it
# gave 1.23 and 3.446 ns at 36%, 1.23 and 3.453 ns at 38% and 1.27 and
# 3.506 ns at 40%, so the spread from the earliest gate to the latest
# sink had to shrink below the gates (roots and first stages, below).
# With that, 36% gave 1.256 and 3.416 ns (run 033, with the variants
# at 38 and 40%). Release 4.1's routing put 46 fF of coupling on the
# middle net, against 13 fF in release 4.0, and at 36% the gates came at
# 1.30 ns and the sinks at 3.49 ns. The middle stage stands at 31%, so
# the weaker clkbuf_8 drives less of the trunk: 1.27 and 3.448 ns
# (run 034, with the variant at 27%).
set trunk_cell    sky130_fd_sc_hd__clkbuf_16
set trunk_stages  2
set trunk_masters [list sky130_fd_sc_hd__clkbuf_8 $trunk_cell $trunk_cell]
set trunk_shares  {0.0 0.31 1.0}

# The ungated flops hang on a root buffer of their own at the hub, so
# that the trunk's last stage drives only the gates and that buffer.
set free_loads {}
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
  if {[get_full_name $pin] ni $gate_clock_pins} {
    lappend free_loads $pin
  }
}
set um [expr {1.0 / $dbu}]
set free_root [insert_buffer -buffer_cell $trunk_cell -load_pins $free_loads \
  -location [list [expr {$hub_x * $um}] [expr {$hub_y * $um}]] -buffer_name clock_free -net_name clock_free]

# The trunk runs up from the pin into the channel below the southwest
# capture buffer, east along it, and north to the hub.
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$block getCoreArea]
set channel_top [$core yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] <= $port_x && [$box xMax] >= $port_x} {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  }
}
set channel_y [expr {([$core yMin] + $channel_top) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_points [list \
  [list $port_x [expr {[$core yMin] + $row_height}]] \
  [list $port_x $channel_y] \
  [list $hub_x  $channel_y] \
  [list $hub_x  $hub_y]]

proc point_along {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to   x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step} {
      set share [expr {$step > 0 ? $distance / double($step) : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

set length 0
foreach from [lrange $trunk_points 0 end-1] to [lrange $trunk_points 1 end] {
  set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
puts [format "trunk: %.0f um from the pin to the hub at (%.1f, %.1f) um, %d stages" \
  [expr {$length * $um}] [expr {$hub_x * $um}] [expr {$hub_y * $um}] $trunk_stages]

# Buffers go in from the hub back to the pin, each after the port.
set trunk_nets {}
set trunk_insts {}
for {set stage $trunk_stages} {$stage >= 0} {incr stage -1} {
  lassign [point_along $trunk_points [expr {$length * [lindex $trunk_shares $stage]}]] x y
  set inst [insert_buffer -buffer_cell [lindex $trunk_masters $stage] -net clk_core -location [list [expr {$x * $um}] [expr {$y * $um}]] \
    -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]
  lappend trunk_insts $inst
}
foreach inst $trunk_insts {
  lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
}

# The trunk keeps its own buffers and is routed at double width and
# spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
hook clock_trunk

# The last trunk stage stands on the hub's centre line in the row
# below the gate row, outside the fence, and the ungated flops' root in
# the row above it, inside. Legalized beside the gates, the trunk's
# stage was pushed 58 um west, which took 0.04 ns off the gates.
proc place_in_row {inst x y} {
  set block [ord::get_db_block]
  set db_inst [$block findInst [get_full_name $inst]]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set origin [lindex [$row getOrigin] 0]
      set site_width [[$row getSite] getWidth]
      set width [[$db_inst getMaster] getWidth]
      set x [expr {$origin + round(($x - $width / 2 - $origin) / double($site_width)) * $site_width}]
      $db_inst setOrient [$row getOrient]
      $db_inst setLocation [expr {int($x)}] $y
      $db_inst setPlacementStatus FIRM
      return
    }
  }
  error "no row at $y"
}
place_in_row [lindex $trunk_insts 0] $hub_x [expr {[$hub_box yMin] - $row_height}]
place_in_row $free_root $hub_x [expr {[$hub_box yMin] + $row_height}]
set_dont_touch $trunk_insts
set_dont_touch [get_nets $trunk_nets]

# ==================================================================
# regional trees
# ==================================================================

# Each region gets a planned tree below its gate: leaves of at most 16
# sinks, branches of 8 leaves, and roots of 4 branches beside the gate.
# The tree builder's own trees were two levels deeper, which took the
# decoder's sinks to 4.3 ns.
set tree_cell   sky130_fd_sc_hd__clkbuf_16
set leaf_size   16
set branch_size 8
set root_size   4

# A leaf of 30 sinks loads its clkbuf_16 with about 150 fF, which gives
# 150 to 170 ps at the clock pins at the typical corner, where 150 ps
# is allowed. Leaves of 16 sinks give about 120 ps. A leaf whose sinks
# spread over more than 400 um (half perimeter) is split again, because
# its wire alone sets the slew.
set leaf_span   400

# A buffer first stands at the centroid of its loads and is then moved
# half the way toward its driver. That shortens the shared wires of the
# upper stages, which set the decoder's latest arrival.
set pull_share  0.5

# Splits {pin x y} items into 2^levels groups of equal count, each time
# across the longer side, and goes on halving any group whose half
# perimeter exceeds span (in database units, 0 for no limit)
proc split_groups {items levels {span 0}} {
  if {[llength $items] < 2 || ($levels <= 0 && $span == 0)} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$levels <= 0 && $width + $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1] [expr {$levels - 1}] $span] \
                 [split_groups [lrange $sorted $half end] [expr {$levels - 1}] $span]]
}

# Puts one buffer in front of each group, at its centroid or at a given
# point, and returns the buffers' inputs as new items
proc buffer_groups {groups name {point ""}} {
  global tree_cell um planned
  set inputs {}
  foreach group $groups {
    if {$point eq ""} {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group])}]
    } else {
      lassign $point x y
    }
    set inst [insert_buffer -buffer_cell $tree_cell -load_pins [lmap item $group {lindex $item 0}] \
      -location [list [expr {$x * $um}] [expr {$y * $um}]] -buffer_name $name -net_name $name]
    set planned([get_full_name $inst]) 1
    lappend inputs [list [get_full_name [get_pins -of_objects $inst -filter "direction == input"]] $x $y]
  }
  return $inputs
}

proc log2_ceil {value} {
  return [expr {$value > 1 ? int(ceil(log($value) / log(2))) : 0}]
}

proc pull_toward {driver share} {
  global planned anchored
  lassign [pin_point [get_pins $driver]] driver_x driver_y
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![info exists planned([get_full_name $cell])] || [info exists anchored([get_full_name $cell])]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {int($x + $share * ($driver_x - $x))}] [expr {int($y + $share * ($driver_y - $y))}]
    pull_toward [get_full_name [get_pins -of_objects $cell -filter "direction == output"]] $share
  }
}

proc plan_tree {driver name with_roots} {
  global leaf_size leaf_span branch_size root_size gate_fanout pull_share anchored planned_gates gate_depth dbu
  set items {}
  set macro_pins {}
  set gate_pins {}
  set top_gates 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macro_pins [list [get_full_name $pin] {*}[pin_point $pin]]
    } elseif {[info exists gate_depth($cell)]} {
      incr top_gates
    } elseif {$cell in $planned_gates} {
      lappend gate_pins [list [get_full_name $pin] {*}[pin_point $pin]]
    } else {
      lappend items [list [get_full_name $pin] {*}[pin_point $pin]]
    }
  }
  set sinks [expr {[llength $items] + [llength $macro_pins] + [llength $gate_pins] + $top_gates}]

  # An SRAM clock pin has a leaf of its own beside it, which stays
  # there. A local gate with leaves alone below it takes a leaf's place,
  # and one with more stays on the driver's net.
  set leaf_levels [log2_ceil [expr {$sinks / double($leaf_size)}]]
  set items [buffer_groups [split_groups $items $leaf_levels [expr {$leaf_span * $dbu}]] ${name}_leaf]
  set leaves [expr {[llength $items] + [llength $macro_pins] + [llength $gate_pins]}]
  foreach macro_pin $macro_pins {
    set leaf [lindex [buffer_groups [list [list $macro_pin]] ${name}_leaf] 0]
    set anchored([get_full_name [get_cells -of_objects [get_pins [lindex $leaf 0]]]]) 1
    lappend items $leaf
  }
  set items [concat $items $gate_pins]
  set branch_levels [expr {$leaf_levels - [log2_ceil $branch_size]}]
  if {$branch_levels > 0} {
    set items [buffer_groups [split_groups $items $branch_levels] ${name}_branch]
  }
  set roots 0
  if {$with_roots} {
    set root_levels [log2_ceil [expr {[llength $items] / double($root_size)}]]
    set items [buffer_groups [split_groups $items $root_levels] ${name}_root [pin_point [get_pins $driver]]]
    set roots [llength $items]
  } elseif {[llength $items] > $gate_fanout} {
    set root_levels [log2_ceil [expr {[llength $items] / double($branch_size)}]]
    set items [buffer_groups [split_groups $items $root_levels] ${name}_root [pin_point [get_pins $driver]]]
    set roots [llength $items]
  }
  pull_toward $driver $pull_share

  puts [format "tree: %-10s %5d sinks, %3d leaves, %2d branches, %d roots" $name $sinks \
    $leaves [expr {$branch_levels > 0 ? 1 << $branch_levels : 0}] $roots]
  return [expr {1 + ($branch_levels > 0) + ($roots > 0)}]
}

# Below a local gate, leaves alone. A gate that would drive more than
# four leaves or branches drives buffers beside it instead, one for
# every eight of them, because sdlclkp_4 took 1.1 ns to drive the
# twelve leaves of the capture sample group, and one buffer took 0.45 ns
# to drive them over 199 fF, which set the insertion delay at 3.46 ns
# (run 034). Every local gate hangs on its region's own net, beside the
# roots, and its flops then see no more stages than the region's
# others; the leaf balance pads them. Placed lower, the capture sample
# and detector job groups set the insertion delay at 3.6 ns, and the
# control gates on leaves of the ungated tree at 3.57 ns.
set gate_fanout 4
foreach gate $planned_gates {
  if {$gate ni $macro_gates} {
    set gate_depth($gate) [plan_tree $gate/GCLK [regsub -all {[^A-Za-z0-9]+} [string map {.u_cell ""} $gate] _] 0]
  }
}

# The ungated flops hang below their own buffer at the hub. They reach
# from the hub to the host bridge at the east edge, so their tree gets
# roots as the regions' do. Without them the buffer drove its branches
# over one net across half the die, and routing repair later put a
# buffer into it, after the trees had been balanced.
set free_driver [get_full_name [get_pins -of_objects $free_root -filter "direction == output"]]
plan_tree $free_driver free 1
foreach gate $gate_cells {
  set name [string map {gate_ "" .u_cell ""} [get_full_name $gate]]
  plan_tree [get_full_name $gate]/GCLK $name 1
}

# The two other clocks get the tree builder's own trees. A net behind
# a clock gate gets a tree only when it is listed, and a clock's tree
# allows for the time behind its gates only when their trees already
# stand. Built in one call, the gated flops of clk_host came 0.9 ns
# after the others, so the gated nets go first in a call of their own.
set gated_nets {}
foreach gate $local_gates {
  if {$gate ni $planned_gates} {
    lappend gated_nets [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]
  }
}
set tree_nets {}
foreach port {clk_fe clk_host} {
  lappend tree_nets [get_full_name [get_nets -of_objects [get_ports $port]]]
}
set cts_options [list \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}]
hook cts
if {[llength $gated_nets]} {
  clock_tree_synthesis {*}$cts_options -clk_nets $gated_nets
}
clock_tree_synthesis {*}$cts_options -clk_nets $tree_nets

set ::clock_tree_built 1
load_timing

# ==================================================================
# region balance
# ==================================================================

# The regional trees are built apart, so each region is delayed at its
# root until its latest sink comes within one stage of the latest one
# in the design. The walk goes on through local gates, so a region
# with local gates gets fewer stages.
proc latest_arrival {net} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|sdlclkp)_} [get_property $cell ref_name]]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set latest [expr {max($latest, [latest_arrival [get_full_name [get_nets -of_objects $output]]])}]
    } else {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

proc root_net {driver_pin} {
  return [get_full_name [get_nets -of_objects [get_pins $driver_pin]]]
}

set region_drivers [list $free_driver]
foreach gate $gate_cells {
  lappend region_drivers [get_full_name $gate]/GCLK
}
set delay_cells {}
set delay_cell sky130_fd_sc_hd__clkbuf_8
set delay_step 0.25

# A region gate drives every root of its region, and their input pins
# make most of its load: the decoder's gate drove eight clkbuf_16
# roots, 60 of its 73 fF, and took 0.587 ns against 0.33 ns for a gate
# with one load. Its root over the far branches, 600 um east of the
# gate, then set the insertion delay (run 032). A root whose branches
# lie near the gate has room, so the roots are sized down to clkbuf_8
# one at a time, the one with the earliest latest sink first, for as
# long as the region's latest sink comes earlier and each sized root
# stays a guard below it. On release 4.0's first layout the estimate
# read the far roots' sinks up to 0.05 ns later than the near ones'
# against the extracted wires (run 033), which the guard allows for.
#
# The roots are sized before the balance, which then pads the other
# regions toward the decoder's lower latest sink.
set root_small sky130_fd_sc_hd__clkbuf_8
set root_guard 0.05

proc output_net {cell} {
  return [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
}

estimate_parasitics -placement
foreach gate $gate_cells {
  set net [root_net [get_full_name $gate]/GCLK]
  set roots {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[info exists planned($name)] && [string match *_root* $name]} {
      lappend roots [list $name [latest_arrival [output_net [get_cells $name]]]]
    }
  }
  if {[llength $roots] < 2} {
    continue
  }
  set region_latest [latest_arrival $net]
  set before $region_latest
  set sized {}
  foreach item [lsort -real -index 1 $roots] {
    set cell [get_cells [lindex $item 0]]
    replace_cell $cell $root_small
    set latest_now [latest_arrival $net]
    set sized_latest [tcl::mathfunc::max {*}[lmap name [concat $sized [lindex $item 0]] {latest_arrival [output_net [get_cells $name]]}]]
    if {$latest_now >= $region_latest || $sized_latest > $latest_now - $root_guard} {
      replace_cell $cell $tree_cell
      break
    }
    set region_latest $latest_now
    lappend sized [lindex $item 0]
  }
  puts [format "roots: %-26s %d of %d sized down, latest sink %.3f to %.3f ns" [get_full_name $gate] \
    [llength $sized] [llength $roots] $before $region_latest]
}

# Estimates before routing fall about 20 ps short of the extracted
# arrivals, so a delayed leaf aims this far below the target, which
# keeps it under the leaf that sets the insertion delay.
set balance_guard 0.05
estimate_parasitics -placement
foreach driver $region_drivers {
  set latest($driver) [latest_arrival [root_net $driver]]
}
set target [tcl::mathfunc::max {*}[lmap driver $region_drivers {set latest($driver)}]]
foreach driver $region_drivers {
  set added 0
  while {$target - $latest($driver) > $delay_step} {
    set location [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $driver]]]] getLocation]
    lappend delay_cells [insert_buffer -buffer_cell $delay_cell -net [root_net $driver] \
      -location [list [expr {[lindex $location 0] * $um}] [expr {[lindex $location 1] * $um}]] \
      -buffer_name clock_delay -net_name clock_delay]
    estimate_parasitics -placement
    set latest($driver) [latest_arrival [root_net $driver]]
    incr added
  }
  puts [format "balance: %-30s %d stages, latest sink %.3f ns" $driver $added $latest($driver)]
}

# Within a region the leaves near the gate come early. A leaf whose
# latest sink lies more than a stage ahead of the design's latest gets
# the stages it lacks in front of it, which bounds the skew by the
# regions' far ends and not their near ones. A gate in front of an SRAM
# counts as a leaf.
estimate_parasitics -placement
set leaf_inputs {}
foreach leaf [lsort [array names planned -regexp {_leaf}]] {
  lappend leaf_inputs [get_full_name [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]]
}
foreach gate $macro_gates {
  lappend leaf_inputs $gate/CLK
}
set region_trees {free capture correlator decoder detector transmit}
foreach input $leaf_inputs {
  set cell [get_cells -of_objects [get_pins $input]]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set stages($input) [expr {int(($target - $balance_guard - [latest_arrival [get_full_name [get_nets -of_objects $output]]]) / $delay_step)}]
  set tree [lindex [split [get_full_name $cell] _] 0]
  if {$tree in $region_trees && [string match ${tree}_leaf* [get_full_name $cell]]} {
    incr tree_leaves($tree)
    if {$stages($input) > 0} {
      incr tree_padded($tree)
    }
  }
}

# A region tree more than half of whose leaves would be padded is left
# unpadded, since padding most of its leaves would only split its
# registers into two groups a stage apart. Once the roots were sized,
# the correlator kept one stage at its root, and padding 109 of its 128
# leaves cost the setup repair 0.37 mW of the standard grade's
# reception at the clock stage (run 033).
set padded_share_limit 0.5
foreach tree [array names tree_padded] {
  if {$tree_padded($tree) > $padded_share_limit * $tree_leaves($tree)} {
    puts [format "balance: %-10s %d of %d leaves would be padded, none is" $tree $tree_padded($tree) $tree_leaves($tree)]
    foreach input $leaf_inputs {
      if {[string match ${tree}_leaf* [get_full_name [get_cells -of_objects [get_pins $input]]]]} {
        set stages($input) 0
      }
    }
  }
}

foreach input $leaf_inputs {
  set cell [get_cells -of_objects [get_pins $input]]
  lassign [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation] x y
  for {set stage 0} {$stage < $stages($input)} {incr stage} {
    lappend delay_cells [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $input] \
      -location [list [expr {$x * $um}] [expr {$y * $um}]] -buffer_name clock_delay -net_name clock_delay]
  }
}

# ==================================================================
# stages in front of the roots
# ==================================================================

# The first stage that the balance put in front of a region drives all
# of the region's roots. A clkbuf_8 took 0.29 ns to drive the
# correlator's four, whose latest sinks then set the insertion delay
# (run 032), and a clkbuf_16 in its place took 34 ps off them on the
# extracted wires (run 033). A stage that drives more than one buffer
# is sized to clkbuf_16, after the leaf padding, which counts its
# stages as before.
set delay_fanout_cell sky130_fd_sc_hd__clkbuf_16
foreach inst $delay_cells {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"]
  if {[llength $loads] > 1} {
    replace_cell $inst $delay_fanout_cell
    puts [format "stages: %-20s drives %d loads, sized to clkbuf_16" [get_full_name $inst] [llength $loads]]
  }
}

set_dont_touch [get_cells [array names planned]]
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}

# ==================================================================
# repair over the tree
# ==================================================================

# The extracted layout read setup 0.09 ns below this stage's estimate,
# so the repair aims 0.15 ns above the fast grade's period.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement -verbose

# ==================================================================
# reports
# ==================================================================

estimate_parasitics -placement
set reports $build/cts
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_clock_skew -setup > $reports/skew.rpt
report_checks -scenes ss -path_delay max -group_path_count 1 -format end > $reports/groups.rpt
report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/worst_paths.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format end > $reports/hold.rpt

# enable paths of the five region gates, with the clock's arrival at each
set gate_report $reports/gate_paths.rpt
file delete -force $gate_report
foreach gate $gate_cells {
  report_checks -scenes ss -path_delay max -to [get_pins -of_objects $gate -filter "name == GATE"] \
    -format full_clock_expanded >> $gate_report
}

write_db  $build/cts/$top.odb
write_def $build/cts/$top.def
