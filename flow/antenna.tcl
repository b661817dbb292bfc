# ------------------------------------------------------------------
# antenna.tcl  antenna check of a routed DEF as sign-off sees it
# ------------------------------------------------------------------

# The SRAM views give their inputs a gate area, and the cell views
# give the antenna diode none, so that a diode counts by its diffusion
# alone, as in sign-off.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(ANTENNA_CELL_LEF)
foreach lef $::env(ANTENNA_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)

puts "antenna: [check_antennas -report_file $::env(ANTENNA_REPORT)] nets over a limit"
