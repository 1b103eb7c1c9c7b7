# r36: the trunk in runs of 1000 um, taps straight from the lane-gap nodes
source runs/r35_settings.tcl
set trunk_spacing 1000.0
set column_nodes 0
