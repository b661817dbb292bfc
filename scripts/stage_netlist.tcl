# ------------------------------------------------------------------
# stage_netlist.tcl  netlist of a layout stage's database
# ------------------------------------------------------------------

set design  $::env(STAGE_DESIGN)
set netlist $::env(STAGE_NETLIST)

if {![file readable $design]} {
  puts "stage_netlist: FAIL $design is missing"
  exit 1
}

read_db $design

# Fill carries no logic and stays out, as in the hand-off netlist
set fill_masters {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}
write_verilog -remove_cells $fill_masters $netlist.new
file rename -force $netlist.new $netlist
puts "stage_netlist: written $netlist with [llength [[ord::get_db_block] getInsts]] instances"
