# ------------------------------------------------------------------
# fellhorn_mdm.sdc  clocks, ports and exceptions of both modes
# ------------------------------------------------------------------

# The mode file names the clock on the clk_core pin in core_clock.

# ==================================================================
# clk_fe and clk_host
# ==================================================================

create_clock -name clk_fe   -period 102.560 [get_ports clk_fe]
create_clock -name clk_host -period  31.250 [get_ports clk_host]

set_clock_uncertainty -setup 3.077 [get_clocks clk_fe]
set_clock_uncertainty -hold  0.050 [get_clocks clk_fe]
set_clock_uncertainty -setup 0.938 [get_clocks clk_host]
set_clock_uncertainty -hold  0.050 [get_clocks clk_host]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ==================================================================
# drivers and loads
# ==================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ==================================================================
# derates
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only. At the slow corner their
# arcs are stretched by 2.0, the kit's slow-to-typical ratio for the
# standard cells, because 10% would hide a failing read path. At the
# other corners the 10% floor for typical-only views applies. The
# layout flow sets no corner role, so it times the slow derate at
# every corner.
set sram_cells [get_lib_cells */sky130_sram_*]
set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}
if {$corner_role eq "slow"} {
  set_timing_derate -cell_delay -late 2.00 $sram_cells
} else {
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}
set_timing_derate -cell_delay -early 0.90 $sram_cells

# ==================================================================
# SRAM input slew
# ==================================================================

# The macros' address and mask pins carry a 0.04 ns limit that no
# cell meets. The layout flow's run-time copy of the SRAM views sets
# them to 0.5 ns, the limit of the macros' other inputs, and the
# project's own check holds them there. SDC sets no limit on a pin,
# and 0.5 ns over the whole design cost about 16,000 buffers at the slow
# corner, so the design keeps the cells' own 1.5 ns. No limit is set
# on clock paths, because the tree builder takes such a limit as its
# aim for the leaves (326 ps at 0.5 ns, against 182 ps from the
# library), which broke the clock slew limit at the typical corner.
set_max_transition 1.500 [current_design]

# ==================================================================
# port budgets
# ==================================================================

source /opt/signoff/sdc.tcl

# front end on clk_fe
set outside [at_mean_arrival clk_fe]
set fe_inputs  [get_ports {fe_rx_i[*] fe_rx_q[*] fe_rx_valid}]
set fe_outputs [get_ports {fe_tx_i[*] fe_tx_q[*] fe_tx_valid fe_rx_on fe_tx_on fe_channel[*] fe_retune}]
set_input_delay  {*}$outside -max 46.0 $fe_inputs
set_input_delay  {*}$outside -min  0.0 $fe_inputs
set_output_delay {*}$outside -max 46.0 $fe_outputs
set_output_delay {*}$outside -min  0.0 $fe_outputs

# host stream on clk_host
set outside [at_mean_arrival clk_host]
set host_inputs  [get_ports {host_s_axis_tdata[*] host_s_axis_tvalid host_s_axis_tlast host_m_axis_tready}]
set host_outputs [get_ports {host_m_axis_tdata[*] host_m_axis_tvalid host_m_axis_tlast host_s_axis_tready}]
set_input_delay  {*}$outside -max 15.0 $host_inputs
set_input_delay  {*}$outside -min  0.0 $host_inputs
set_output_delay {*}$outside -max 15.0 $host_outputs
set_output_delay {*}$outside -min  0.0 $host_outputs

# wake and interrupt on the core clock
set outside [at_mean_arrival $core_clock]
set mcu_outputs [get_ports {mcu_wake mcu_irq}]
set_output_delay {*}$outside -max 6.4 $mcu_outputs
set_output_delay {*}$outside -min 0.0 $mcu_outputs

# scan chains 0 to 5 on the core clock
set core_period [get_property [get_clocks $core_clock] period]
set scan_budget [expr {0.2 * $core_period}]
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$outside -max $scan_budget $scan_core_inputs
set_input_delay  {*}$outside -min 0.0          $scan_core_inputs
set_output_delay {*}$outside -max $scan_budget $scan_core_outputs
set_output_delay {*}$outside -min 0.0          $scan_core_outputs

# scan chain 6 on clk_fe
set outside [at_mean_arrival clk_fe]
set_input_delay  {*}$outside -max 20.5 [get_ports {scan_in[6]}]
set_input_delay  {*}$outside -min  0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 20.5 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min  0.0 [get_ports {scan_out[6]}]

# scan chain 7 on clk_host
set outside [at_mean_arrival clk_host]
set_input_delay  {*}$outside -max 6.25 [get_ports {scan_in[7]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 6.25 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[7]}]

# ==================================================================
# asynchronous resets
# ==================================================================

# The input delays only give each reset port its own domain's clock.
set_input_delay 0.0 -clock $core_clock [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_fe      [get_ports rst_fe_n]
set_input_delay 0.0 -clock clk_host    [get_ports rst_host_n]
set reset_ports [get_ports {rst_core_n rst_fe_n rst_host_n}]

# Each reset is asserted asynchronously and released through its own
# synchronizer, and in test mode it reaches the flops directly. The
# bound keeps every reset path shorter than the fast grade's core
# period of 10.68 ns.
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ==================================================================
# clock-domain crossings
# ==================================================================

# The three clocks are asynchronous. Every crossing passes a toggle
# through a two-flop synchronizer, or a Gray pointer of an asynchronous
# FIFO, with its data held still, so the data path is bounded to less
# than the fast grade's core period and has no hold check. The core
# reset enters the front end's reset synchronizer on the same bound,
# which then covers its recovery check, and has no removal check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks clk_fe]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks $core_clock]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks clk_host]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks $core_clock]
