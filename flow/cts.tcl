# ------------------------------------------------------------------
# cts.tcl  clock trees, propagated timing and repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build/place/$top.odb
load_timing

set_placement_padding -masters $tie_master -left 1 -right 1

# ==================================================================
# clock trees
# ==================================================================

set cts_options [list \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -balance_levels]
hook cts
clock_tree_synthesis {*}$cts_options

# The port budgets count from the mean arrival at the registers, which
# exists only now, so the constraints are read again over the tree.
set ::clock_tree_built 1
load_timing

# ==================================================================
# repair over the tree
# ==================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement -verbose

# ==================================================================
# reports
# ==================================================================

estimate_parasitics -placement
set reports $build/cts
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_clock_skew -setup > $reports/skew.rpt
report_checks -scenes ss -path_delay max -group_path_count 1 -format end > $reports/groups.rpt
report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/worst_paths.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -format end > $reports/hold.rpt

# enable paths of the five region gates, with the clock's arrival at each
set gate_report $reports/gate_paths.rpt
file delete -force $gate_report
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  report_checks -scenes ss -path_delay max -to [get_pins -of_objects $gate -filter "name == GATE"] \
    -format full_clock_expanded >> $gate_report
}

write_db  $build/cts/$top.odb
write_def $build/cts/$top.def
