# ------------------------------------------------------------------
# check_placed.tcl  constraints, macros and supplies of a placed DEF
# ------------------------------------------------------------------

# placed DEF, one mode's SDC, and whether to check the layout too
set def    $::env(CHECK_DEF)
set sdc    $::env(CHECK_SDC)
set layout [expr {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT)}]
set mode   [file rootname [file tail $sdc]]

set failures 0
proc fail {group text} {
  incr ::failures
  puts "FAIL  $group  $text"
}
proc note {group text} {
  puts "note  $group  $text"
}

# ==================================================================
# libraries and the placed design
# ==================================================================

# The SRAM views are the flow's run-time copies, which the constraints
# expect in place of the kit's.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram_masters {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
}
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master $sram_masters {
  read_lef $kit/sky130_sram_macros/lef/$master.lef
  read_liberty $::env(CHECK_LIB_DIR)/$master.lib
}
read_def $def

set block [ord::get_db_block]

# ==================================================================
# constraints
# ==================================================================

# Every warning while the SDC is read counts, because a pattern that
# matches nothing is only a warning.
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail sdc "$mode: [string trim $line]"
  }
}

# A clock pin held by a tie cell is not an endpoint. The macros' unused
# read port is tied off that way.
proc tied_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__conb_* $master]} {
      return 1
    }
  }
  return 0
}

utl::teeStringBegin
check_setup -verbose
set report [utl::teeStringEnd]
set kind ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> kind]} {
    continue
  }
  set item [string trim $line]
  if {$item eq "" || $kind eq ""} {
    continue
  }
  if {[string match "unclocked*" $kind] && [tied_pin $item]} {
    note setup "$mode: $item is tied to a constant"
  } else {
    fail setup "$mode: $kind: $item"
  }
}

# An output without a delay is no endpoint to check_setup, so every
# port is asked for its worst path.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {[get_property $port direction] eq "output"} {
    set ends [find_timing_paths -to $port -unconstrained -group_path_count 1]
  } else {
    set ends [find_timing_paths -from $port -unconstrained -group_path_count 1]
  }
  if {![llength $ends]} {
    note setup "$mode: $name has no timing path"
  }
  foreach end $ends {
    if {[$end is_unconstrained]} {
      fail setup "$mode: port $name is unconstrained"
    }
  }
}

# ==================================================================
# macros
# ==================================================================

if {$layout} {
  set die  [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 6} {
    fail macros "[llength $macros] macros placed, 6 expected"
  }

  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail macros "$name reaches outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail macros "$name at ([$box xMin] [$box yMin]) is off the manufacturing grid"
    }
    # A quarter turn would put the macro's pins across the tracks.
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      fail macros "$name is turned [$inst getOrient]"
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  # cells on their sites and clear of the macros
  utl::teeStringBegin
  set status [catch {check_placement -verbose} message]
  set report [utl::teeStringEnd]
  if {$status} {
    fail placement $message
  }

  # ================================================================
  # supplies
  # ================================================================

  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 20} {
          fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open > 20} {
    fail supply "[expr {$open - 20}] more supply pins not connected"
  }

  foreach net {VPWR VGND} {
    utl::teeStringBegin
    set status [catch {check_power_grid -net $net} message]
    set report [utl::teeStringEnd]
    if {$status} {
      fail supply "$net: $message"
    }
    foreach line [split $report "\n"] {
      if {[regexp {WARNING|ERROR} $line]} {
        fail supply "$net: [string trim $line]"
      }
    }
  }
}

# ==================================================================
# verdict
# ==================================================================

if {$failures} {
  puts "check_placed: $mode: $failures failures"
  exit 1
}
puts "check_placed: $mode: passed"
