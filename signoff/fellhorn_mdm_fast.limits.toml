# --------------------------------------------------------------------
# fellhorn_mdm_fast.limits.toml  sign-off limits of the fast grade
# --------------------------------------------------------------------

kind = "block"
kit = "sky130hd"
cells = 48000                  # planned size, as the standard grade

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# layout and power
[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]                        # assumed SRAM power for IR analysis
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0

# clocks by mode
[timing]
max_delay_ns = 10.0            # crossings and asynchronous inputs, below the fast period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.68              # 93.6 MHz, PLL at 2.4 times the 39 MHz TCXO
uncertainty_ns = [0.05, 0.321]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_fe"
modes = ["func", "shift"]
period_ns = 102.56
uncertainty_ns = [0.05, 3.077]

[[timing.clock]]
name = "clk_host"
modes = ["func", "shift"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.9375]

# port budgets by interface
[[timing.port]]
name = "fe_*"
modes = ["func", "shift"]
input_ns = [0.0, 46.0]
output_ns = [0.0, 46.0]

[[timing.port]]
name = "host_*"
modes = ["func", "shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = "mcu_*"
modes = ["func"]
output_ns = [0.0, 6.4]

# throughput
[[goal]]
figure = "bench_search_cycles"
max = 80000

[[goal]]
figure = "bench_combine_word_cycles"
max = 4

# outline bound of the specification's first outline
[[goal]]
figure = "die_area_um2"
max = 4650000
