# ------------------------------------------------------------------
# place.tcl  placement, scan stitching, repair and timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $build/floorplan/$top.odb
load_timing
hook place

set_placement_padding -masters $tie_master -left 1 -right 1

# ==================================================================
# first placement and scan chains
# ==================================================================

# Chains are stitched by the flops' places, so a quick placement that
# ignores timing comes first.
global_placement -density 0.55 -skip_io
scan_stitch_chains
global_connect

# ==================================================================
# timing-driven placement and repair
# ==================================================================

buffer_ports
global_placement -density 0.55 -timing_driven -incremental

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1
detailed_placement
check_placement -verbose

# ==================================================================
# reports at the slow corner
# ==================================================================

estimate_parasitics -placement
set reports $build/place
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min

report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full > $reports/worst_paths.rpt
report_checks -scenes ss -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end > $reports/endpoints.rpt
report_checks -scenes ss -path_delay max -group_path_count 1 -format end > $reports/groups.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format end > $reports/hold.rpt
hook place_reports

write_db  $build/place/$top.odb
write_def $build/place/$top.def
write_verilog $build/place/$top.v
