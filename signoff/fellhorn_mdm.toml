# ------------------------------------------------------------------
# fellhorn_mdm.toml  sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/fellhorn_mdm.limits.toml"
design  = "design.json"

# Layout stage judged (final, or place and cts while working)
[vars]
stage = "final"

[files]
synth = "build/synth/fellhorn_mdm.v"
def   = "build/$stage/fellhorn_mdm.def"
gds   = "build/final/fellhorn_mdm.gds"

# ==================================================================
# scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so functional mode holds scan_en and test_mode low"

# ==================================================================
# modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==================================================================
# macros
# ==================================================================

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# ==================================================================
# ports
# ==================================================================

# Every port is driven and loaded as the SDC states.
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Wake and interrupt keep their budget in shift.
[[timing.port]]
name      = "mcu_*"
modes     = ["shift"]
output_ns = [0.0, 6.4]

# Scan ports take about a fifth of their chain's clock period each way.
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 19.5]
output_pct = [0.0, 19.5]

# ==================================================================
# clock-domain crossings
# ==================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_scheduler.ctl_retune_toggle", "u_control.u_scheduler.ctl_toggle",
          "u_frontend.u_cic_decimator.sample_toggle", "u_frontend.u_gmsk_modulator.symbol_ready",
          "u_frontend.u_gmsk_modulator.symbol_request", "u_transmit.u_burst_framer.tx_symbol_toggle",
          "u_host_bridge.u_egress_fifo.release_gray", "u_host_bridge.u_egress_fifo.write_gray",
          "u_host_bridge.u_ingress_fifo.release_gray", "u_host_bridge.u_ingress_fifo.write_gray"]
reason = "request and acknowledge toggles of the radio, sample and symbol handshakes, and Gray pointers of the two stream FIFOs"

[[crossing]]
scheme = "qualified"
from   = ["u_frontend.u_cic_decimator.sample_data"]
to     = ["u_capture.sample_register"]
reason = "decimated sample held still from its toggle until the next one, taken after the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_scheduler.ctl_channel", "u_control.u_scheduler.ctl_rx_on",
          "u_control.u_scheduler.ctl_tx_on", "u_control.u_scheduler.ctl_decim"]
reason = "radio settings held still while their toggle crosses, taken by the front end after the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_transmit.u_burst_framer.tx_symbol_bit"]
to     = ["u_frontend.u_gmsk_modulator.next_bit"]
reason = "symbol bit set a cycle before its toggle moves, taken by the modulator after the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_host_bridge.u_ingress_fifo.storage", "u_host_bridge.u_egress_fifo.storage"]
reason = "FIFO words, read only at addresses that the synchronized Gray write pointer has passed"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fe_n", "rst_host_n"]
modes  = ["func"]
reason = "each reset pin is asserted asynchronously and released through a two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage2", "u_fe_reset_sync.stage2", "u_host_reset_sync.stage2"]
modes  = ["func"]
reason = "a domain's synchronized reset also empties the stream FIFOs and stops the front end, through a synchronizer in the other domain"
