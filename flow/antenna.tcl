# ------------------------------------------------------------------
# antenna.tcl  antenna check of a routed DEF as sign-off sees it
# ------------------------------------------------------------------

# The router's own check counts a diode's gate area, which sign-off's
# does not, so the routed layout is checked again here, with the SRAM
# views that give their inputs a gate area.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef $::env(ANTENNA_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)

puts "antenna: [check_antennas -report_file $::env(ANTENNA_REPORT)] nets over a limit"
