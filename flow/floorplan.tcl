# ------------------------------------------------------------------
# floorplan.tcl  outline, macros, rows, taps and pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth/$top.v
link_design $top

set block [ord::get_db_block]

# ==================================================================
# outline
# ==================================================================

# Release 3.0's compact outline: at most 3.2 mm2 at an aspect of 1.6,
# about 64% utilization at the floorplan. A later change of the netlist
# moves the utilization, not the outline.
set site_width 0.46
set row_height 2.72
set core_sites 4875
set core_rows  511
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# Margin between die and core, wide enough for the macro rings and
# a whole number of sites and rows
set margin_x 10.12
set margin_y 10.88
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Utilization counts standard cells, taps and macros over the core.
# Taps take about one site in every 2 x 14 um of row outside macros.
# Flops are counted at the size of the scan flops that replace them.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap_share   [expr {0.46 / (2.0 * $tap_distance)}]
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / $core_area + $tap_share}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100.0 * $utilization}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
load_timing

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]

# ==================================================================
# macros
# ==================================================================

# A macro's top edge is put 0.8 um above a multiple of 6.9 um (one
# global-routing cell), where routing into its pins was seen to pass.
proc top_edge_on_grid {top rounding} {
  set steps [expr {($top - 0.8) / 6.9}]
  if {$rounding eq "down"} {
    set steps [expr {floor($steps)}]
  } else {
    set steps [expr {ceil($steps)}]
  }
  return [expr {$steps * 6.9 + 0.8}]
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $master named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orientation} {
  set x [expr {0.005 * round($x / 0.005)}]
  set y [expr {0.005 * round($y / 0.005)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

set capture0  [find_macro sky130_sram_2kbyte_1rw1r_32x512_8 *capture_buffer0*]
set capture1  [find_macro sky130_sram_2kbyte_1rw1r_32x512_8 *capture_buffer1*]
set llr       [find_macro sky130_sram_2kbyte_1rw1r_32x512_8 *llr_store*]
set survivor0 [find_macro sky130_sram_1kbyte_1rw1r_32x256_8 *survivor0*]
set survivor1 [find_macro sky130_sram_1kbyte_1rw1r_32x256_8 *survivor1*]
set telegram  [find_macro sky130_sram_1kbyte_1rw1r_8x1024_8 *telegram_store*]

set clock_channel 100.0
set macro_gap      60.0
set viterbi_gap   200.0
set control_strip 100.0

# Every macro has its port-1 pins on the sides that face the core's
# edges. Those pins are tied off, and a tie cell far from its pin
# reaches it over met4, which breaks the antenna rule with no diffusion
# on the net. So each macro keeps a strip of rows, outside its halo,
# between it and the core's edge, where its tie cells stand beside the
# pins. The strip is 8 rows, because the row cutter drops a strip of
# 6 rows as lower than the 14 um that it keeps.
set tie_strip  21.76
set edge_gap   [expr {$macro_halo + $tie_strip}]

# capture buffer 0, southwest on the clock channel, port 0 north and east
lassign [macro_size $capture0] width height
set top_edge [top_edge_on_grid [expr {$core_bottom + $clock_channel + $height}] up]
place_at $capture0 [expr {$core_left + $edge_gap}] [expr {$top_edge - $height}] R180

# capture buffer 1, northwest, port 0 south and east
lassign [macro_size $capture1] width height
set top_edge [top_edge_on_grid [expr {$core_top - $edge_gap}] down]
place_at $capture1 [expr {$core_left + $edge_gap}] [expr {$top_edge - $height}] MY

# survivors on the north edge east of the centre, Viterbi array between
lassign [macro_size $survivor1] width height
set top_edge [top_edge_on_grid [expr {$core_top - $edge_gap}] down]
set survivor1_left [expr {$core_right - $control_strip - $width}]
place_at $survivor1 $survivor1_left [expr {$top_edge - $height}] R0
set survivor0_left [expr {$survivor1_left - $viterbi_gap - $width}]
place_at $survivor0 $survivor0_left [expr {$top_edge - $height}] R0
if {$survivor0_left < $core_left + $core_width / 2.0} {
  puts "floorplan: warning, survivor 0 starts west of the centre"
}

# telegram store in the southeast corner, port 0 north and west
lassign [macro_size $telegram] width height
set top_edge [top_edge_on_grid [expr {$core_bottom + $edge_gap + $height}] up]
set telegram_left [expr {$core_right - $edge_gap - $width}]
place_at $telegram $telegram_left [expr {$top_edge - $height}] MX

# LLR store on the south edge west of the telegram store, port 0 north and west
lassign [macro_size $llr] width height
set top_edge [top_edge_on_grid [expr {$core_bottom + $edge_gap + $height}] up]
place_at $llr [expr {$telegram_left - $macro_gap - $width}] [expr {$top_edge - $height}] MX

# ==================================================================
# channels kept for routing
# ==================================================================

# The placer filled the gap between the survivors and the channel
# between the LLR and telegram stores with logic, and global routing
# overflowed at their mouths. Soft blockages keep them for wires and
# for the buffers that repair adds.
proc keep_channel {low_x low_y high_x high_y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {int($low_x * $dbu)}] [expr {int($low_y * $dbu)}] \
    [expr {int($high_x * $dbu)}] [expr {int($high_y * $dbu)}]]
  $blockage setSoft
  puts [format "floorplan: channel kept for routing from (%.1f, %.1f) to (%.1f, %.1f) um" $low_x $low_y $high_x $high_y]
}

set survivor0_box [$survivor0 getBBox]
set survivor1_box [$survivor1 getBBox]
keep_channel [expr {[$survivor0_box xMax] / 1000.0}] [expr {[$survivor0_box yMin] / 1000.0}] \
  [expr {[$survivor1_box xMin] / 1000.0}] $core_top

set llr_box      [$llr getBBox]
set telegram_box [$telegram getBBox]
keep_channel [expr {[$llr_box xMax] / 1000.0}] $core_bottom \
  [expr {[$telegram_box xMin] / 1000.0}] [expr {min([$llr_box yMax], [$telegram_box yMax]) / 1000.0}]

# ==================================================================
# rows and taps
# ==================================================================

# Rows keep 10 um from every macro for its supply ring and pin access.
# Pieces narrower or lower than 14 um would get no tap, so they go.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14 -row_min_height 14
tapcell -distance $tap_distance -tapcell_master $tap_master

# ==================================================================
# pins by interface edge
# ==================================================================

# Each edge keeps release 2.1's pin order, so that the block drops into
# the chip's existing routing. Only the spans change with the outline.
source [file join [file dirname [info script]] pin_order.tcl]

proc ordered_pins {side} {
  global pin_order
  return [lmap name $pin_order($side) {get_ports $name}]
}

# front end between the capture buffers on the west edge
set low  [expr {[[$capture0 getBBox] yMax] / 1000.0 + $macro_halo}]
set high [expr {[[$capture1 getBBox] yMin] / 1000.0 - $macro_halo}]
set_io_pin_constraint -pin_names [ordered_pins left] -region left:$low-$high -group -order

# host stream between the telegram store and survivor 1 on the east edge
set low  [expr {[[$telegram getBBox] yMax] / 1000.0 + $macro_halo}]
set high [expr {[[$survivor1 getBBox] yMin] / 1000.0 - $macro_halo}]
set_io_pin_constraint -pin_names [ordered_pins right] -region right:$low-$high -group -order

# wake and interrupt on the north edge above the control, which sits
# at the clock hub, west of survivor 0
set high [expr {[[$survivor0 getBBox] xMin] / 1000.0 - $macro_halo}]
set low  [expr {$high - 100.0}]
set_io_pin_constraint -pin_names [ordered_pins top] -region top:$low-$high -group -order

# clk_core near the southwest corner, under capture buffer 0, so that
# the trunk starts in the channel below it. Test and reset pins follow.
set bottom_pins [ordered_pins bottom]
if {[get_full_name [lindex $bottom_pins 0]] ne "clk_core"} {
  error "floorplan: clk_core must lead the south edge's order"
}
set_io_pin_constraint -pin_names [lindex $bottom_pins 0] -region bottom:60-80
set_io_pin_constraint -pin_names [lrange $bottom_pins 1 end] -region bottom:100-[expr {[[$capture0 getBBox] xMax] / 1000.0}] -group -order

place_pins -hor_layers met3 -ver_layers met2

# Every signal pin then goes exactly where release 3.0's abstract has
# it, so that the chip's top level takes the block without change. The
# constraints above put the groups on the right spans, but place_pins
# slides a group within its span with the netlist, which moved the west
# pins 4.08 um and the east pins 53.04 um. The shapes are copied as
# rectangles, because a pin placed by its centre lands half a database
# unit off the manufacturing grid where its height is odd.
set tech [[ord::get_db] getTech]
set pin_table [open [file join [file dirname [info script]] .. tests pins release_3.0.txt]]
set pinned 0
while {[gets $pin_table line] >= 0} {
  if {[string index $line 0] eq "#" || [lindex $line 0] in {size VPWR VGND}} {
    continue
  }
  lassign $line name layer x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: release 3.0's pin $name is no port of the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] \
    [expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}]
  $bpin setPlacementStatus PLACED
  incr pinned
}
close $pin_table
set signal_ports [llength [lsearch -all -inline -not -regexp [lmap port [get_ports *] {get_full_name $port}] {^(VPWR|VGND)$}]]
if {$pinned != $signal_ports} {
  error "floorplan: $pinned pins placed from release 3.0's table, against $signal_ports signal ports"
}
puts "floorplan: $pinned signal pins at release 3.0's positions"

# ==================================================================
# power grid and scan flops
# ==================================================================

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] scan.tcl]
scan_replace_flops

hook floorplan

report_design_area
write_db  $build/floorplan/$top.odb
write_def $build/floorplan/$top.def
