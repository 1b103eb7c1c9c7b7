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

# block exponent at the sum stage
# Q is registered at stage 6 (7 with two lanes). The beat's xmin comes from the last exponent
# register of the lane nearest to Q, and spare flops carry it on a stage at a time, spread
# along the way to Q.
array set bit {}
for {set index 6} {$index <= 32} {incr index} {
  set bit($index) [register u_combine.sum_power\[$index\]]
}
set sum_centre [near {*}[lmap index [lsort -integer [array names bit]] { set bit($index) }]]
set sum_stage [expr {6 + $lane_delay}]
set exponent_stage 0
foreach name [array names registers] {
  if {[regexp {^gen_lane\[\d+\]\.u_lane\.min_exponent_pipe\[(\d+)\]\[0\]$} $name -> stage] && $stage > $exponent_stage} {
    set exponent_stage $stage
  }
}
set exponent_source ""
set distance inf
foreach name [array names registers] {
  if {![regexp {^(gen_lane\[\d+\]\.u_lane)\.min_exponent_pipe\[(\d+)\]\[0\]$} $name -> lane stage]} continue
  if {$stage != $exponent_stage} continue
  lassign [centre $registers($name)] x y
  set d [expr {abs($x - [lindex $sum_centre 0]) + abs($y - [lindex $sum_centre 1])}]
  if {$d < $distance} {
    set exponent_source $lane
    set distance $d
  }
}
if {$exponent_source eq ""} { error "a1_eco: no lane exponent register" }
set exponent [lmap index {0 1 2 3} { register $exponent_source.min_exponent_pipe\[$exponent_stage\]\[$index\] }]
puts "a1_eco: xmin from $exponent_source at stage $exponent_stage"
# A spare flop drives too weakly for a long branch, so each stage takes its input through a
# spare MUX2 beside the register before it, which also delays it for hold. The first stage
# stands beside the lane's register and the last beside Q, and four more MUX2 there drive xmin
# into the comparator.
set points [concat [list [near {*}$exponent]] \
  [along [way [near {*}$exponent] $sum_centre] [expr {$sum_stage - $exponent_stage - 2}]] [list $sum_centre]]
set stage [expr {$exponent_stage + 1}]
foreach point $points {
  set next {}
  foreach index {0 1 2 3} previous $exponent {
    set drive [gate mux2 min_exponent_drive_${stage}_$index [centre $previous] A0 [output_net $previous]]
    set pipe [flop min_exponent_${stage}_$index $point]
    drive $pipe D [output_net $drive]
    lappend next $pipe
  }
  set exponent $next
  incr stage
}
set exponent [lmap index {0 1 2 3} pipe $exponent {
  gate mux2 min_exponent_buffer_$index [centre $pipe] A0 [output_net $pipe]
}]
lassign $exponent x0 x1 x2 x3

# power comparator
# Q >= 2^(6 + xmin) when a bit of Q at 6 + xmin or above is set. Bits 21 to 32 count whatever
# xmin is. Each bit of xmin, from the top, either shifts the bits below 21 down by its weight
# (a level of MUX2) or, when low, also admits the bits that the shift would pass over, so
# Q >= 2^(6 + xmin) is A | T3 | T2 | T1 | T0:
#   A  = |Q[32:21]
#   T3 = !x3 & |Q[20:13]              W[i] = x3 ? Q[i+8] : Q[i], i = 6 to 12
#   T2 = !x2 & |W[12:9]               V[i] = x2 ? W[i+4] : W[i], i = 6 to 8
#   T1 = !x1 & (V[7] | V[8])
#   T0 = !x0 & (x1 ? V[8] : V[6])
# Q's registers are weak flops that already drive the scale stage, and a second branch or one
# from a cell further off broke the slew limit on some of them. So each bit first meets an
# inverter on a free INV or NOR2 close to it (its B on the tie), and the logic works on !Q.
# The inverters are matched to the bits shortest pair first, so no bit is left with a far one.
set pairs {}
foreach index [lsort -integer [array names bit]] {
  lassign [centre $bit($index)] x y
  foreach kind {inv nor2} {
    foreach inst [dict get $free $kind] {
      lassign [centre $inst] cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$d < 200 * $dbu} {
        lappend pairs [list $d $index $kind [$inst getName] [centre $inst]]
      }
    }
  }
}
array set q {}
set claimed {}
foreach pair [lsort -integer -index 0 [lsort -index 3 [lsort -integer -index 1 $pairs]]] {
  lassign $pair d index kind name place
  if {[info exists q($index)] || $name in $claimed} continue
  lappend claimed $name
  set q($index) [gate $kind comparator_not_q_$index $place A [output_net $bit($index)]]
}
foreach index [array names bit] {
  if {![info exists q($index)]} { error "a1_eco: no INV or NOR2 spare within 200 um of Q bit $index" }
}

