# r35: the planned trunk in runs of 500 um with column nodes, gates on their own taps
source runs/r34_settings.tcl
set clock_trunk 1
set trunk_spacing 500.0
set column_nodes 1
set gate_copy_minimum 100000
set tap_pads 0
