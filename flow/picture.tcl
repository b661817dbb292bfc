# ------------------------------------------------------------------
# picture.tcl  small PNG of a stage's layout
# ------------------------------------------------------------------

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_lef $kit/sky130_sram_macros/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros only, without the supply rails that would hide them
save_image -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  $::env(PICTURE_PNG)
