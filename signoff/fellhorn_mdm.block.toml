# ------------------------------------------------------------------
# fellhorn_mdm.block.toml  modes, macros, ports and crossings
# ------------------------------------------------------------------

# Shared by the block's sign-off configurations

# ==================================================================
# scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so functional mode holds scan_en and test_mode low"

# ==================================================================
# macros
# ==================================================================

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef   = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef   = "build/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
lef   = "build/lib/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# The address and mask inputs carry a 0.04 ns slew limit in the
# macros' Liberty that no cell of the kit meets. Sign-off holds them to
# the SDC's limit. The layout flow repairs them to 0.5 ns, the limit of
# the macros' other inputs, and make sram-slew checks that figure.
[[timing.macro_pin]]
name   = ["u_capture.u_capture_buffer0.u_macro/addr0[*]", "u_capture.u_capture_buffer0.u_macro/addr1[*]",
          "u_capture.u_capture_buffer0.u_macro/wmask0[*]",
          "u_capture.u_capture_buffer1.u_macro/addr0[*]", "u_capture.u_capture_buffer1.u_macro/addr1[*]",
          "u_capture.u_capture_buffer1.u_macro/wmask0[*]",
          "u_decoder.u_llr_store.u_macro/addr0[*]", "u_decoder.u_llr_store.u_macro/addr1[*]",
          "u_decoder.u_llr_store.u_macro/wmask0[*]",
          "u_decoder.u_survivor0.u_macro/addr0[*]", "u_decoder.u_survivor0.u_macro/addr1[*]",
          "u_decoder.u_survivor0.u_macro/wmask0[*]",
          "u_decoder.u_survivor1.u_macro/addr0[*]", "u_decoder.u_survivor1.u_macro/addr1[*]",
          "u_decoder.u_survivor1.u_macro/wmask0[*]",
          "u_transmit.u_telegram_store.u_macro/addr0[*]", "u_transmit.u_telegram_store.u_macro/addr1[*]",
          "u_transmit.u_telegram_store.u_macro/wmask0[*]"]
reason = "the SRAM views set a 0.04 ns input slew limit on address and mask pins that no cell of the kit meets; the layout flow repairs them to 0.5 ns, the limit of the macros' other inputs, which the project's own check make sram-slew holds on the extracted layout"

# ==================================================================
# power
# ==================================================================

