# ------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of the block
# ------------------------------------------------------------------

# gatesyn synth.tcl TOP OUT_DIR SDC SOURCES..
set top     [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc     [lindex $argv 2]
set sources [lrange $argv 3 end]

set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# ==================================================================
# libraries
# ==================================================================

# The slow corner comes first, so that it sets the units, and the
# SRAM views come last.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

set_dont_use {
  sky130_fd_sc_hd__probe_*
  sky130_fd_sc_hd__probec_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__sdlclkp_1
  sky130_fd_sc_hd__sdlclkp_2
  sky130_fd_sc_hd__dlx*
  sky130_fd_sc_hd__dlrt*
  sky130_fd_sc_hd__edfxtp_*
  sky130_fd_sc_hd__sedfxtp_*
}

# ==================================================================
# design rules and registers
# ==================================================================

# Registers are kept one for one with the RTL, so that the netlist
# can be proved against it register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# ==================================================================
# read and build
# ==================================================================

# Units named in SYNTH_KEEP stay modules until the netlist is written
# flat, so that every cell name starts with its unit's instance.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP)
}

read_rtl -top $top $sources
link_design $top
read_sdc -read_dir [file dirname $sdc] -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v

# ==================================================================
# reports and reference
# ==================================================================

report_design_area
report_cell_usage
report_checks -path_count 5
write_reference $out_dir/reference.v
