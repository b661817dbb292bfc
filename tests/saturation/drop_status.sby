# ------------------------------------------------------------------
# drop_status.sby  IRQ_STATUS bit 3 after every drop
# ------------------------------------------------------------------

[tasks]
prove
cover

# The clock gates keep their latches, so both clock edges are modelled
[options]
prove: mode prove
prove: depth 6
cover: mode cover
cover: depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top drop_status_check sky130_fd_sc_hd__sdlclkp_4.v clock_gate.sv packet_builder.sv control_registers.sv drop_status_check.sv
prep -top drop_status_check

[files]
rtl/sky130_fd_sc_hd__sdlclkp_4.v
rtl/clock_gate.sv
rtl/packet_builder.sv
rtl/control_registers.sv
drop_status_check.sv
