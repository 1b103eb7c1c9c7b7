# Respin A1: spare cells rewired on A0's routed layout, metal and vias only

set start_time [clock seconds]
source flow/load.tcl
set a0_db [expr {[info exists ::env(A0_DB)] ? $::env(A0_DB) : "build/flow/finish.odb"}]
read_db $a0_db
set ::clock_tree_built 1
source $wire_rc
hook rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file mkdir $build_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics of the session's layout at both corners, extracted by OpenROAD from its DEF with the
# sign-off rules, as in the A0 ECO. The layout tool's own extraction read A1 at -0.081 ns of
# setup where sign-off read +0.048 ns (run r46).
proc extract {stage} {
  write_def $::build_dir/$stage.def
  set ::env(EXTRACT_STAGE) $stage
  foreach corner {slow fast} {
    set ::env(EXTRACT_CORNER) $corner
    exec openroad -no_init -threads $::threads -exit flow/parasitics.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner $::build_dir/${stage}_$corner.spef
  }
}

# A0's own worst slack, on the same extraction as A1's below
# The ECO is judged against it: A1 may leave no check more than 10 ps worse than A0 did, which
# is what the router's detours past the new wires move a neighbour, and never negative where A0
# met it.
extract a0

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# as it is read, so the SDC is read behind the parasitics, as in sign-off, and the parasitics
# once more for its loads. A1 is timed without the setup reserve that A0 keeps at the accept
# register for it. The router weighs nets by their slack, so these also steer the reroute below.
set ::respin_timing 1
read_sdc $layout_sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/a0_$corner.spef
}
array set a0_slack {}
foreach corner {slow fast} {
  foreach {check side} {setup -max hold -min} {
    set a0_slack($check,$corner) [sta::worst_slack $side -scene $corner]
  }
}

# cells as A0 left them
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# A0 registers by RTL name
array set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  if {[regexp {^(.*)\$_DFF[A-Z0-9_]*$} [string map {\\ ""} [$inst getName]] -> name]} {
    set registers($name) $inst
  }
}
proc register {name} {
  if {![info exists ::registers($name)]} { error "a1_eco: A0 has no register $name" }
  return $::registers($name)
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "a1_eco: [$inst getName] has no output"
}

proc output_net {inst} {
  return [[output_pin $inst] getNet]
}

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::spare_tie} { return 1 }
  }
  return 0
}

# free spares by kind
# A spare is free while every logic input hangs on a tie cell and its output drives nothing but
# scan pins and ports.
set kinds [lsort -unique [lmap cell $spare_cells { regsub {_\d+$} $cell {} }]]
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set kind [regsub {_\d+$} [[$inst getMaster] getName] {}]
  if {$kind ni $kinds} continue
  set idle 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
      if {$net eq "NULL" || ![tie_net $net]} { set idle 0 }
    } elseif {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[$load getMTerm] getName] ne "SCD"} { set idle 0 }
      }
    }
  }
  if {$idle} {
    dict lappend free [regsub {^sky130_fd_sc_hd__} $kind {}] $inst
  }
}
foreach kind [lsort [dict keys $free]] {
  puts "a1_eco: [llength [dict get $free $kind]] free $kind spares"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc near {args} {
  set x 0
  set y 0
  foreach inst $args {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]]
}

# Used spares lose their dont_touch for the edit and get it back behind the router, as do the
# tie nets, which place.tcl also keeps from repair.
set used {}
set touched {}
set untouched {}
set wired {}
proc take {kind function place} {
  global free used untouched
  lassign $place x y
  set best ""
  set distance inf
  foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
    lassign [centre $inst] cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$d < $distance} {
      set best $inst
      set distance $d
    }
  }
  if {$best eq ""} { error "a1_eco: no free $kind spare is left for $function" }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  lappend used [list [$best getName] $kind $function [format %.0f [expr {$distance / double($::dbu)}]]]
  if {[$best isDoNotTouch]} {
    $best setDoNotTouch 0
    lappend untouched $best
  }
  return $best
}

