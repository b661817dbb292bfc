# ------------------------------------------------------------------
# eco_metal_final.tcl  final database of the metal-only ECO
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set patched $::env(ECO_PATCHED)
set reports $::env(ECO_OUTPUT)

read_def $patched
set ::clock_tree_built 1
load_timing

set fill_masters {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}

# ==================================================================
# final checks
# ==================================================================

check_placement -verbose
check_antennas -report_file $reports/antenna.rpt
drt::check_drc -output_file $reports/drc.rpt
hook eco_metal_checks

# ==================================================================
# final database, DEF and netlist
# ==================================================================

write_db  $reports/$top.odb
write_def $reports/$top.def
write_verilog -remove_cells $fill_masters $reports/$top.v

# ==================================================================
# extracted timing at both corners
# ==================================================================

foreach corner {ss ff} {
  extract_parasitics -ext_model_file $rc_rules($corner)
  write_spef $reports/$top.$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $reports/$top.$corner.spef
}
puts "eco final:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/worst_paths.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format end > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
