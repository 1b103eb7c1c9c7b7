# Derates and design rules shared by every mode of wimble_chest

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]

# slew limit
# The SRAMs' Liberty limits address and mask slew to 0.04 ns, which no cell meets, and their
# setup tables are flat. A limit can't name a pin in SDC, so the whole design is held to
# 0.75 ns, which the SRAM inputs share.
set_max_transition 0.75 [current_design]