# The grid is fed only at the block's met5 pins, where each row of the
# met5 grid meets the east and west edges.
[power]
# written by scripts/power_sources.py from the floorplan's DEF
sources.VPWR = [
  ["met5",    0.80,   58.48], ["met5",    0.80,  106.08], ["met5",    0.80,  153.68], ["met5",    0.80,  201.28],
  ["met5",    0.80,  248.88], ["met5",    0.80,  296.48], ["met5",    0.80,  344.08], ["met5",    0.80,  391.68],
  ["met5",    0.80,  439.28], ["met5",    0.80,  486.88], ["met5",    0.80,  534.48], ["met5",    0.80,  582.08],
  ["met5",    0.80,  629.68], ["met5",    0.80,  677.28], ["met5",    0.80,  724.88], ["met5",    0.80,  772.48],
  ["met5",    0.80,  820.08], ["met5",    0.80,  867.68], ["met5",    0.80,  915.28], ["met5",    0.80,  962.88],
  ["met5",    0.80, 1010.48], ["met5",    0.80, 1058.08], ["met5",    0.80, 1105.68], ["met5",    0.80, 1153.28],
  ["met5",    0.80, 1200.88], ["met5",    0.80, 1248.48], ["met5",    0.80, 1296.08], ["met5",    0.80, 1343.68],
  ["met5",    0.80, 1391.28], ["met5", 2259.18,   58.48], ["met5", 2259.18,  106.08], ["met5", 2259.18,  153.68],
  ["met5", 2259.18,  201.28], ["met5", 2259.18,  248.88], ["met5", 2259.18,  296.48], ["met5", 2259.18,  344.08],
  ["met5", 2259.18,  391.68], ["met5", 2259.18,  439.28], ["met5", 2259.18,  486.88], ["met5", 2259.18,  534.48],
  ["met5", 2259.18,  582.08], ["met5", 2259.18,  629.68], ["met5", 2259.18,  677.28], ["met5", 2259.18,  724.88],
  ["met5", 2259.18,  772.48], ["met5", 2259.18,  820.08], ["met5", 2259.18,  867.68], ["met5", 2259.18,  915.28],
  ["met5", 2259.18,  962.88], ["met5", 2259.18, 1010.48], ["met5", 2259.18, 1058.08], ["met5", 2259.18, 1105.68],
  ["met5", 2259.18, 1153.28], ["met5", 2259.18, 1200.88], ["met5", 2259.18, 1248.48], ["met5", 2259.18, 1296.08],
  ["met5", 2259.18, 1343.68], ["met5", 2259.18, 1391.28],
]
sources.VGND = [
  ["met5",    0.80,   34.68], ["met5",    0.80,   82.28], ["met5",    0.80,  129.88], ["met5",    0.80,  177.48],
  ["met5",    0.80,  225.08], ["met5",    0.80,  272.68], ["met5",    0.80,  320.28], ["met5",    0.80,  367.88],
  ["met5",    0.80,  415.48], ["met5",    0.80,  463.08], ["met5",    0.80,  510.68], ["met5",    0.80,  558.28],
  ["met5",    0.80,  605.88], ["met5",    0.80,  653.48], ["met5",    0.80,  701.08], ["met5",    0.80,  748.68],
  ["met5",    0.80,  796.28], ["met5",    0.80,  843.88], ["met5",    0.80,  891.48], ["met5",    0.80,  939.08],
  ["met5",    0.80,  986.68], ["met5",    0.80, 1034.28], ["met5",    0.80, 1081.88], ["met5",    0.80, 1129.48],
  ["met5",    0.80, 1177.08], ["met5",    0.80, 1224.68], ["met5",    0.80, 1272.28], ["met5",    0.80, 1319.88],
  ["met5",    0.80, 1367.48], ["met5", 2259.18,   34.68], ["met5", 2259.18,   82.28], ["met5", 2259.18,  129.88],
  ["met5", 2259.18,  177.48], ["met5", 2259.18,  225.08], ["met5", 2259.18,  272.68], ["met5", 2259.18,  320.28],
  ["met5", 2259.18,  367.88], ["met5", 2259.18,  415.48], ["met5", 2259.18,  463.08], ["met5", 2259.18,  510.68],
  ["met5", 2259.18,  558.28], ["met5", 2259.18,  605.88], ["met5", 2259.18,  653.48], ["met5", 2259.18,  701.08],
  ["met5", 2259.18,  748.68], ["met5", 2259.18,  796.28], ["met5", 2259.18,  843.88], ["met5", 2259.18,  891.48],
  ["met5", 2259.18,  939.08], ["met5", 2259.18,  986.68], ["met5", 2259.18, 1034.28], ["met5", 2259.18, 1081.88],
  ["met5", 2259.18, 1129.48], ["met5", 2259.18, 1177.08], ["met5", 2259.18, 1224.68], ["met5", 2259.18, 1272.28],
  ["met5", 2259.18, 1319.88], ["met5", 2259.18, 1367.48],
]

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
from   = ["u_control.u_scheduler.ctl_toggle", "u_frontend.u_cic_decimator.sample_toggle",
          "u_frontend.u_gmsk_modulator.symbol_ready", "u_frontend.u_gmsk_modulator.symbol_request",
          "u_transmit.u_burst_framer.tx_symbol_toggle",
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
          "u_control.u_scheduler.ctl_tx_on", "u_control.u_scheduler.ctl_decim",
          "u_control.u_scheduler.ctl_retune"]
reason = "radio settings and retune request held still while their toggle crosses, taken by the front end after the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_transmit.u_burst_framer.tx_symbol_bit"]
to     = ["u_frontend.u_gmsk_modulator.next_bit"]
reason = "symbol bit set a cycle before its toggle moves, taken by the modulator after the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_host_bridge.u_ingress_fifo.word_gates.word_slot[*].word_data", "u_host_bridge.u_egress_fifo.storage"]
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
