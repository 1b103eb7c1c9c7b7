# Layout settings of wimble_chest, by stage

# platform
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set cell_dir $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $pdk_root/sky130A/libs.ref/sky130_sram_macros
set cell_gds $cell_dir/gds/sky130_fd_sc_hd.gds
set lib_slow $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_fast $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
# The layout reads the same cell views as sign-off does. The kit's own cell LEF gives the
# diode a gate area as well as its diffusion, so the router's antenna check counted every
# diode as a gate and passed nets that sign-off fails.
set tech_lef $flow_home/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set cell_lef $flow_home/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
set wire_rc $flow_home/platforms/sky130hd/setRC.tcl
set klayout_tech $flow_home/platforms/sky130hd/sky130hd.lyt
set site unithd

# The SRAM views are run-time copies made by the Makefile: their Liberty lacks the 0.04 ns
# pin slew limit that no cell meets, and their LEF gains the antenna gate area of every input
# and the diffusion area of every output.
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set view_dir $build_dir/views
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/wimble_chest.v"}]
# Synthesis and layout work at the 120 MHz grade's 8.333 ns, and the same layout signs off at
# 108 MHz too. The layout stages add shift timing for the test ports.
set sdc_file constraints/wimble_chest_func_120.sdc
set layout_sdc constraints/wimble_chest_layout_120.sdc
set top wimble_chest
set threads 8
# Synthesis and the layout's repairs work at these efforts.
set synthesis_effort medium
set layout_effort normal

set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
# Every npc.2 marker of the first whole sign-off run lay at an and2_0 beside its neighbour, so
# the layout uses and2_1 in its place.
set layout_replacements {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}

# supplies
set power_net vccd1
set ground_net vssd1

# floorplan
# The outline meets the die-area goal at about 2:1 with the decision memory in the north row's
# centre, so the middle row's centre holds logic. Band heights and lane gaps are derived in the
# layout flow's notes (Sizing the bands).
set target_utilization 0.55
set utilization_tolerance 0.03
# whether the floorplan check counts the spare cells into the starting utilization, as the
# specification does (55% including spares)
set utilization_spares 1
set edge_margin 15.0
set core_margin 5.0
set macro_halo 10.0
set west_end 20.0
set east_end 20.0
set lane_gap 60.0
set centre_width 495.3
# antennas of the four macro columns, west to east
set column_antennas {0 1 2 3}
set decision_row north
set channel_blockages 1
set band1_height 150.0
set band2_height 255.0
set macro_top_pitch 6.9
set macro_top_offset 0.8
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# scan
set scan_chains 16
set scan_twins {
  sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
  sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
  sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
  sky130_fd_sc_hd__dfbbp sky130_fd_sc_hd__sdfbbp
  sky130_fd_sc_hd__dfrbp sky130_fd_sc_hd__sdfrbp
  sky130_fd_sc_hd__dfxbp sky130_fd_sc_hd__sdfxbp
  sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
  sky130_fd_sc_hd__edfxtp sky130_fd_sc_hd__sedfxtp
}

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pins_west {fft_*}
set pins_east {dec_*}
set pins_south {clk rst_n scan_* test_mode}

# power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 54.4
set strap5_width 3.2
set strap5_pitch 108.8
set feed_length 6.0

# placement
# The bands are filled to about 70 to 88%, so the placer aims at that density everywhere.
set place_density 0.62
# Register names give the unit, the first matching pattern its region; the column is the
# antenna's. Logic cells join a unit through nets of at most unit_fanout pins.
set unit_plan {
  {^gen_lane\[(\d)\]\.u_lane\.sample_delay} cross
  {^gen_lane\[(\d)\]\.u_lane\.(u_forward|shift_|exponent_pipe|min_exponent_pipe|gen_output\[\d+\]\.bank_forward)} band1
  {^gen_lane\[(\d)\]\.u_lane\.} band2
  {^gen_antenna\[(\d)\]\.u_smooth\.(mantissa_pipe|tag_pipe|writing_pipe|delay_busy)} cross
  {^gen_antenna\[(\d)\]\.u_smooth\.u_estimate\.(read_data1|gen_read1)} band1
  {^gen_antenna\[(\d)\]\.u_smooth\.} band2
  {^gen_antenna\[(\d)\]\.u_store\.u_bank_b\.} band2
  {^gen_antenna\[(\d)\]\.u_store\.} band1
  {^u_reset_sync\.} centre1
  {^u_combine\.} centre1
  {^u_validate\.u_decisions\.} centre1
  {^u_validate\.} centre2
  {^u_scheduler\.(?:samples0|tag_fields\[9\]|u_input_gate)} inputs
  {^u_scheduler\.} west
  {^u_out_queue\.} east
}
# column of each lane's units, and of its delay lines between the bands
set lane_columns {0 1 2 3}
set lane_cross_columns {0 1 2 3}
set unit_fanout 32
# The output queue registers the soft values that combine forms on the way across, so that
# logic stays with combine and the queue takes no logic from its inputs.
set unit_inputs_open {^u_out_queue\.}
# The reset synchronizer stands with combine at the die's centre: from the south-west its
# buffers reached antenna 3 through 40 cells and recovery missed by 5.5 ns (r20).
# Combine takes the middle row's centre, validate the upper half of the centre column's south
# row, and the scheduler and output queue its lower half. Antennas 1 and 2 reach 200 um into
# the centre column's band rows. The scheduler's input registers keep a 40 um strip of band 2
# at the west edge, by the sample pins: from the centre, two sample inputs missed setup by up
# to 1.2 ns across the die (r18). Its tag register of status bit 9, tied low in A0, stands
# there too, because respin A1 feeds it from fft_data[7] (4.8 ns short from the centre, r21).
set scheduler_place centre
set queue_place centre
set validate_place south
set centre_reach 200.0
set input_reach 40.0
set west_reach 20.0
set east_reach 0.0
set outer_reach 80.0
# The two western antennas cross between the bands east of their column, the two eastern ones
# west of it, so that each middle-row channel next to a column carries one antenna.
set crossing_side {right right left left}
set crossing_width 300.0
set side_strips 0
set spare_reach 100.0
set spare_share 0.02
set spare_cells {
  sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__inv_2
  sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__sdfxtp_1
}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_beside {*u_validate*accept* *u_scheduler*_error*}
# Respin groups
# A trial of both A1 changes on the placed database used 11 flops, 7 NAND2, 15 NOR2 and a MUX2
# for the power term, beside combine's Q register and on the way to the accept register, and
# a flop, 3 NAND2, 3 NOR2 and 9 MUX2 for the pilot bit, beside the accept register and the
# smoothing tags of antenna 1. Each group holds its share with about 60% to spare, a row at a
# time, and the clusters beside the accept register get at least beside_copies copies. A
# metal-only change can add no antenna diode, so the groups on long routes hold spare diodes.
set respin_groups {
  {*u_combine.sum_power*} 4 {
    sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2
    sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__diode_2
  }
  channel 4 {
    sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__diode_2
  }
  {*gen_antenna?\[1?\].u_smooth.tag_pipe?\[17?\]*} 3 {
    sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__diode_2
  }
}
set beside_copies 4
# cycles that two lanes add at each crossing, which move respin A1's stages
set lane_delay 0
set scan_en_fanout 24
set port_buffer sky130_fd_sc_hd__buf_2

