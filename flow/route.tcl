# ------------------------------------------------------------------
# route.tcl  global route, repair, antennas and detailed route
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build/cts/$top.odb
set ::clock_tree_built 1
load_timing

set reports $build/route
set_placement_padding -masters $tie_master -left 1 -right 1

# ==================================================================
# SRAM pin antennas
# ==================================================================

# The SRAM views give their inputs no gate area, so the antenna check
# would pass long wires into them that break the rule in the GDS. Each
# input gets the gate area of a small cell's input, here and in the
# run-time LEF copies that sign-off reads.
set sram_gate_area 0.06
foreach master $sram_masters {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      if {![$mterm hasDefaultAntennaModel]} {
        $mterm createDefaultAntennaModel
      }
      [$mterm getDefaultAntennaModel] addGateAreaEntry $sram_gate_area
    }
  }
}

# ==================================================================
# global route
# ==================================================================

# Capacity is cut most on met1, which the cells' pins crowd, and least
# on met3 and met4, which carry the long wires between the macros.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
hook route

global_route -congestion_report_file $reports/congestion.rpt -verbose

# ==================================================================
# antennas
# ==================================================================

set diode_master sky130_fd_sc_hd__diode_2
repair_antennas $diode_master -ratio_margin 30
check_antennas -report_file $reports/antenna_global.rpt

# ==================================================================
# repair on global routes, both corners
# ==================================================================

global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
puts "global route:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $reports/global_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format end > $reports/global_hold.rpt
write_db $reports/global.odb

# ==================================================================
# detailed route
# ==================================================================

detailed_route \
  -bottom_routing_layer met1 \
  -top_routing_layer met4 \
  -output_drc $reports/drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $reports/antenna.rpt

# The router drops its patches on extraction, so the database and DEF
# are written first.
write_db  $build/route/$top.odb
write_def $build/route/$top.def
write_verilog $build/route/$top.v

# ==================================================================
# reports on extracted wires
# ==================================================================

foreach corner {ss ff} {
  extract_parasitics -ext_model_file $rc_rules($corner)
  write_spef $reports/$top.$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $reports/$top.$corner.spef
}
puts "detailed route:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/worst_paths.rpt
report_checks -scenes ss -path_delay max -group_path_count 1 -format end > $reports/groups.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format end > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
