# ------------------------------------------------------------------
# scan.tcl  scan flop swap and chain stitching
# ------------------------------------------------------------------

# ==================================================================
# swap every flop for its scan twin
# ==================================================================

# Each D flop of the kit has a twin with a scan mux (sky130_fd_sc_hd__s
# before its name). The twin takes the flop's name and nets, its SCE
# goes to scan_en, and SCD stays open until the chains are stitched.
proc scan_replace_flops {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set name   [$inst getName]
    set twin   [$db findMaster sky130_fd_sc_hd__s[string range [[$inst getMaster] getName] 17 end]]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for [[$inst getMaster] getName]"
    }
    set wiring {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend wiring [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $wiring {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
  }

  global_connect
  puts "scan: [llength $flops] flops swapped for scan flops"
}

# ==================================================================
# clock of a flop
# ==================================================================

# Walks back from a clock pin through buffers, inverters and clock
# gates to the port that drives it.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ==================================================================
# stitch eight chains by location
# ==================================================================

# Chains 0 to 5 take the clk_core flops in six columns of equal count,
# chain 6 the clk_fe flops and chain 7 the clk_host flops. Inside a
# chain the flops go in 50 um bands, alternately east and west.
proc scan_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / 50000)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A chain must not end on the first stage of a synchronizer, whose
# input comes from another clock or from a pin.
proc scan_first_stage {inst} {
  return [string match *stage1* [$inst getName]]
}

proc scan_stitch_chains {} {
  set block [ord::get_db_block]

  set domain(clk_core) {}
  set domain(clk_fe)   {}
  set domain(clk_host) {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set port [scan_clock_port [$inst findITerm CLK]]
    if {![info exists domain($port)]} {
      error "scan: [$inst getName] is clocked from '$port'"
    }
    lappend domain($port) $inst
  }

  # six clk_core columns of equal count
  set by_x [lmap inst $domain(clk_core) {list [lindex [$inst getLocation] 0] $inst}]
  set by_x [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]
  set total [llength $by_x]
  for {set chain 0} {$chain < 6} {incr chain} {
    set first [expr {$chain * $total / 6}]
    set last  [expr {($chain + 1) * $total / 6 - 1}]
    set chains($chain) [scan_order [lrange $by_x $first $last]]
  }
  set chains(6) [scan_order $domain(clk_fe)]
  set chains(7) [scan_order $domain(clk_host)]

  for {set chain 0} {$chain < 8} {incr chain} {
    set flops $chains($chain)
    if {![llength $flops]} {
      error "scan: chain $chain is empty"
    }

    # move a synchronizer's first stage off the end
    set end [expr {[llength $flops] - 1}]
    for {set index $end} {$index >= 0 && [scan_first_stage [lindex $flops $index]]} {incr index -1} {}
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer stages"
    }
    if {$index != $end} {
      set keep [lindex $flops $index]
      set flops [lreplace $flops $index $index]
      lappend flops $keep
    }

    # scan_in to the first flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    [[lindex $flops 0] findITerm SCD] connect $net

    # each flop to the next
    set previous [lindex $flops 0]
    foreach inst [lrange $flops 1 end] {
      [$inst findITerm SCD] connect [scan_output_net $previous]
      set previous $inst
    }

    # last flop to scan_out, whose tie cell goes
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out connect [scan_output_net $previous]
    if {$old ne "NULL"} {
      scan_remove_tie $old
    }
    set chain_length($chain) [llength $flops]
  }

  puts "scan: chain lengths [lmap chain {0 1 2 3 4 5 6 7} {set chain_length($chain)}]"
}

proc scan_output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# The RTL ties scan_out low until the chains exist.
proc scan_remove_tie {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