# clock tree
# Clusters of 40 sinks and trunk buffers of drive 16 halved the tree's depth (29 to 16 levels)
# and its latency (8.1 to 4.7 ns at the slow corner) against the defaults. A band's height
# decides how far the cluster may reach: on r16's placement, clusters within 120 um built 14 to
# 17 levels (5.1 to 5.4 ns), within 200 um 10 to 13 levels (3.9 to 4.2 ns), and buffers kept
# within 250 um of each other 21 to 23 levels (6.3 to 6.5 ns).
set cts_arguments {
  -root_buf sky130_fd_sc_hd__clkbuf_16
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  -sink_clustering_size 40
  -sink_clustering_max_diameter 200
  -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8
}
# clock trunk
# A trunk planned from the floorplan (integration notes, Clock tree planned for the 120 MHz
# grade) missed its aims in r35 to r37, so the builder's own tree stays and clock_trunk is off.
set clock_trunk 0
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_tap_cell sky130_fd_sc_hd__clkbuf_16
set trunk_spacing 500.0
set column_nodes 1
set centre_pads 8
set pad_tolerance 0.05
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set gate_tap_cell sky130_fd_sc_hd__clkbuf_8
set gate_copy_minimum 16
set pad_cell sky130_fd_sc_hd__clkbuf_4
set tap_pads 0
# Registers and clock gates that capture from these ports get up to capture_delay_cells delay
# cells ahead of their clock, for capture_margin of setup slack while their launches keep
# launch_margin.
set capture_ports {fft_* dec_ready}
set launch_ports {fft_ready dec_*}
set capture_delay_cell sky130_fd_sc_hd__clkbuf_1
set capture_delay_cells 4
set capture_margin 0.15
set launch_margin 0.1
# Registers on port paths stay within this of the mean clock arrival at ss (sign-off: 0.5 ns).
set port_window 0.40
# bound on the builder's skew
set tree_skew 0.25
set hold_margin 0.1
# The tree and global-route stages keep 0.15 ns of setup in hand for detailed routing, which
# cost lane 0's multipliers up to 0.14 ns at 8.333 ns (r45, r47).
set setup_margin 0.15

# routing
set min_routing_layer met1
set max_routing_layer met4
set min_clock_layer met3
set layer_adjustments {met1 0.45 met2 0.35 met3 0.2 met4 0.15}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin 30
# Antenna repair may add repeaters and load gates. With diodes alone (-diode_only, r41) it
# added 1,512 diodes and the routed layout came out 0.05 ns worse.
set antenna_options {}
set fill_cells {
  sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
}
set decap_cells {
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12
}

# ECO
# The ECO repairs on extracted wires, so it keeps less hold in hand than the stages before it,
# and a little setup for the wires that its own cells add.
set eco_setup_margin 0.05
set eco_hold_margin 0.05
# Sign-off read two slews 3 and 5 ps over the limit that the stage's own extraction met, so
# the ECO keeps 5% of every slew and load limit in hand.
set eco_slew_margin 5
# The ECO keeps the logic's form, so that only new and resized cells change the wiring.
set eco_setup_options -skip_pin_swap
set eco_hold_options -skip_pin_swap
# at most this many registers that still miss setup get delay cells
set eco_late_captures 50
set eco_capture_floor -0.3
set eco_capture_delay_cell sky130_fd_sc_hd__clkbuf_2
# whether a later round that leaves the worst setup slack lower keeps the round before
set eco_keep_better 0

# A settings file named by FLOW_SETTINGS overrides the above, for trial layouts in a folder of
# their own.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
