# ------------------------------------------------------------------
# pdn.tcl  power grid with SRAM rings
# ------------------------------------------------------------------

# ==================================================================
# supply nets
# ==================================================================

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ==================================================================
# core grid
# ==================================================================

# met1 rails, met4 columns and met5 rows. The met5 rows run out to
# the die edge, where they become the block's supply pins on the
# east and west sides.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 46.00 -offset 23.00
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 47.60 -offset 23.80 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ==================================================================
# SRAM grids
# ==================================================================

# A met4 ring around each macro. The core met5 rows pass over the ring
# and the macro, and vias join them to the ring and to the macro's
# own met4 supply pins. A met5 side on the ring would cut those rows
# short of the macro, so the ring stays on met4.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_ring    -grid sram -layers met4 -widths 1.60 -spacings 1.70 -core_offsets 2.00
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net VPWR -floorplanning
check_power_grid -net VGND -floorplanning
