include = "signoff/wimble_chest.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/wimble_chest.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[mode]]
name = "func"
sdc = ["constraints/wimble_chest_func.sdc"]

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
