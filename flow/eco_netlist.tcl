# ------------------------------------------------------------------
# eco_netlist.tcl  connectivity of the routed database for the ECO
# ------------------------------------------------------------------

# Writes every instance with its master and place, every pin with its
# net, and every port with its net, in the database's own names, so
# that the patch names objects exactly as the ECO stage finds them.
source [file join [file dirname [info script]] setup.tcl]

set start  $::env(ECO_START)
set output $::env(ECO_CONNECTIVITY)

read_db $start
set block [ord::get_db_block]

set file [open $output w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $file "I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $file "P [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $file "T [$bterm getName] [$bterm getIoType] [$net getName]"
}
close $file
puts "eco_netlist: [llength [$block getInsts]] instances written to $output"