proc drive {inst pin net} {
  global touched untouched wired
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend untouched $old
    }
    $iterm disconnect
    lappend touched $old
  }
  $iterm connect $net
  lappend touched $net
  lappend wired [list $inst $pin]
}

# A gate's output gets a net of its own. Inputs left out of its pin list stay on the tie and
# read low.
proc gate {kind function place args} {
  set inst [take $kind $function $place]
  foreach {pin net} $args {
    drive $inst $pin $net
  }
  set output [odb::dbNet_create $::block a1_$function]
  [output_pin $inst] connect $output
  lappend ::touched $output
  return $inst
}

# Spare flops keep their clock, scan enable and scan chain; only D moves.
proc flop {function place} {
  return [take sdfxtp $function $place]
}

global_route -start_incremental

# A0 nets
set accept [register u_validate.accept]
set accept_term [[$accept findITerm D] getNet]
# Stage numbers are the four-lane ones, and two lanes add lane_delay behind the crossing into
# combine and twice that behind the return crossing.
set accept_stage [expr {18 + 2 * $lane_delay}]
set training [output_net [register u_validate.training_pipe\[[expr {$accept_stage - 1}]\]]]

# synchronized reset
# The net at the RESET_B pin of validation's nearest reset flop, traced back through its
# buffers to the reset synchronizer.
set reset_flop ""
set distance inf
lassign [centre $accept] accept_x accept_y
foreach name [array names registers u_validate.*] {
  set inst $registers($name)
  if {[$inst findITerm RESET_B] eq "NULL"} continue
  lassign [centre $inst] x y
  set d [expr {abs($x - $accept_x) + abs($y - $accept_y)}]
  if {$d < $distance} {
    set reset_flop $inst
    set distance $d
  }
}
if {$reset_flop eq ""} { error "a1_eco: validation has no reset flop" }
set reset_net [[$reset_flop findITerm RESET_B] getNet]
set buffer_masters {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$}
set net $reset_net
set source ""
for {set depth 0} {$depth < 64 && $source eq ""} {incr depth} {
  if {[$net getFirstOutput] eq "NULL"} { error "a1_eco: [$net getName] has no driving cell" }
  set driver [[$net getFirstOutput] getInst]
  if {[regexp $buffer_masters [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    continue
  }
  # Hold repair may put buffers between the synchronizer and the driver too.
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set first [[$iterm getNet] getFirstOutput]
    while {$first ne "NULL" && [regexp $buffer_masters [[[$first getInst] getMaster] getName]]} {
      set first [[[[$first getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$first ne "NULL" && [string match u_reset_sync.* [[$first getInst] getName]]} {
      set source "[[$first getInst] getName] through [$driver getName] ([[$driver getMaster] getName])"
    }
  }
  if {$source eq ""} { error "a1_eco: [$reset_net getName] comes from [$driver getName], not from the reset synchronizer" }
}
if {$source eq ""} { error "a1_eco: [$reset_net getName] reaches no reset synchronizer" }
puts "a1_eco: reset_n is [$reset_net getName] at [$reset_flop getName], from $source"

# clear bit after the port buffer
# The port's loads are buffers or hold delay cells; repair may give the far loads a buffer of
# their own beside the one that serves the samples (r50). Tag field 9 takes the output of the
# one nearest to its register, at the west edge.
set port_net [[$block findBTerm {fft_data[7]}] getNet]
set tag_field [register u_scheduler.tag_fields\[9\]]
lassign [centre $tag_field] tag_x tag_y
set port_buffer ""
set distance inf
foreach load [$port_net getITerms] {
  set inst [$load getInst]
  if {![regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]} {
    error "a1_eco: fft_data\[7\] drives [$inst getName], which is no buffer"
  }
  lassign [centre $inst] x y
  set d [expr {abs($x - $tag_x) + abs($y - $tag_y)}]
  if {$d < $distance} {
    set port_buffer $inst
    set distance $d
  }
}
if {$port_buffer eq ""} { error "a1_eco: fft_data\[7\] has no port buffer of its own" }
set clear_input [output_net $port_buffer]

# On the two-lane layout tag field 9 clocks 0.3 ns after the port's reference and missed hold by
# 0.08 ns from the port buffer, a clkbuf_1 that the new branch also overloaded, so there the
# branch starts at a spare MUX2 beside the buffer.
set hold_delays [expr {$lane_delay > 0}]
if {$hold_delays} {
  set clear_delay [gate mux2 clear_delay [centre $port_buffer] A0 $clear_input]
  set clear_input [output_net $clear_delay]
}

# power comparator
# Q is below 2^10 when bits 10 to 32 are all low. A tree of NOR2 and NAND2 takes the OR of bits
# 10 to 25 and of bits 26 to 32, and a last NOR2 of the two feeds the stage-7 flop.
array set bit {}
for {set index 10} {$index <= 32} {incr index} {
  set bit($index) [register u_combine.sum_power\[$index\]]
}
set level {}
for {set index 10} {$index < 26} {incr index 2} {
  set high [expr {$index + 1}]
  lappend level [gate nor2 comparator_nor_${index}_$high [near $bit($index) $bit($high)] \
    A [output_net $bit($index)] B [output_net $bit($high)]]
}
foreach {kind name} {nand2 or4 nor2 nor8 nand2 or16} {
  set next {}
  foreach {first second} $level {
    lappend next [gate $kind comparator_${name}_[llength $next] [near $first $second] \
      A [output_net $first] B [output_net $second]]
  }
  set level $next
}
set low_bits $level
set nor_26 [gate nor2 comparator_nor_26_27 [near $bit(26) $bit(27)] A [output_net $bit(26)] B [output_net $bit(27)]]
set nor_29 [gate nor2 comparator_nor_29_30 [near $bit(29) $bit(30)] A [output_net $bit(29)] B [output_net $bit(30)]]
set nor_31 [gate nor2 comparator_nor_31_32 [near $bit(31) $bit(32)] A [output_net $bit(31)] B [output_net $bit(32)]]
set or_29 [gate nand2 comparator_or_29_32 [near $nor_29 $nor_31] A [output_net $nor_29] B [output_net $nor_31]]
set nor_28 [gate nor2 comparator_nor_28_32 [near $or_29 $bit(28)] A [output_net $or_29] B [output_net $bit(28)]]
set or_26 [gate nand2 comparator_or_26_32 [near $nor_28 $nor_26] A [output_net $nor_28] B [output_net $nor_26]]
set power_below [gate nor2 comparator_below [near $low_bits $or_26] A [output_net $low_bits] B [output_net $or_26]]
set power_low [flop power_low [near $power_below]]
drive $power_low D [output_net $power_below]

# ways between far cells
# A way runs straight unless it crosses macros; then it goes round them on the shorter side,
# through the channel beside them. Points are taken at even steps along it.
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set halo [expr {round($macro_halo * $dbu)}]
proc way {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set crossed {}
  for {set step 0} {$step <= 100} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / 100}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / 100}]
    foreach inst $::macros {
      set box [$inst getBBox]
      if {$inst ni $crossed && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        lappend crossed $inst
      }
    }
  }
  if {![llength $crossed]} { return [list $from $to] }
  set west [expr {[tcl::mathfunc::min {*}[lmap inst $crossed { [$inst getBBox] xMin }]] - $::halo}]
  set east [expr {[tcl::mathfunc::max {*}[lmap inst $crossed { [$inst getBBox] xMax }]] + $::halo}]
  set side [expr {abs($from_x - $west) + abs($to_x - $west) <= abs($from_x - $east) + abs($to_x - $east) ? $west : $east}]
  return [list $from [list $side $from_y] [list $side $to_y] $to]
}

proc way_length {way} {
  set length 0
  foreach start [lrange $way 0 end-1] end [lrange $way 1 end] {
    set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  return $length
}

proc along {way count} {
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set rest [expr {double([way_length $way]) * $index / ($count + 1)}]
    foreach start [lrange $way 0 end-1] end [lrange $way 1 end] {
      set leg [way_length [list $start $end]]
      if {$rest <= $leg} break
      set rest [expr {$rest - $leg}]
    }
    set share [expr {$leg > 0 ? $rest / $leg : 0}]
    lappend points [list [expr {round([lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $share)}] \
      [expr {round([lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $share)}]]
  }
  return $points
}

# power flag stages
# Stages 8 to 17 (9 to 19 with two lanes) stand at even steps along the way from the flag's
# first flop to the accept register.
set previous $power_low
set stage [expr {8 + $lane_delay}]
foreach point [along [way [centre $power_low] [centre $accept]] [expr {$accept_stage - $stage}]] {
  set pipe [flop power_low_pipe_$stage $point]
  # Neighbouring stages in clusters on different clock leaves missed hold by 0.01 ns at two
  # lanes, so there each stage takes its input through a spare MUX2.
  if {$hold_delays} {
    set delay [gate mux2 power_low_delay_$stage $point A0 [output_net $previous]]
    drive $pipe D [output_net $delay]
  } else {
    drive $pipe D [output_net $previous]
  }
  set previous $pipe
  incr stage
}

# accept with the power term
# Training beats pass whatever their power.
set accept_mux [gate mux2 accept_power [centre $accept] A0 $accept_term A1 $training S [output_net $previous]]
drive $accept D [output_net $accept_mux]

# pilot subcarrier decode
# P is high for subcarriers 5, 19, 32 and 46 of antenna 1's stage-17 tag. It holds for all 64
# values of the six bits, not only for the 52 that a writing beat can carry, so the proof needs
# no bound on the subcarrier. Inputs left on the tie read low.
set tag [lmap index {4 5 6 7 8 9} { register gen_antenna\[1\].u_smooth.tag_pipe\[[expr {$accept_stage - 1}]\]\[$index\] }]
lassign $tag k0 k1 k2 k3 k4 k5
set decode_1 [gate mux2 pilot_decode_1 [near $k1 $k0 $k5] A0 [output_net $k1] A1 [output_net $k0] S [output_net $k5]]
set decode_2 [gate mux2 pilot_decode_2 [near $k5 $k1 $k3] A0 [output_net $k5] A1 [output_net $k1] S [output_net $k3]]
set decode_3 [gate nor2 pilot_decode_3 [near $k4 $k3] A [output_net $k4] B [output_net $k3]]
set decode_4 [gate mux2 pilot_decode_4 [near $k1 $decode_3 $k2] A0 [output_net $k1] A1 [output_net $decode_3] S [output_net $k2]]
set decode_5 [gate mux2 pilot_decode_5 [near $decode_2 $k0 $decode_4] A0 [output_net $decode_2] A1 [output_net $k0] S [output_net $decode_4]]
set decode_6 [gate mux2 pilot_decode_6 [near $decode_1 $decode_2 $k4] A0 [output_net $decode_1] A1 [output_net $decode_2] S [output_net $k4]]
set pilot [gate mux2 pilot_subcarrier [near $decode_5 $decode_6] A0 [output_net $decode_5] S [output_net $decode_6]]
set writing [register gen_antenna\[1\].u_smooth.writing_pipe\[[expr {$accept_stage - 1}]\]]
set pilot_beat [gate nand2 pilot_beat_n [near $writing $pilot] A [output_net $writing] B [output_net $pilot]]

# status clear decode
# A status beat of combine's stage 7 (action 2) with bit 9 of its status word set.
set status_stage [expr {8 + $lane_delay}]
set valid [register u_combine.valid_pipe\[[expr {$status_stage - 1}]\]]
set clear_bit [register u_combine.tag_pipe\[[expr {$status_stage - 1}]\]\[9\]]
set action_low [register u_combine.tag_pipe\[[expr {$status_stage - 1}]\]\[20\]]
set action_high [register u_combine.tag_pipe\[[expr {$status_stage - 1}]\]\[21\]]
set clear_valid [gate nand2 clear_valid_n [near $valid $clear_bit] A [output_net $valid] B [output_net $clear_bit]]
set clear_status [gate mux2 clear_status [near $action_high $action_low] A0 [output_net $action_high] S [output_net $action_low]]
set clear [gate mux2 pilot_clear [near $clear_status $clear_valid] A0 [output_net $clear_status] S [output_net $clear_valid]]

# sticky pilot failure
# The flag, its set and its hold stand beside the accept register, whose input has the least
# setup slack of the change.
set flag [flop pilot_failure [centre $accept]]
set set_term [gate nor2 pilot_set [centre $accept] A [output_net $pilot_beat] B $accept_term]
set kept [gate nand2 pilot_kept_n [centre $accept] A [output_net $flag] B $reset_net]
set hold [gate nor2 pilot_hold [centre $accept] A [output_net $kept] B [output_net $clear]]
set flag_input [gate mux2 pilot_failure_d [centre $accept] A0 [output_net $set_term] A1 [output_net $hold] S [output_net $hold]]
drive $flag D [output_net $flag_input]

# moved A0 inputs
drive [register u_scheduler.tag_fields\[9\]] D $clear_input
drive [register u_combine.tag_pipe\[$status_stage\]\[9\]] D [output_net $flag]

# repeaters
# A new branch longer than the reach gets spare MUX2s along it as buffers, with S and A1 left on
# the tie. Without them the flag's 800 um branch into combine and the decodes' branches to the
# accept register broke the 0.75 ns slew limit at the slow corner. A spare scan flop drives too
# weakly even for the first 150 um (0.77 ns), so its long branches start at a repeater beside it;
# repeaters every 100 um instead made the pilot decode 1.9 ns late.
set repeater_reach [expr {200 * $dbu}]
set functions {}
foreach spare $used {
  dict set functions [lindex $spare 0] [lindex $spare 2]
}
foreach pin $wired {
  lassign $pin inst name
  set net [[$inst findITerm $name] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set source [[$driver getInst] getName]
  set function [expr {[dict exists $functions $source] ? [dict get $functions $source] : [string trim [regsub -all {\W+} [$net getName] _] _]}]
  set path [way [centre [$driver getInst]] [centre $inst]]
  set count [expr {int(ceil(double([way_length $path]) / $repeater_reach)) - 1}]
  set points [along $path $count]
  if {$count > 0 && [string match *sdfxtp* [[[$driver getInst] getMaster] getName]]} {
    set points [linsert $points 0 [centre [$driver getInst]]]
  }
  foreach point $points {
    set repeater [gate mux2 ${function}_repeater_[incr repeaters($function)] $point A0 $net]
    set net [output_net $repeater]
  }
  if {$count > 0} {
    drive $inst $name $net
  }
}

# spares used
set report [open $build_dir/a1_spares.rpt w]
puts $report [format "%-28s %-7s %-26s %s" instance kind function distance_um]
foreach spare $used {
  puts $report [format "%-28s %-7s %-26s %s" {*}$spare]
}
set counts {}
foreach spare $used {
  dict incr counts [lindex $spare 1]
}
puts $report ""
foreach kind [lsort [dict keys $counts]] {
  puts $report [format "%-7s %3d" $kind [dict get $counts $kind]]
}
puts $report [format "%-7s %3d" total [llength $used]]
close $report
puts [exec cat $build_dir/a1_spares.rpt]

# reroute
# The wires of every net whose pins changed are taken out, and the router puts them back on
# met1 to met4 around the wires that stay. Antennas are cured with metal bridges alone, because
# a diode or repeater would be a new cell on the base layers.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "a1_eco: [llength $touched] nets to route again"
global_route -end_incremental
file delete $build_dir/a1_eco_drc.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -bridge_antennas -output_drc $build_dir/a1_eco_drc.rpt
foreach item $untouched {
  $item setDoNotTouch 1
}

# landing checks
set faults {}

set drc_count 0
if {![file exists $build_dir/a1_eco_drc.rpt]} {
  lappend faults "the router wrote no DRC report"
} else {
  set text [exec cat $build_dir/a1_eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} $text]
  if {$drc_count == 0 && [string trim $text] ne ""} {
    lappend faults "the router's DRC report has a form that is not counted"
  }
}
if {$drc_count > 0} { lappend faults "$drc_count router DRC violations" }

set antenna_count [check_antennas -report_file $build_dir/a1_eco_antennas.rpt]
if {$antenna_count != 0} { lappend faults "$antenna_count antenna violations" }

set unrouted 0
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} { lappend faults "$unrouted touched nets have no wire" }

set cell_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![info exists cell_before($name)]} {
    puts "a1_eco: new cell $name"
    incr cell_changes
  } elseif {$cell_before($name) ne $now} {
    puts "a1_eco: $name changed from $cell_before($name) to $now"
    incr cell_changes
  }
  unset -nocomplain cell_before($name)
}
foreach name [array names cell_before] {
  puts "a1_eco: $name is gone"
  incr cell_changes
}
if {$cell_changes} { lappend faults "$cell_changes cells added, removed, moved or changed" }

