# ------------------------------------------------------------------
# eco_metal.tcl  metal-only ECO routing on met1 to met3
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set scratch $::env(ECO_SCRATCH)
set edits   $::env(ECO_EDITS)
set output  $::env(ECO_OUTPUT)

# The scratch DEF holds every unchanged net as special wiring, which
# the router keeps as fixed shapes. The released .odb is not read
# here, because the tool stops on it in this session.
read_def $scratch
set block [ord::get_db_block]

# ==================================================================
# edits
# ==================================================================

proc find_net {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name"
}

proc find_iterm {name pin} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      return $iterm
    }
  }
  error "eco: no instance $name"
}

set changed [dict create]
set file [open $edits]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  switch -- [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
      dict set changed [lindex $words 1] 1
    }
    disconnect {
      set iterm [find_iterm [lindex $words 1] [lindex $words 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: [lindex $words 1]/[lindex $words 2] is on no net"
      }
      dict set changed [$net getName] 1
      $iterm disconnect
    }
    connect {
      set iterm [find_iterm [lindex $words 1] [lindex $words 2]]
      if {[$iterm getNet] ne "NULL"} {
        error "eco: [lindex $words 1]/[lindex $words 2] is still on [[$iterm getNet] getName]"
      }
      set net [find_net [lindex $words 3]]
      $iterm connect $net
      dict set changed [$net getName] 1
    }
    default {
      error "eco: unparsed edit: $line"
    }
  }
}
close $file

# Every changed net must be a regular one, and all others special
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name] == [$net isSpecial]} {
    error "eco: net $name is [expr {[$net isSpecial] ? {special} : {regular}}] in the scratch DEF"
  }
}
puts "eco: [dict size $changed] changed nets"

# ==================================================================
# routing of the changed nets
# ==================================================================

# met4 and up stay as release 2.0 drew them, so new wire keeps to
# met1 to met3. The detailed router's top layer is met4 all the same,
# because it routes a net with wire above its top layer anew, and
# changed nets such as a reset tree keep their met4 wire. The splice
# refuses any new wire or via on via3 and up.
set cells [llength [$block getInsts]]
set route_options {}
hook eco_metal_route
set_routing_layers -signal met1-met3 -clock met1-met3
global_route -allow_congestion -verbose
detailed_route \
  -bottom_routing_layer met1 \
  -top_routing_layer met4 \
  -output_drc $output/drc_scratch.rpt \
  -verbose 1 \
  {*}$route_options
if {[llength [$block getInsts]] != $cells} {
  error "eco: routing added [expr {[llength [$block getInsts]] - $cells}] cells"
}

# ==================================================================
# checks of the changed nets
# ==================================================================

set antennas 0
set report [open $output/antenna.rpt w]
foreach name [dict keys $changed] {
  set count [check_antennas -net $name -verbose]
  puts $report "$name $count"
  incr antennas $count
}
close $report
puts "eco: antenna violations on changed nets $antennas"
if {$antennas > 0} {
  error "eco: $antennas antenna violations on changed nets, see $output/antenna.rpt"
}
hook eco_metal_checks

write_def $output/routed.def
