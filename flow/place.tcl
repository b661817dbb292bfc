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

# clk_core flops behind the region gates
set block [ord::get_db_block]
set gate_report [open $reports/clock_gating.rpt w]
set gated 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  set flops 0
  set gated_clock [[[$block findInst [get_full_name $gate]] findITerm GCLK] getNet]
  foreach iterm [$gated_clock getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      incr flops
    }
  }
  puts $gate_report [format "%-28s %6d flops" [get_full_name $gate] $flops]
  incr gated $flops
}
set free 0
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[[$iterm getInst] findITerm SCD] ne "NULL"} {
    incr free
  }
}
puts $gate_report [format "%-28s %6d flops" "ungated" $free]
puts $gate_report [format "%-28s %6.1f %%" "behind a gate" [expr {100.0 * $gated / ($gated + $free)}]]
close $gate_report

write_db  $build/place/$top.odb
write_def $build/place/$top.def
write_verilog $build/place/$top.v
