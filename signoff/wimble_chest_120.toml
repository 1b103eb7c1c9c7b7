include = "signoff/wimble_chest_120.limits.toml"
design = "design.json"
patience = 3

[vars]
synthesis = "build/synth"
layout = "build/flow"

[files]
synth = "$synthesis/wimble_chest.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The workload runs at the grade's period, so that its power is that of 120 MHz.
[power]
workload = "test=workload +period_ns=8.333"

# The layout reads run-time copies of the SRAM LEFs that give each input pin the
# gate area it drives and each output pin the diffusion behind it, both traced in the
# kit's transistor netlist.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no cell of the kit can drive; the SDC's 0.75 ns limit holds them instead"

[[mode]]
name = "func"
sdc = ["constraints/wimble_chest_func_120.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wimble_chest_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan test: test_mode, which this mode leaves free, passes rst_n past the synchronizer to every reset pin; the tester changes rst_n only while the clock is stopped, and the SDC bounds the path with set_max_delay"
