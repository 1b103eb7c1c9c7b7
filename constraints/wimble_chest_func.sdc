# Functional mode: core_clk with scan and test held off

# The functional mode holds scan_en and test_mode low, so shift paths and the reset bypass are not timed here.
set_case_analysis 0 [get_ports scan_en]
# test_mode low enables the clock gates and takes reset through u_reset_sync.
set_case_analysis 0 [get_ports test_mode]

source constraints/wimble_chest_flow.sdc
