# Clock trunk planned from the floorplan, built ahead of the tree builder

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set tap_master [[ord::get_db] findMaster $trunk_tap_cell]
set gate_tap_master [[ord::get_db] findMaster $gate_tap_cell]

# floorplan lines
# The twelve estimate and store memories stand in four columns and three rows. The trunk
# runs up the centre column and along the middle of both bands, and every tap sits at a
# quarter point of a column's band.
set column_edges {}
set row_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  set box [$inst getBBox]
  dict set column_edges [$box xMin] [$box xMax]
  dict set row_edges [$box yMin] [$box yMax]
}
if {[dict size $column_edges] != 4 || [dict size $row_edges] != 3} {
  error "clock trunk: expected four columns and three rows of memories"
}
set columns [lmap left [lsort -integer [dict keys $column_edges]] { list $left [dict get $column_edges $left] }]
set rows [lmap bottom [lsort -integer [dict keys $row_edges]] { list $bottom [dict get $row_edges $bottom] }]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set band2_y [expr {([lindex $rows 0 1] + [lindex $rows 1 0]) / 2}]
set band1_y [expr {([lindex $rows 1 1] + [lindex $rows 2 0]) / 2}]
set split_y [expr {($band1_y + $band2_y) / 2}]
set centre_left [lindex $columns 1 1]
set centre_right [lindex $columns 2 0]

# cells and nets of the trunk
set trunk_cells {}
set trunk_nets {}
proc trunk_buffer {name x y input_net} {
  global block dbu trunk_master trunk_cells trunk_nets
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($x) - [$trunk_master getWidth] / 2}] [expr {round($y) - [$trunk_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend trunk_cells $inst
  lappend trunk_nets $output
  return $output
}

# A run of buffers from one point to another, at most trunk_spacing apart, ends in the net
# of the last one.
proc trunk_run {name x0 y0 x1 y1 input_net} {
  global dbu trunk_spacing
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil(double($length) / ($trunk_spacing * $dbu))))}]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {round($x0 + ($x1 - $x0) * double($stage) / $stages)}]
    set y [expr {round($y0 + ($y1 - $y0) * double($stage) / $stages)}]
    set net [trunk_buffer ${name}_$stage $x $y $net]
  }
  return $net
}

# sinks of the clock port
set clock_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$clock_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
puts "clock trunk: [llength $sinks] sinks on [$clock_net getName]"

# root and spine
# The root stands by the clk pin, and the spine reaches the split between the bands in equal
# runs.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$pin_box yMax] + round(10 * $dbu)}]
set root_net [trunk_buffer clock_trunk_root $root_x $root_y $clock_net]
set split_net [trunk_run clock_trunk_spine $root_x $root_y $centre_x $split_y $root_net]

# band ribs
# Each band's rib runs from the split to the band's centre, then east and west as a binary
# tree: to the lane gap between two columns, to each column's centre, to its quarter points.
set taps {}
foreach {band y} [list band2 $band2_y band1 $band1_y] {
  set band_net [trunk_run clock_trunk_${band} $centre_x $split_y $centre_x $y $split_net]
  foreach side {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
    set pair_x [expr {([lindex $pair 0 0] + [lindex $pair 1 1]) / 2}]
    set side_net [trunk_run clock_trunk_${band}_$side $centre_x $y $pair_x $y $band_net]
    foreach column $pair index {0 1} {
      lassign $column left right
      set column_x [expr {($left + $right) / 2}]
      set column_net $side_net
      if {$column_nodes} {
        set column_net [trunk_run clock_trunk_${band}_${side}_$index $pair_x $y $column_x $y $side_net]
      }
      foreach quarter {1 3} {
        set tap_x [expr {$left + ($right - $left) * $quarter / 4}]
        lappend taps [list ${band}_${side}_${index}_$quarter $tap_x $y $column_net]
      }
    }
  }
}

# centre taps
# The centre column's logic takes taps fed from the split through pads, buffers beside the
# split, since its wires are short. The pads are counted once the trunk is timed.
set centre_bands [list south [expr {[lindex $rows 0 1] / 2}] band2 $band2_y middle $split_y band1 $band1_y]
set centre_index 0
foreach {part y} $centre_bands {
  set pad_x [expr {$centre_x + round(($centre_index - 1.5) * 30 * $dbu)}]
  set net [trunk_buffer clock_trunk_centre_${part}_pad1 $pad_x $split_y $split_net]
  lappend taps [list centre_$part $centre_x $y $net]
  dict set pad_points centre_$part [list $pad_x 1]
  incr centre_index
}

