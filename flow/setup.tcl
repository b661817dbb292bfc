# ------------------------------------------------------------------
# setup.tcl  libraries, corners and settings of every stage
# ------------------------------------------------------------------

set top       fellhorn_mdm
set build     $::env(BUILD_DIR)
set sdc_func  $::env(SDC_FUNC)
set threads   $::env(FLOW_THREADS)

set_thread_count $threads

# ==================================================================
# kit
# ==================================================================

set kit   $::env(PDK_ROOT)/sky130A/libs.ref
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane

set cell_lib(ss) $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_lib(ff) $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules(ss) $rules/rules.openrcx.sky130A.max.calibre
set rc_rules(ff) $rules/rules.openrcx.sky130A.min.calibre

set sram_masters {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
}

# ==================================================================
# corners
# ==================================================================

# The SRAMs have a typical view only, read at both corners. The copy
# under build/lib drops their 0.04 ns pin slew limit, which no cell
# meets and which would stop repair; the SDC sets the limit instead.
define_corners ss ff
foreach corner {ss ff} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach master $sram_masters {
    read_liberty -corner $corner $build/lib/$master.lib
  }
}

# Run-time copies of the views under build/lib count antennas as
# sign-off does: SRAM inputs have a gate area, the diode has none.
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $build/lib/sky130_fd_sc_hd.lef
foreach master $sram_masters {
  read_lef $build/lib/$master.lef
}

# ==================================================================
# cells kept out of repair
# ==================================================================

set dont_use_cells {
  sky130_fd_sc_hd__probe_*
  sky130_fd_sc_hd__probec_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__dlx*
  sky130_fd_sc_hd__dlrt*
  sky130_fd_sc_hd__edfxtp_*
  sky130_fd_sc_hd__sedfxtp_*
}

# ==================================================================
# layout settings
# ==================================================================

set site          unithd
set tap_master    sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance  14
set signal_layers met1-met4
set tie_master    sky130_fd_sc_hd__conb_1
set macro_halo    10.0

# ==================================================================
# stage hooks
# ==================================================================

# A stage calls its hooks by name. The tool's own settings live in
# the file that FLOW_HOOKS names, outside this folder.
proc hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
    if {[info commands hook_$name] ne ""} {
      hook_$name
    }
  }
}

# ==================================================================
# constraints and wires after a database is read
# ==================================================================

# Signals stay on met1 to met4, because met5 carries the supply rows.
proc load_timing {} {
  global sdc_func dont_use_cells signal_layers
  read_sdc $sdc_func
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $signal_layers
  set_wire_rc -signal -layer met2
  set_wire_rc -clock  -layer met4
  hook timing
}
