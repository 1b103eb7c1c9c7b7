# r37: r36 with a gate copy under each tap that holds 16 of a gate's registers, and pads
# that even each tap's registers with those behind its gates
source runs/r36_settings.tcl
set gate_copy_minimum 16
set tap_pads 3
