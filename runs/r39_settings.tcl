# r39: r34 with the outer columns reaching 80 um past the lane gaps into their neighbours
source runs/r34_settings.tcl
set outer_reach 80.0
