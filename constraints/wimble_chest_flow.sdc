# Constraints of the layout flow: core_clk, with scan_en and test_mode left free

# core_clk
# The specification's 108 MHz, unless the grade's constraints set the period first.
if {![info exists core_clk_period]} {
  set core_clk_period 9.259
}
create_clock -name core_clk -period $core_clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

source constraints/wimble_chest_common.sdc

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {fft_ready}]
set_load 0.030 [get_ports {dec_valid dec_soft[*] dec_channel[*] dec_subcarrier[*] dec_kind}]
set_load 0.020 [get_ports {scan_out[*]}]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# FFT stream, west edge
set fft_inputs [get_ports {fft_valid fft_data[*] fft_channel[*] fft_subcarrier[*] fft_kind[*]}]
set_input_delay {*}$outside -max 3.7 $fft_inputs
set_input_delay {*}$outside -min 0.0 $fft_inputs
set_output_delay {*}$outside -max 3.7 [get_ports fft_ready]
set_output_delay {*}$outside -min 0.0 [get_ports fft_ready]

# decoder stream, east edge
set dec_outputs [get_ports {dec_valid dec_soft[*] dec_channel[*] dec_subcarrier[*] dec_kind}]
set_input_delay {*}$outside -max 4.6 [get_ports dec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dec_ready]
set_output_delay {*}$outside -max 4.6 $dec_outputs
set_output_delay {*}$outside -min 0.0 $dec_outputs

# test ports, south edge
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 4.6 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.6 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n is asserted asynchronously and released through u_reset_sync, so it has no input delay.
# Its wire to the synchronizer (and, in test mode, to every reset pin) is bounded to one period.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports rst_n]
# The asynchronous assertion has no hold relation to core_clk.
set_false_path -hold -from [get_ports rst_n]
