# Layout settings of the two-lane derivative, wimble_chest_l2, sourced after flow/settings.tcl
# (the Makefile names this file as FLOW_SETTINGS when LANES=2). Only what differs from the
# four-lane layout stands here.

# The derivative signs off at 108 MHz only, so synthesis and layout work at 9.259 ns.
set sdc_file constraints/wimble_chest_func.sdc
set layout_sdc constraints/wimble_chest_layout.sdc

# floorplan
# Antennas 0 and 2 share lane 0 and stand west of the centre column, antennas 1 and 3 with
# lane 1 east of it, so that each lane sits between the two columns that it serves.
set column_antennas {0 2 1 3}
set band1_height 128.0
set band2_height 193.0
# The scheduler's sample registers at the west edge drive antenna 0's store A round the west end
# of the middle row. With 20 um there, no rows stood beside the macro, and the repairs' buffers
# on those wires left slews of up to 2.8 ns (l2-r04); 35 um leaves a 20 um strip of rows.
set west_end 35.0
set utilization_tolerance 0.01
set utilization_spares 1

# placement
# Each lane takes the inner column of its pair, which the outer column's smaller share lets
# reach past the lane gap.
set lane_columns {1 2}
set outer_reach -150.0
# The lanes' delay lines cross in the outer columns, whose band 1 holds little else, and those
# crossing boxes are the wider.
set lane_cross_columns {0 3}
set crossing_width {450.0 380.0 380.0 450.0}
# The pilot decode of respin A1 reads antenna 1's smoothing tag at stage 19.
lset respin_groups 6 {*gen_antenna?\[1?\].u_smooth.tag_pipe?\[19?\]*}
set lane_delay 1

# ECO
set eco_keep_better 1
