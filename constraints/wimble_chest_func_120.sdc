# Functional mode of the 120 MHz grade: core_clk at 8.333 ns

set core_clk_period 8.333
source constraints/wimble_chest_func.sdc
