# Constraints of the layout stages: the flow constraints, with the test ports given shift timing

source constraints/wimble_chest_flow.sdc

# test ports
# scan_en and test_mode are held low in the functional mode and change only in scan test,
# where the clock is scan_clk at 40 ns. Setup from them gets three core_clk periods: 25.0 ns
# at the layout's 8.333 ns (27.8 ns at 9.259 ns) less the 4.6 ns input delay, 20.4 ns, which is
# still tighter than the 24 ns that the shift mode leaves after its 16 ns input delay. Hold
# stays on the launching edge, so the paths keep their hold repair.
set test_ports [get_ports {scan_en test_mode}]
set_multicycle_path -setup 3 -from $test_ports
set_multicycle_path -hold 2 -from $test_ports

# respin reserve
# Respin A1 puts a multiplexer behind the accept term and two gates into its pilot flag, which
# a trial on r16 missed by 0.45 and 0.71 ns. The layout keeps 1.2 ns more setup margin at the
# accept register, so the accept term arrives early enough for either. Sign-off times the
# register with the functional constraints alone.
# The respin's own ECO times A1 without the reserve.
if {![info exists ::respin_timing]} {
  set_clock_uncertainty -setup 1.5 [get_pins {u_validate.accept$_DFF_P_/CLK}]
}

# A1 also loads fft_data[7] with tag field 9's input, which on r49 took 0.06 ns from its path
# to the sticky error flag, so the layout keeps 0.15 ns more on that input.
if {![info exists ::respin_timing]} {
  set_input_delay {*}$outside -max 3.85 [get_ports {fft_data[7]}]
}
