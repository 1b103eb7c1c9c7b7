# Layout settings of wimble_chest, by stage

# platform
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set cell_dir $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $pdk_root/sky130A/libs.ref/sky130_sram_macros
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_dir/lef/sky130_fd_sc_hd.lef
set cell_gds $cell_dir/gds/sky130_fd_sc_hd.gds
set lib_slow $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_fast $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set wire_rc $flow_home/platforms/sky130hd/setRC.tcl
set klayout_tech $flow_home/platforms/sky130hd/sky130hd.lyt
set site unithd

# The SRAM views are run-time copies made by the Makefile: their Liberty lacks the 0.04 ns
# pin slew limit that no cell meets, and their LEF gains antenna gate areas on every input.
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set view_dir $build_dir/views
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/wimble_chest.v"}]
set sdc_file constraints/wimble_chest_flow.sdc
set top wimble_chest
set threads 8

set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# supplies
set power_net vccd1
set ground_net vssd1

# floorplan
set target_utilization 0.55
set utilization_tolerance 0.03
set edge_margin 15.0
set core_margin 5.0
set macro_halo 10.0
set lane_gap 40.0
set centre_width 540.0
# 165 um gives 55% of the rows at the start of placement for the first four-lane netlist
set band_height 165.0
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
set place_density 0.62
set spare_reach 100.0
set spare_share 0.02
set spare_cells {
  sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__inv_2
  sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__sdfxtp_1
}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_beside {*u_validate*accept* *u_scheduler*_error*}
set scan_en_fanout 24

# clock tree
# Clusters of 40 sinks within 120 um and trunk buffers of drive 16 halved the tree's depth
# (29 to 16 levels) and its latency (8.1 to 4.7 ns at the slow corner) against the defaults.
set cts_arguments {
  -root_buf sky130_fd_sc_hd__clkbuf_16
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  -sink_clustering_size 40
  -sink_clustering_max_diameter 120
}
set hold_margin 0.1
set setup_margin 0.0

# routing
set min_routing_layer met1
set max_routing_layer met4
set min_clock_layer met3
set layer_adjustments {met1 0.45 met2 0.35 met3 0.2 met4 0.15}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin 30
set fill_cells {
  sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
}
set decap_cells {
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12
}