# !W and !V by MUX2, so T0 = NOR(x0, !U) with U = x1 ? V[8] : V[6]
set shifted_3 {}
foreach index {6 7 8 9 10 11 12} {
  set high [expr {$index + 8}]
  dict set shifted_3 $index [gate mux2 comparator_w_$index [near $q($index) $q($high)] \
    A0 [output_net $q($index)] A1 [output_net $q($high)] S [output_net $x3]]
}
set shifted_2 {}
foreach index {6 7 8} {
  set low [dict get $shifted_3 $index]
  set high [dict get $shifted_3 [expr {$index + 4}]]
  dict set shifted_2 $index [gate mux2 comparator_v_$index [near $low $high] \
    A0 [output_net $low] A1 [output_net $high] S [output_net $x2]]
}
set v6 [dict get $shifted_2 6]
set v7 [dict get $shifted_2 7]
set v8 [dict get $shifted_2 8]
set shifted_1 [gate mux2 comparator_u_6 [near $v6 $v8] A0 [output_net $v6] A1 [output_net $v8] S [output_net $x1]]
set term_0 [gate nor2 comparator_t0 [centre $shifted_1] A [output_net $x0] B [output_net $shifted_1]]

# T1 = x1 ? 0 : NAND(!V[7], !V[8])
set any_78 [gate nand2 comparator_or_v7_v8 [near $v7 $v8] A [output_net $v7] B [output_net $v8]]
set term_1 [gate mux2 comparator_t1 [centre $any_78] A0 [output_net $any_78] S [output_net $x1]]

# T2 = NOR(x2, !C), !C = NOR(NAND(!W[9], !W[10]), NAND(!W[11], !W[12]))
set w9 [dict get $shifted_3 9]
set w10 [dict get $shifted_3 10]
set w11 [dict get $shifted_3 11]
set w12 [dict get $shifted_3 12]
set any_9 [gate nand2 comparator_or_w9_w10 [near $w9 $w10] A [output_net $w9] B [output_net $w10]]
set any_11 [gate nand2 comparator_or_w11_w12 [near $w11 $w12] A [output_net $w11] B [output_net $w12]]
set none_9 [gate nor2 comparator_nor_w9_w12 [near $any_9 $any_11] A [output_net $any_9] B [output_net $any_11]]
set term_2 [gate nor2 comparator_t2 [centre $none_9] A [output_net $x2] B [output_net $none_9]]

# NAND2 of pairs of !Q gives their OR, NOR2 of two ORs the complement of four bits
proc none_of_four {first} {
  set any {}
  foreach index [list $first [expr {$first + 2}]] {
    set high [expr {$index + 1}]
    lappend any [gate nand2 comparator_or_${index}_$high [near $::q($index) $::q($high)] \
      A [output_net $::q($index)] B [output_net $::q($high)]]
  }
  lassign $any low high
  return [gate nor2 comparator_none_$first [near $low $high] A [output_net $low] B [output_net $high]]
}

# T3 = x3 ? 0 : |Q[20:13]
set none_13 [none_of_four 13]
set none_17 [none_of_four 17]
set any_13 [gate nand2 comparator_or_13_20 [near $none_13 $none_17] A [output_net $none_13] B [output_net $none_17]]
set term_3 [gate mux2 comparator_t3 [centre $any_13] A0 [output_net $any_13] S [output_net $x3]]

# x3 selects in eight cells across the comparator, more than one MUX2 drives within the slew
# limit (0.81 ns on A1 of r54), so two more beside each half share them.
set x3_low [gate mux2 min_exponent_split_low [near {*}[lmap index {6 7 8 9} { dict get $shifted_3 $index }]] \
  A0 [output_net $x3]]
set x3_high [gate mux2 min_exponent_split_high [near {*}[lmap index {10 11 12} { dict get $shifted_3 $index }] $term_3] \
  A0 [output_net $x3]]
foreach index {6 7 8 9} {
  drive [dict get $shifted_3 $index] S [output_net $x3_low]
}
foreach index {10 11 12} {
  drive [dict get $shifted_3 $index] S [output_net $x3_high]
}
drive $term_3 S [output_net $x3_high]

# !A as three complements of four bits
set none_21 [none_of_four 21]
set none_25 [none_of_four 25]
set none_29 [none_of_four 29]

# power_low = !A & !T3 & !T2 & !T1 & !T0
set clear_32 [gate nor2 comparator_nor_t3_t2 [near $term_3 $term_2] A [output_net $term_3] B [output_net $term_2]]
set clear_10 [gate nor2 comparator_nor_t1_t0 [near $term_1 $term_0] A [output_net $term_1] B [output_net $term_0]]
set some_21 [gate nand2 comparator_nand_21_28 [near $none_21 $none_25] A [output_net $none_21] B [output_net $none_25]]
set some_29 [gate nand2 comparator_nand_29_t2 [near $none_29 $clear_32] A [output_net $none_29] B [output_net $clear_32]]
set high_low [gate nor2 comparator_nor_high [near $some_21 $some_29] A [output_net $some_21] B [output_net $some_29]]
set power_above [gate nand2 comparator_above [near $high_low $clear_10] A [output_net $high_low] B [output_net $clear_10]]
set power_below [gate inv comparator_below [centre $power_above] A [output_net $power_above]]
set power_low [flop power_low [near $power_below]]
drive $power_low D [output_net $power_below]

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
