# Constraints of the layout stages for the 120 MHz grade

set core_clk_period 8.333
source constraints/wimble_chest_layout.sdc

# scan inputs
# scan_in reaches only the scan inputs of the first flops, which act in shift mode at 40 ns.
# Setup gets three periods, 25.0 ns less the 4.6 ns input delay, still tighter than the 24 ns
# of shift mode, and hold stays on the launching edge.
set_multicycle_path -setup 3 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 2 -from [get_ports {scan_in[*]}]
