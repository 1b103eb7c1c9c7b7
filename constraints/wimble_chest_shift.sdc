# Scan test mode: scan_clk on clk, shift and capture

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# scan_en and test_mode are left free and timed from their ports at the shift budget. The tester
# switches scan_en between shift (each flop loads from its scan input) and capture, so its tree
# to every scan flop's SE pin is timed at both corners, as are the shift paths and the capture
# paths behind it. test_mode high forces the clock gates on and passes rst_n straight to the
# registers; free, its paths to the clock gates' test enables and to the reset bypass are timed.

source constraints/wimble_chest_common.sdc

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {fft_valid fft_data[*] fft_channel[*] fft_subcarrier[*] fft_kind[*] dec_ready scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 16.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# reset
# test_mode passes rst_n straight to every reset pin, and the tester changes it only while
# the clock is stopped, so it is timed like the functional reset: bounded, with no hold relation.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
