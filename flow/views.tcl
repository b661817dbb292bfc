# ------------------------------------------------------------------
# views.tcl  hand-off views of one corner and mode
# ------------------------------------------------------------------

# Each corner is written in a session of its own, because with several
# corners loaded a fast view takes the slow clock-to-output and would
# hide hold misses at the chip level.

set top     fellhorn_mdm
set build   $::env(BUILD_DIR)
set handoff $::env(VIEW_HANDOFF)
set work    $::env(VIEW_WORK)
set corner  $::env(VIEW_CORNER)
set mode    $::env(VIEW_MODE)
set sdc     $::env(VIEW_SDC)
set outputs $::env(VIEW_OUTPUTS)
set grade   [expr {[info exists ::env(VIEW_GRADE)] ? $::env(VIEW_GRADE) : ""}]

set_thread_count $::env(FLOW_THREADS)

set kit   $::env(PDK_ROOT)/sky130A/libs.ref
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane

set library_corner(ss) ss_100C_1v60
set library_corner(tt) tt_025C_1v80
set library_corner(ff) ff_n40C_1v95
set role_of(ss)  slow
set role_of(tt)  typical
set role_of(ff)  fast
set rules_of(ss) max
set rules_of(tt) nom
set rules_of(ff) min

set fill_masters {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}

# ==================================================================
# libraries and design
# ==================================================================

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library_corner($corner).lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty $build/lib/$master.lib
}
read_db $::env(VIEW_DESIGN)

# ==================================================================
# abstract, outline and netlists
# ==================================================================

# The abstract is written with every used layer closed over the die.
# Its obstructions are redrawn afterwards, so that the signal pins at
# the edge stay open.
if {"lef" in $outputs} {
  write_abstract_lef -bloat_occupied_layers $work/$top.written.lef

  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set um    [expr {double([$block getDbUnitsPerMicron])}]
  set outline [open $work/$top.outline w]
  foreach {name box} [list die $die core $core] {
    puts $outline [format "%-5s %9.3f %9.3f %9.3f %9.3f" $name \
      [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
  }
  close $outline
}

if {"netlist" in $outputs} {
  write_verilog -remove_cells $fill_masters $handoff/$top.v
  write_verilog -include_pwr_gnd -remove_cells $fill_masters $handoff/$top.pg.v
}

if {[lsearch -regexp $outputs {^(spef|lib|sdc)$}] < 0} {
  exit
}

# ==================================================================
# parasitics
# ==================================================================

set spef $handoff/$top.$library_corner($corner).spef
if {"spef" in $outputs} {
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rules_of($corner).calibre
  write_spef $spef
}
read_spef $spef

# ==================================================================
# constraints
# ==================================================================

# The port budgets take their reference pins from the extracted tree,
# so the constraints are read after the parasitics. The SDC of a mode
# is written as sign-off reads it, with the test inputs held. The
# timing views leave them free, as the layout flow does, so that they
# also carry the scan and test arcs.
set ::env(SIGNOFF_ROLE) $role_of($corner)
if {"sdc" in $outputs} {
  set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 1
read_sdc $sdc

# The fast grade's files carry the grade in their names. The standard
# grade's keep the names of a single-grade hand-off, and shift, which
# both grades share, has none.
set sdc_set [expr {$grade eq "" ? $mode : "${mode}_$grade"}]
puts "views: $corner $sdc_set"
if {$mode eq "func"} {
  puts [format "views: clk_core period %.3f ns" [get_property [get_clocks clk_core] period]]
}
report_worst_slack -max
report_worst_slack -min

# ==================================================================
# timing views
# ==================================================================

if {"lib" in $outputs} {
  set lib_part     [expr {$grade eq "" ? "" : ".$grade"}]
  set library_part [expr {$grade eq "" ? "" : "_$grade"}]
  write_timing_model -library_name ${top}${library_part}_$library_corner($corner) $handoff/$top$lib_part.$library_corner($corner).lib
}

# Port budgets go out with their reference pins resolved, and the
# SRAM derates of this corner, so the file reads without the helper.
# The mean clock arrival that each clock's budgets count from goes
# beside it.
if {"sdc" in $outputs} {
  write_sdc -map_hpins $handoff/$top.$sdc_set.$library_corner($corner).sdc
  set arrivals [open $work/$top.$sdc_set.$library_corner($corner).arrivals w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $arrivals [format "%-9s %-13s %-9s %8.4f" $sdc_set $library_corner($corner) $name [mean_clock_arrival $name]]
  }
  close $arrivals
}