proc stop_on {faults} {
  if {![llength $faults]} return
  foreach fault $faults {
    puts "a1_eco: FAIL $fault"
  }
  error "a1_eco: [llength $faults] checks failed, eco.odb not written"
}
stop_on $faults

# The database becomes eco.odb only once timing has passed too.
write_db $build_dir/a1_eco_unchecked.odb

# timing on extracted wires
extract a1_eco

set report $build_dir/a1_eco.rpt
set summary [open $report w]
foreach corner {slow fast} {
  foreach {check side} {setup -max hold -min} {
    set slack [sta::worst_slack $side -scene $corner]
    set floor [expr {min(0.0, $a0_slack($check,$corner))}]
    puts $summary [format "worst %s slack %s %.3f (A0 %.3f)" $check $corner $slack $a0_slack($check,$corner)]
    if {$slack < $floor - 0.01} {
      lappend faults [format "%s slack %.3f ns at the %s corner, A0 %.3f" $check $slack $corner $a0_slack($check,$corner)]
    }
  }
}
close $summary
report_tns -max >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# new nets within the limits
set limit_faults 0
foreach net $touched {
  if {[llength [$net getITerms]] == 0} continue
  foreach corner {slow fast} {
    sta::with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -violators -corner $corner -net [get_nets [$net getName]]
    }
    if {[regexp {VIOLATED} $text]} {
      puts "a1_eco: [$net getName] breaks a slew or load limit at the $corner corner"
      incr limit_faults
    }
  }
}
if {$limit_faults} { lappend faults "$limit_faults slew or load limits broken on the ECO's nets" }

foreach endpoint [list [$accept getName]/D [$flag getName]/D] {
  set slack [get_property [get_pins $endpoint] slack_max]
  if {$slack < 0} { lappend faults [format "setup slack %.3f ns at %s" $slack $endpoint] }
}
report_checks -path_delay max -corner slow -to [get_pins [$accept getName]/D] >> $report
report_checks -path_delay max -corner slow -to [get_pins [$flag getName]/D] >> $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 >> $report

set minutes [expr {([clock seconds] - $start_time) / 60.0}]
puts [exec cat $build_dir/a1_eco.rpt | head -4]
puts [format "a1_eco: %d spares, %d nets rerouted, %d router DRC, %d antenna violations, %.1f minutes" \
  [llength $used] [llength $touched] $drc_count $antenna_count $minutes]
stop_on $faults
file rename -force $build_dir/a1_eco_unchecked.odb $build_dir/eco.odb
puts "a1_eco: PASS, wrote $build_dir/eco.odb"
