# ------------------------------------------------------------------
# views.tcl  hand-off views of one corner and mode
# ------------------------------------------------------------------

# Each corner is written in a session of its own, because with several
# corners loaded a fast view takes the slow clock-to-output and would
# hide hold misses at the chip level.

set top     fellhorn_mdm
set build   $::env(BUILD_DIR)
set corner  $::env(VIEW_CORNER)
set mode    $::env(VIEW_MODE)
set sdc     $::env(VIEW_SDC)
set outputs $::env(VIEW_OUTPUTS)
set handoff $build/handoff

set_thread_count $::env(FLOW_THREADS)

set kit   $::env(PDK_ROOT)/sky130A/libs.ref
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane

set library_corner(ss) ss_100C_1v60
set library_corner(tt) tt_025C_1v80
set library_corner(ff) ff_n40C_1v95
set role_of(ss) slow
set role_of(tt) typical
set role_of(ff) fast
set rules_of(ss)   max
set rules_of(tt)   nom
set rules_of(ff)   min

# ==================================================================
# libraries and design
# ==================================================================

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library_corner($corner).lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty $build/lib/$master.lib
}
read_db $build/final/$top.odb

# The SDC picks the SRAM derate by the corner's role.
set ::env(SIGNOFF_ROLE) $role_of($corner)
set ::clock_tree_built 1
read_sdc $sdc

# ==================================================================
# parasitics
# ==================================================================

set spef $handoff/$top.$library_corner($corner).spef
if {"spef" in $outputs} {
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rules_of($corner).calibre
  write_spef $spef
}
read_spef $spef
puts "views: $corner $mode"
report_worst_slack -max
report_worst_slack -min

# ==================================================================
# views
# ==================================================================

if {"lib" in $outputs} {
  write_timing_model -library_name ${top}_$library_corner($corner) $handoff/$top.$library_corner($corner).lib
}
if {"lef" in $outputs} {
  write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
}
if {"sdc" in $outputs} {
  write_sdc -map_hpins $handoff/$top.$mode.sdc
}
