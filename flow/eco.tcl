# ECO: last setup, hold and slew repairs on the routed layout

source flow/load.tcl

# The first round repairs the routed layout, each later one the round before: a round's
# reroutes lengthen some wires, which its closing extraction shows and only another round can
# repair. On r48 the second round's reroutes left three pins 6% over the slew limit.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set from [expr {$round == 1 ? "route" : $round == 2 ? "eco" : "eco[expr {$round - 1}]"}]
set stage [expr {$round == 1 ? "eco" : "eco$round"}]
read_db $build_dir/$from.odb
set ::clock_tree_built 1
source $wire_rc
hook rc
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters $spare_tie -left 1 -right 1

set block [ord::get_db_block]

# parasitics and constraints
# Sign-off's own extraction of the routed layout is read where ECO_PARASITICS names the folder
# that holds it, else the extraction stage's.
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne "" ? $::env(ECO_PARASITICS) : ""}]
set spef_files {}
foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  lappend spef_files $corner [expr {$parasitics ne "" && $round == 1 ? "$parasitics/$name.spef" : "$build_dir/${from}_$corner.spef"}]
}
foreach {corner file} $spef_files {
  read_spef -corner $corner $file
}
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# as it is read, so the SDC is read behind the parasitics, as in sign-off. Read ahead of them on
# r22, it picked a register 0.10 ns after the mean at the slow corner (0.14 ns on sign-off's
# parasitics), and every input path read that much worse (r24). The parasitics are read again
# for the SDC's loads.
read_sdc $layout_sdc
set_propagated_clock [all_clocks]
foreach {corner file} $spef_files {
  read_spef -corner $corner $file
}

set report $build_dir/$stage.rpt
report_wns -max > $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# cells and nets before the repair
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
array set master_before {}
array set place_before {}
array set pins_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set place_before([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# reset network
# The repairs string buffers along the reset nets that run across the die, and on r31 the
# first round took the recovery into the smoothing units from 0.00 to -9.92 ns, so the reset
# network keeps the buffers and wires that routing gave it. It is traced from every set and
# reset pin back through buffers, inverters and the test-mode bypass to the synchronizer and
# rst_n.
set reset_nets {}
set reset_cells {}
set queue {}
foreach inst [$block getInsts] {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
array set reset_seen {}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[info exists reset_seen([$net getId])] || [$net isSpecial]} continue
  set reset_seen([$net getId]) 1
  lappend reset_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv|mux2)_\d+$} [[$driver getMaster] getName]]} continue
    lappend reset_cells $driver
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
foreach net $reset_nets {
  $net setDoNotTouch 1
}
foreach inst $reset_cells {
  $inst setDoNotTouch 1
}
puts "eco: [llength $reset_nets] reset nets and [llength $reset_cells] of their cells kept as routed"

# repair
# Pins are not swapped and logic is not rebuilt, so only new and resized cells change the
# wiring.
remove_fillers
global_route -start_incremental
# The SRAM outputs may drive only 27.6 fF. On r22 the second round kept 15% of every load limit
# in hand, because this stage's own extraction then read them lighter than sign-off. It reads
# sign-off's extraction now (r24), and on r32 that margin strung nine buffers along a read-data
# net that met its limit, which then missed it and setup (0.04 pF, -0.06 ns), so both rounds
# keep the slew margin.
set eco_cap_margin $eco_slew_margin
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options

# late captures
# Setup repair on the routed layout left lane 0's multiplier paths 0.12 to 0.14 ns short,
# against 0.35 to 0.48 ns of clock skew (r45, r47). Each register that still misses setup by
# less than eco_capture_floor gets delay cells ahead of its clock pin, while what it launches
# keeps launch_margin. A larger miss is no skew's to mend: on r52 the first round's slew
# buffers left lane 0's validation 2.9 ns short, and clkbuf_1 cells there drove 1.8 ns of slew.
source flow/capture_delay.tcl
set late [dict create]
foreach path [sta::find_timing_paths -path_delay max -group_path_count $eco_late_captures \
    -endpoint_path_count 1 -slack_max 0] {
  if {[$path slack] * 1e9 < $eco_capture_floor} continue
  set name [get_full_name [$path pin]]
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  if {$inst ne "" && [regexp {__s?df} [get_property [get_cells $inst] ref_name]]} {
    dict set late $inst register
  }
}
set capture_delay_cell $eco_capture_delay_cell
delay_captures $late 0.0 ""
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options

# Hold cells on long nets can break the slew limit, so the limits are repaired once more and
# setup and hold are checked behind them.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
repair_timing -hold -hold_margin 0 {*}$eco_hold_options

foreach net $reset_nets {
  $net setDoNotTouch 0
}
foreach inst $reset_cells {
  $inst setDoNotTouch 0
}

# Cells that kept their master are locked while the rows are legalized, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The wires of every net whose pins changed, moved or are new are taken out for the router.
array set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place_before($name)] || $place_before($name) ne [$inst getLocation]} {
    set moved($name) 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[info exists moved([[$iterm getInst] getName])]} { set changed 1; break }
    }
  }
  if {!$changed || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# antennas and detailed route
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin {*}$antenna_options
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -output_drc $build_dir/${stage}_drc.rpt
check_antennas -report_file $build_dir/${stage}_antennas.rpt

# fill
source flow/fill.tcl
fill_rows
global_connect
check_placement

write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def

# reports after the repair
# OpenROAD's extractor reads the DEF, as in the extraction stage.
set ::env(EXTRACT_STAGE) $stage
foreach corner {slow fast} {
  set ::env(EXTRACT_CORNER) $corner
  exec openroad -no_init -threads $threads -exit flow/parasitics.tcl >@ stdout 2>@ stderr
  read_spef -corner $corner $build_dir/${stage}_$corner.spef
}
report_wns -max >> $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -group_path_count 5 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report

# A later round whose reroutes leave the worst setup slack lower than the round before it found
# keeps that round's layout where eco_keep_better is set. On l2-r03 the third round's buffers
# on the sample wires round the west end of antenna 0's estimate memory took them from -0.18 to
# -0.96 ns.
set worst [sta::worst_slack -max]
set slack_file [open $build_dir/${stage}_wns.txt w]
puts $slack_file $worst
close $slack_file
if {$eco_keep_better && $round > 1 && [file exists $build_dir/${from}_wns.txt]} {
  set before [string trim [read [set channel [open $build_dir/${from}_wns.txt]]]]
  close $channel
  if {$worst < $before - 0.005} {
    puts [format "eco: round %d leaves %.3f ns against %.3f ns before it, so the round before stands" $round $worst $before]
    # The copies take the time of now, so that make does not take them for older than their sums.
    set now [clock seconds]
    foreach suffix {.odb .def _slow.spef _fast.spef _wns.txt} {
      file copy -force $build_dir/$from$suffix $build_dir/$stage$suffix
      file mtime $build_dir/$stage$suffix $now
    }
    set report_file [open $report a]
    puts $report_file "round $round kept the layout of $from: worst setup slack $worst ns against $before ns"
    close $report_file
  }
}
