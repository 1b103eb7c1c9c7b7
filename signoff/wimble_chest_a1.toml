include = "signoff/wimble_chest.limits.toml"
name = "wimble_chest-a1"
design = "eco/design_a1.json"
patience = 3

[vars]
a0 = "build/flow"
a1 = "build/a1"

# A1's synthesized netlist is A0's, in which the registers that the patch changes or adds come
# with their cones from the patched RTL's synthesis (scripts/a1_synth.py), so the ECO's spares
# are judged against logic synthesized from the patch. The other registers keep A0's cones,
# because that synthesis also rearranges logic that the patch leaves alone, such as the lanes'
# multipliers. The rtl check proves the routed netlist against the patched RTL.
[files]
synth = "$a1/synth_eco/wimble_chest.v"
def = "$a1/flow/final.def"
gds = "$a1/flow/final.gds"

[frozen]
start = "$a0/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "respin A1 changes only the mcon, met1 to met4 and via1 to via3 masks: it rewires spare cells and A0 registers that A0 already places, so met5, via4 and every cell stay as A0 left them; each new mcon via carries an li1 pad inside a cell's li1 pin, so li1 is judged on the masks by the project's layout XOR instead"

# The layout reads run-time copies of the SRAM LEFs that give each input pin the
# gate area it drives and each output pin the diffusion behind it, both traced in the
# kit's transistor netlist.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$a0/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$a0/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no cell of the kit can drive; the SDC's 0.75 ns limit holds them instead"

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

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan test: test_mode, which this mode leaves free, passes rst_n past the synchronizer to every reset pin; the tester changes rst_n only while the clock is stopped, and the SDC bounds the path with set_max_delay"
