# The two-lane derivative (LANES = 2): the limits of wimble_chest with its own cell ceiling and a smaller outline.
kind = "block"
kit = "sky130hd"
cells = 112000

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

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[goal]]
figure = "bench_latency_cycles"
max = 10

[[goal]]
figure = "bench_symbol_cycles"
max = 864

[[goal]]
figure = "die_area_um2"
max = 5500000