# taps
set tap_nets {}
set tap_points {}
foreach tap $taps {
  lassign $tap name x y input_net
  set inst [odb::dbInst_create $block $tap_master clock_tap_$name]
  $inst setLocation [expr {$x - [$tap_master getWidth] / 2}] [expr {$y - [$tap_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block clock_tap_${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend trunk_cells $inst
  lappend tap_nets $net
  lappend tap_points [list $net $x $y [string match centre_* $name] $inst]
}

# taps of the gates
# Every tap has a sibling on the same net that feeds only clock gates, so that gates load
# neither the trunk nor the taps' own trees.
set gate_tap_nets {}
foreach point $tap_points {
  lassign $point net x y centre tap_inst
  set name [string range [$tap_inst getName] [string length clock_tap_] end]
  set inst [odb::dbInst_create $block $gate_tap_master clock_gate_tap_$name]
  $inst setLocation [expr {round($x) - [$gate_tap_master getWidth] / 2}] [expr {round($y) - [$gate_tap_master getHeight] / 2 + [$gate_tap_master getHeight]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [[$tap_inst findITerm A] getNet]
  set gate_net [odb::dbNet_create $block clock_gate_tap_${name}_clk]
  $gate_net setSigType CLOCK
  [$inst findITerm X] connect $gate_net
  lappend trunk_cells $inst
  lappend gate_tap_nets $gate_net
  dict set gate_tap_of [$net getName] $gate_net
}

# nearest tap
# A point in the centre column belongs to the nearest centre tap, every other one to the
# nearest tap of its band.
proc nearest_tap {x y} {
  global tap_points centre_left centre_right
  set in_centre [expr {$x >= $centre_left && $x <= $centre_right}]
  set best ""
  set best_distance 0
  foreach point $tap_points {
    lassign $point net tap_x tap_y centre
    if {$centre != $in_centre} continue
    set distance [expr {$centre ? abs($y - $tap_y) : abs($x - $tap_x) + 4 * abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# sinks to taps
foreach iterm $sinks {
  if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} continue
  set tap_net [nearest_tap {*}[centre_of [$iterm getInst]]]
  $iterm disconnect
  $iterm connect $tap_net
}

# clock gates
# A gate whose registers lie under several taps gets a copy for each tap that holds at least
# gate_copy_minimum of them, with the same enables. Each gate and copy takes the strongest gate
# cell, stands at the centre of its registers and hangs on the gate tap of its own tap.
set gate_master [[ord::get_db] findMaster $gate_cell]
set gates [lmap inst [$block getInsts] { if {[string match *dlclkp* [[$inst getMaster] getName]]} { set inst } else continue }]
set copies 0
set placed [dict create]
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend groups [[nearest_tap {*}[centre_of [$iterm getInst]]] getName] $iterm
  }
  if {![dict size $groups]} continue
  set order [lsort -command {apply {{a b} { expr {[llength [dict get $::groups $b]] - [llength [dict get $::groups $a]]} }}} [dict keys $groups]]
  set kept [lindex $order 0]
  foreach tap_name [lrange $order 1 end] {
    set loads [dict get $groups $tap_name]
    if {[llength $loads] < $gate_copy_minimum} {
      dict lappend groups $kept {*}$loads
      continue
    }
    incr copies
    set copy [odb::dbInst_create $block $gate_master clock_gate_copy_$copies]
    foreach pin {GATE SCE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
    }
    set copy_net [odb::dbNet_create $block clock_gate_copy_${copies}_clk]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $copy_net
    }
    dict set placed $copy $tap_name
  }
  dict set placed $gate $kept
}
dict for {inst tap_name} $placed {
  if {[[$inst getMaster] getName] ne $gate_cell} {
    $inst swapMaster $gate_master
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$gate_master getWidth] / 2}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$gate_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} { $clock_pin disconnect }
  $clock_pin connect [dict get $gate_tap_of $tap_name]
}
puts "clock trunk: [llength $gates] gates, $copies copies"
foreach net [concat $tap_nets $gate_tap_nets] {
  puts "clock trunk: [$net getName] drives [llength [$net getITerms]] pins"
}
puts "clock trunk: [llength $trunk_cells] trunk cells and taps, [llength $taps] taps"

# pads of the centre taps
# Once the sinks hang on the taps, pads go in at the head of each centre chain, one at a time,
# until the centre tap's input is no earlier than the mean of the band taps' inputs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc tap_input_arrival {name} {
  set value [get_property [get_pins clock_tap_$name/A] arrival_max_rise]
  if {$value eq "" || $value eq "INF"} { error "clock trunk: clock_tap_$name is not timed" }
  return $value
}
set band_arrivals [lmap tap $taps { if {[string match centre_* [lindex $tap 0]]} continue; tap_input_arrival [lindex $tap 0] }]
set band_arrival [expr {[tcl::mathop::+ {*}$band_arrivals] / [llength $band_arrivals]}]
foreach tap $taps {
  lassign $tap name
  if {![string match centre_* $name]} continue
  lassign [dict get $pad_points $name] pad_x pads
  set first [$block findInst clock_trunk_${name}_pad1]
  while {[tap_input_arrival $name] < $band_arrival - $pad_tolerance && $pads < $centre_pads} {
    incr pads
    set net [trunk_buffer clock_trunk_${name}_pad$pads $pad_x [expr {$split_y + ($pads - 1) * round(8 * $dbu)}] $split_net]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $net
    set first [$block findInst clock_trunk_${name}_pad$pads]
    estimate_parasitics -placement
  }
  puts "clock trunk: centre tap $name behind $pads pads, input at [format %.3f [tap_input_arrival $name]] ns against [format %.3f $band_arrival] ns"
}

# rule of the trunk
# Trunk nets route on met3 and met4 at double width and spacing, which halves their
# resistance and coupling.
create_ndr -name clock_trunk -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
