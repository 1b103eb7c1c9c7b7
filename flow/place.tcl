# Placement: global placement, spares, scan chains, repair and legal placement

source flow/load.tcl
read_db $build_dir/scan_swap.odb
read_sdc $layout_sdc
source $wire_rc
hook rc
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by row and column
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[regexp {gen_antenna\[(\d)\]\.u_store\.u_bank_a} $name -> antenna]} {
    dict set columns [lsearch -exact $column_antennas $antenna] north $span
  } elseif {[regexp {gen_antenna\[(\d)\]\.u_store\.u_bank_b} $name -> antenna]} {
    dict set columns [lsearch -exact $column_antennas $antenna] south $span
  } elseif {[regexp {gen_antenna\[(\d)\]\.u_smooth\.u_estimate} $name -> antenna]} {
    dict set columns [lsearch -exact $column_antennas $antenna] middle $span
  } elseif {[string match *u_decisions* $name]} {
    set decision $span
  }
}
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set gap [expr {round($lane_gap * $dbu)}]

# unit boxes
# Each antenna's units stay in its column: forward path and delay lines in band 1, return
# path and smoothing in band 2. The delay lines take the end of band 1 next to the channel
# through which the antenna's wires cross to band 2. Antennas 1 and 2 reach centre_reach into
# the centre column. Combine and validate take the centre column on either side of the
# middle row's centre line (or above and below a decision memory in the middle row), and the
# scheduler and output queue either the ends of the bands or the centre column's south row.
set centre_left [expr {[lindex [dict get $columns 1 south] 2] + $halo}]
set centre_right [expr {[lindex [dict get $columns 2 south] 0] - $halo}]
set centre_middle [expr {($centre_left + $centre_right) / 2}]
set centre_reach_dbu [expr {round($centre_reach * $dbu)}]
lassign [dict get $columns 1 middle] - middle_low - middle_high
set middle_centre [expr {($middle_low + $middle_high) / 2}]
lassign [dict get $columns 1 south] - south_low - south_high
set south_centre [expr {($south_low + $south_high) / 2}]
lassign [dict get $columns 1 north] - north_low
# Strips of rows beside a column's macros, out to the middle of the lane gap or the die edge,
# from y_low to y_high. Columns 1 and 2 take none on the centre column's side.
proc side_strips {column y_low y_high} {
  global columns core halo gap
  lassign [dict get $columns $column north] left - right
  set strips {}
  if {$column == 0} {
    lappend strips [list [$core xMin] $y_low [expr {$left - $halo}] $y_high]
  } elseif {$column != 2} {
    lappend strips [list [expr {$left - $gap / 2}] $y_low [expr {$left - $halo}] $y_high]
  }
  if {$column == 3} {
    lappend strips [list [expr {$right + $halo}] $y_low [$core xMax] $y_high]
  } elseif {$column != 1} {
    lappend strips [list [expr {$right + $halo}] $y_low [expr {$right + $gap / 2}] $y_high]
  }
  return [lmap strip $strips { if {[lindex $strip 2] - [lindex $strip 0] < 20 * $::dbu} continue; set strip }]
}

proc unit_boxes {region column} {
  global columns decision core halo gap dbu west_reach east_reach crossing_width crossing_side
  global decision_row scheduler_place queue_place centre_left centre_right centre_middle centre_reach_dbu
  global middle_low middle_high middle_centre south_high north_low validate_place south_centre side_strips input_reach
  global outer_reach
  if {$column ne ""} {
    # A column reaches to the middle of the lane gaps beside it, and into the centre column.
    lassign [dict get $columns $column north] left north_bottom right
    lassign [dict get $columns $column middle] - middle_bottom - middle_top
    lassign [dict get $columns $column south] - - - south_top
    # The outer columns, which can't reach into the centre column, may reach past the lane gap
    # into their inner neighbours by outer_reach.
    set outer [expr {round($outer_reach * $dbu)}]
    switch $column {
      0 { set right [expr {$right + $gap / 2 + $outer}] }
      1 { set left [expr {$left - $gap / 2 + $outer}]; set right [expr {$centre_left + $centre_reach_dbu}] }
      2 { set left [expr {$centre_right - $centre_reach_dbu}]; set right [expr {$right + $gap / 2 - $outer}] }
      3 { set left [expr {$left - $gap / 2 - $outer}] }
    }
    if {$column == 0} {
      set left [expr {$scheduler_place eq "west" ? [lindex [dict get $columns 0 north] 0] + round($west_reach * $dbu) : [$core xMin] + round($input_reach * $dbu)}]
    }
    if {$column == 3} { set right [$core xMax] }
    set band2_left $left
    set band2_right $right
    if {$column == 0} { set left [$core xMin] }
    if {$column == 3 && $queue_place eq "east"} { set right [expr {[lindex [dict get $columns 3 north] 2] - round($east_reach * $dbu)}] }
    set width [expr {round([lindex $crossing_width [expr {[llength $crossing_width] > 1 ? $column : 0}]] * $dbu)}]
    if {[lindex $crossing_side $column] eq "right"} {
      set cross_left [expr {$right - $width}]
      set cross_right $right
      set right $cross_left
    } else {
      set cross_left $left
      set cross_right [expr {$left + $width}]
      set left $cross_right
    }
  }
  set inner_left [expr {$centre_left + $centre_reach_dbu}]
  set inner_right [expr {$centre_right - $centre_reach_dbu}]
  switch $region {
    band1 {
      set boxes [list [list $left [expr {$middle_top + $halo}] $right [expr {$north_bottom - $halo}]]]
      if {$side_strips} {
        lappend boxes {*}[side_strips $column [expr {$north_bottom - $halo}] [$core yMax]]
      }
      return $boxes
    }
    cross { return [list [list $cross_left [expr {$middle_top + $halo}] $cross_right [expr {$north_bottom - $halo}]]] }
    band2 {
      set boxes [list [list $band2_left [expr {$south_top + $halo}] $band2_right [expr {$middle_bottom - $halo}]]]
      if {$side_strips} {
        lappend boxes {*}[side_strips $column [$core yMin] [expr {$south_top + $halo}]]
      }
      return $boxes
    }
    centre1 {
      if {$decision_row eq "middle"} {
        return [list [list $inner_left [expr {[lindex $decision 3] + $halo}] $inner_right [$core yMax]]]
      }
      set low [expr {$validate_place eq "south" ? $middle_low - $halo : $middle_centre}]
      return [list \
        [list $centre_left $low $centre_right [expr {$middle_high + $halo}]] \
        [list $inner_left [expr {$middle_high + $halo}] $inner_right [expr {[lindex $decision 1] - $halo}]]]
    }
    centre2 {
      if {$decision_row eq "middle"} {
        set bottom [expr {$scheduler_place eq "centre" ? $south_high + $halo : [$core yMin]}]
        return [list [list $inner_left $bottom $inner_right [expr {[lindex $decision 1] - $halo}]]]
      }
      if {$validate_place eq "south"} {
        return [list \
          [list $centre_left $south_centre $centre_right [expr {$south_high + $halo}]] \
          [list $inner_left [expr {$south_high + $halo}] $inner_right [expr {$middle_low - $halo}]]]
      }
      return [list \
        [list $inner_left [expr {$south_high + $halo}] $inner_right [expr {$middle_low - $halo}]] \
        [list $centre_left [expr {$middle_low - $halo}] $centre_right $middle_centre]]
    }
    inputs {
      # The scheduler's input registers stay at the west edge, by the sample pins, when the
      # rest of the scheduler stands in the centre.
      lassign [dict get $columns 0 middle] - middle_bottom
      lassign [dict get $columns 0 south] - - - south_top
      return [list [list [$core xMin] [expr {$south_top + $halo}] [expr {[$core xMin] + round($input_reach * $dbu)}] [expr {$middle_bottom - $halo}]]]
    }
    west {
      if {$scheduler_place eq "centre"} {
        set top [expr {$validate_place eq "south" ? $south_centre : $south_high + $halo}]
        return [list [list $centre_left [$core yMin] $centre_middle $top]]
      }
      # The scheduler takes the west end of band 2, next to the smoothing units whose
      # exponents it reads.
      set right [expr {[lindex [dict get $columns 0 north] 0] + round($west_reach * $dbu)}]
      lassign [dict get $columns 0 middle] - middle_bottom
      lassign [dict get $columns 0 south] - - - south_top
      return [list [list [$core xMin] [expr {$south_top + $halo}] $right [expr {$middle_bottom - $halo}]]]
    }
    east {
      if {$queue_place eq "centre"} {
        set top [expr {$validate_place eq "south" ? $south_centre : $south_high + $halo}]
        return [list [list $centre_middle [$core yMin] $centre_right $top]]
      }
      # The output queue takes the east end of band 1, where combine's results arrive.
      set left [expr {[lindex [dict get $columns 3 north] 2] - round($east_reach * $dbu)}]
      lassign [dict get $columns 3 middle] - - - middle_top
      return [list [list $left [expr {$middle_top + $halo}] [$core xMax] [$core yMax]]]
    }
  }
  error "place: unit region $region has no boxes"
}

# units of the registers, by name
array set unit {}
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set name [string map {\\ ""} [$inst getName]]
  foreach {pattern region} $unit_plan {
    if {[regexp $pattern $name -> index]} {
      # The number in a name is a lane's or an antenna's, and each has its own column.
      set column $index
      if {$index ne "" && [string match gen_lane* $name]} {
        set column [lindex [expr {$region eq "cross" ? $lane_cross_columns : $lane_columns}] $index]
      } elseif {$index ne "" && [string match gen_antenna* $name]} {
        set column [lsearch -exact $column_antennas $index]
      }
      set unit([$inst getId]) [list $region $column]
      lappend queue $inst
      break
    }
  }
}
puts "place: [llength $queue] registers and gates named in the unit plan"

# Logic cells join the unit of the register that they feed, so a bus between two units is
# cut at its registers. Logic that feeds no unit's register joins the unit that drives it, and
# what is left follows the nearest register. Only nets of low fanout count.
array set fanout {}
foreach net [$block getNets] {
  set fanout([$net getId]) [llength [$net getITerms]]
}
proc logic_cell {cell} {
  return [expr {![info exists ::unit([$cell getId])] && ![[$cell getMaster] isBlock] && ![$cell isFixed] && [string match _* [$cell getName]]}]
}
proc spread_units {from to} {
  global unit queue fanout unit_fanout
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    if {$from eq "input" && [regexp $::unit_inputs_open [string map {\\ ""} [$inst getName]]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || $fanout([$net getId]) > $unit_fanout} continue
      if {($from eq "input" && ![$iterm isInputSignal]) || ($from eq "output" && ![$iterm isOutputSignal])} continue
      foreach other [$net getITerms] {
        if {($to eq "output" && ![$other isOutputSignal]) || ($to eq "input" && ![$other isInputSignal])} continue
        if {![logic_cell [$other getInst]]} continue
        set unit([[$other getInst] getId]) $unit([$inst getId])
        lappend queue [$other getInst]
      }
    }
  }
}
spread_units input output
spread_units output input
spread_units any any
puts "place: [llength $queue] cells in units"

# fences for the first placement
set groups {}
foreach inst [$block getInsts] {
  if {![info exists unit([$inst getId])]} continue
  set key [join $unit([$inst getId]) _]
  if {![dict exists $groups $key]} {
    set region [odb::dbRegion_create $block $key]
    $region setRegionType EXCLUSIVE
    foreach box [unit_boxes {*}$unit([$inst getId])] {
      odb::dbBox_create $region {*}$box
    }
    dict set groups $key [odb::dbGroup_create $region $key]
  }
  [dict get $groups $key] addInst $inst
}

# global placement
# Every unit is placed in its fence, the pins are placed by it, and the cells are placed again
# behind the pins. The fences then go, so that repair and legalization may use any row.
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance [expr {$edge_margin + $macro_halo}]
global_placement -incremental -density $place_density
foreach {key group} $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# tie cells
# Synthesis drives every constant input from two tie cells, whose nets ran across the die into
# SRAM pins and broke the antenna rule there, so each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 1 $spare_tie/LO
repair_tie_fanout -separation 1 $spare_tie/HI

# standard-cell area, sampled every 20 um
set sample [expr {20 * $dbu}]
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMax] - 1) / $sample * $sample}]
  if {$y < [$box yMin]} continue
  for {set x [expr {([$box xMin] / $sample + 1) * $sample}]} {$x < [$box xMax]} {incr x $sample} {
    lappend samples [list $x $y]
  }
}

# spare clusters
# Each point of the rows must lie within reach of every spare kind. Sites are chosen greedily
# over the samples at 70% of the reach, which leaves room for the cluster's own width, the
# samples' pitch and legalization. Each copy of a cluster takes one row, centred on its site.
set reach [expr {0.7 * $spare_reach * $dbu}]
set sites {}
foreach point [lsort -integer -index 0 [lsort -integer -index 1 $samples]] {
  lassign $point x y
  set covered 0
  foreach site $sites {
    if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) <= $reach} { set covered 1; break }
  }
  if {!$covered} { lappend sites $point }
}

# extra clusters beside the accept register and the status logic
set beside {}
foreach pattern $spare_beside {
  set found 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr found
  }
  if {$found == 0} { error "place: no instance matches $pattern for its spare cluster" }
  lappend beside [list [expr {$sum_x / $found}] [expr {$sum_y / $found}]]
}

# Copies of the grid's clusters make up the spare share of the rows, the area that the spare
# coverage check divides by.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
proc cells_area {names} {
  set area 0
  foreach name $names {
    set master [$::db findMaster $name]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
set copies [expr {int(ceil($spare_share * $row_area / ([llength [concat $sites $beside]] * [cells_area $spare_cells])))}]

# Each cluster has a tie cell below it, which drives every spare input, and its copies in the
# rows above, each copy centred on the site.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set spare_area 0
proc spare_cluster {index x y cells copies} {
  global db block spare_tie clock_net scan_enable row_height spares spare_area
  set width [expr {round([cells_area $cells] / $row_height)}]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${index}_tie]
  $tie setLocation [expr {$x - $width / 2}] [expr {$y - $row_height}]
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm LO] connect $low
  lappend spares $tie
  set serial 0
  for {set copy 0} {$copy < $copies} {incr copy} {
    set left [expr {$x - $width / 2}]
    foreach name $cells {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master spare_${index}_[regsub {^sky130_fd_sc_hd__} $name {}]_$serial]
      incr serial
      $inst setLocation $left [expr {$y + $copy * $row_height}]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [$master getWidth]}]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SCE { $iterm connect $scan_enable }
          SCD { }
          default { $iterm connect $low }
        }
      }
      lappend spares $inst
    }
  }
}

set index 0
foreach site $sites {
  spare_cluster $index {*}$site $spare_cells $copies
  incr index
}
foreach site $beside {
  spare_cluster $index {*}$site $spare_cells [expr {max($copies, $beside_copies)}]
  incr index
}

# respin groups
# A group named by a pattern stands at the mean place of the matching cells. The channel group
# stands in the channel beside the decision memory, half way between combine and validate.
# Each row has a tie cell of its own: one tie for all 200 inputs broke the slew limit.
foreach {anchor rows cells} $respin_groups {
  if {$anchor ne "channel"} {
    set found 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
      if {![string match $anchor [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr found
    }
    if {$found == 0} { error "place: no instance matches $anchor for its respin group" }
    set group_x [expr {$sum_x / $found}]
    set group_y [expr {$sum_y / $found}]
  } elseif {$decision_row eq "middle"} {
    lassign [dict get $columns 1 middle] - - west_edge
    set group_x [expr {($west_edge + [lindex $decision 0]) / 2}]
    set group_y [expr {([lindex $decision 1] + [lindex $decision 3]) / 2}]
  } else {
    set group_x $centre_middle
    set group_y $middle_centre
  }
  for {set row 0} {$row < $rows} {incr row} {
    spare_cluster $index $group_x [expr {$group_y + 2 * $row * $row_height}] $cells 1
    incr index
  }
}
global_connect
hook spares
puts [format "place: %d spare clusters of %d copies and the respin groups, %.2f%% of the row area" \
  [llength [concat $sites $beside]] $copies [expr {100.0 * $spare_area / $row_area}]]

# Spare gates and their ties are kept from repair and dead-logic removal. Spare flops stay
# free, because the clock tree builder refuses a sink under dont_touch.
foreach inst $spares {
  if {![string match *sdf* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach index [lsort -integer -unique [lmap inst $spares { lindex [split [$inst getName] _] 1 }]] {
  set_dont_touch [get_nets spare_${index}_low]
}

# scan chains
# Flops are ordered along a serpentine of 50 um stripes and cut into equal chains. The reset
# synchronizer's two stages stay adjacent, so no chain ends on the first stage. Flops in the
# channels of the middle row join the stripe at the edge of the nearer band, so the chains
# cross between the bands once and not along every stripe of the middle row.
set stripe [expr {50 * $dbu}]
set middle_spans [lmap column [dict keys $columns] { dict get $columns $column middle }]
set middle_low [tcl::mathfunc::min {*}[lmap span $middle_spans { lindex $span 1 }]]
set middle_high [tcl::mathfunc::max {*}[lmap span $middle_spans { lindex $span 3 }]]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  lassign [$inst getLocation] x y
  if {$y > $middle_low && $y < $middle_high} {
    set y [expr {$y - $middle_low < $middle_high - $y ? $middle_low - 1 : $middle_high}]
  }
  set band [expr {$y / $stripe}]
  lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set order [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $flop 2 }]
set names [lmap inst $order { $inst getName }]
set second [lsearch -glob $names *u_reset_sync*sync_second*]
if {$second < 0} { error "place: the reset synchronizer's second stage is missing" }
set pair [lindex $order $second]
set order [lreplace $order $second $second]
set names [lreplace $names $second $second]
set first [lsearch -glob $names *u_reset_sync*sync_first*]
if {$first < 0} { error "place: the reset synchronizer's first stage is missing" }
set order [linsert $order [expr {$first + 1}] $pair]

set count [llength $order]
set starts {}
for {set chain 0} {$chain <= $scan_chains} {incr chain} {
  set start [expr {$chain * $count / $scan_chains}]
  if {$start == $first + 1 && $chain > 0 && $chain < $scan_chains} { incr start }
  lappend starts $start
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

set tied_outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $order [lindex $starts $chain] [expr {[lindex $starts [expr {$chain + 1}]] - 1}]]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} { error "place: scan port of chain $chain is missing" }
  set source [$input getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $source
  }
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    set source [output_net $inst Q]
  }
  set tied [$output getNet]
  $output disconnect
  $output connect $source
  lappend tied_outputs $tied
  puts "place: scan chain $chain holds [llength $members] flops"
}

# buffers left without loads by the stitched scan outputs
# Synthesis drove each scan_out low through a buffer. Once the port has moved to the chain's
# end, that buffer drives a net that keeps the port's name, and written out the two would
# merge into one net with two drivers, so the buffer and its net are removed.
foreach net $tied_outputs {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  foreach inst $drivers {
    if {![string match *buf* [[$inst getMaster] getName]] && ![string match *conb* [[$inst getMaster] getName]]} continue
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# ties left without loads by the stitched scan outputs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $spare_tie || [string match spare_* [$inst getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] }
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# scan_en tree
# The port drives every SCE pin, so a fanout limit on it alone makes the repair build a tree by location.
set_max_fanout $scan_en_fanout [get_ports scan_en]
set_placement_padding -masters $spare_tie -left 1 -right 1
estimate_parasitics -placement
repair_design
set direct [llength [$scan_enable getITerms]]
if {$direct > $scan_en_fanout} { error "place: scan_en still drives $direct pins directly" }
puts "place: scan_en drives $direct pins directly"

# port buffers
# Sign-off wants a buffer between every switching port and the logic. buffer_ports passes
# over an input whose net already feeds a repair buffer (rst_n behind the scan_en repair), so
# such an input gets its buffer here.
buffer_ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  if {[$bterm getName] eq "clk"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match *buf_* [$first getName]]} continue
  insert_buffer -net [string map {[ \\[ ] \\]} [$net getName]] -buffer_cell $port_buffer -buffer_name port_buffer
  puts "place: [$bterm getName] buffered apart"
}

# Timing repair took the reset input's buffer out to gain time on the reset tree, and sign-off
# then found rst_n without one. The reset has time to spare, so its buffer is kept.
set reset_loads [[[$block findBTerm rst_n] getNet] getITerms]
if {[llength $reset_loads] != 1} { error "place: rst_n has no buffer of its own" }
set_dont_touch [get_cells [[[lindex $reset_loads 0] getInst] getName]]

# legal placement and timing repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

write_db $build_dir/place.odb
write_def $build_dir/place.def

# reports
set report $build_dir/place.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $report
report_wns -max >> $report
report_tns -max >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# utilization by unit box
# Each unit box shows the area of its rows, of all cells in it, and of its own unit's cells,
# with the share of the unit that stayed inside. Cells outside every box count as free.
proc box_of {x y} {
  foreach {key boxes} $::unit_box_list {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return $key }
    }
  }
  return free
}
set unit_box_list {}
foreach key [lsort [dict keys $groups]] {
  lassign [split $key _] region column
  lappend unit_box_list $key [unit_boxes $region $column]
}
array set rows_in {}
array set cells_in {}
array set own_in {}
array set own_all {}
set rows_in(free) 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set rows_in(free) [expr {$rows_in(free) + double([$row_box dx]) * [$row_box dy]}]
  foreach {key boxes} $unit_box_list {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set dx [expr {min($x2, [$row_box xMax]) - max($x1, [$row_box xMin])}]
      set dy [expr {min($y2, [$row_box yMax]) - max($y1, [$row_box yMin])}]
      if {$dx <= 0 || $dy <= 0} continue
      set rows_in($key) [expr {([info exists rows_in($key)] ? $rows_in($key) : 0) + double($dx) * $dy}]
      set rows_in(free) [expr {$rows_in(free) - double($dx) * $dy}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set key [box_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cells_in($key) [expr {([info exists cells_in($key)] ? $cells_in($key) : 0) + $area}]
  if {[info exists unit([$inst getId])]} {
    set own [join $unit([$inst getId]) _]
    set own_all($own) [expr {([info exists own_all($own)] ? $own_all($own) : 0) + $area}]
    if {$own eq $key} { set own_in($own) [expr {([info exists own_in($own)] ? $own_in($own) : 0) + $area}] }
  }
}
set square [expr {double($dbu) * $dbu}]
set table [open $build_dir/place_regions.rpt w]
puts $table [format "%-10s %10s %10s %7s %10s %7s" box rows_um2 cells_um2 percent unit_um2 inside]
foreach key [concat [lsort [dict keys $groups]] free] {
  set rows [expr {[info exists rows_in($key)] ? $rows_in($key) : 0}]
  set cells [expr {[info exists cells_in($key)] ? $cells_in($key) : 0}]
  set own [expr {[info exists own_all($key)] ? $own_all($key) : 0}]
  set inside [expr {[info exists own_in($key)] ? $own_in($key) : 0}]
  puts $table [format "%-10s %10.0f %10.0f %7.1f %10.0f %7.1f" $key [expr {$rows / $square}] [expr {$cells / $square}] \
    [expr {$rows > 0 ? 100 * $cells / $rows : 0}] [expr {$own / $square}] [expr {$own > 0 ? 100 * $inside / $own : 0}]]
}
close $table

# congestion estimate, with the routing stage's layer adjustments
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/place_congestion.rpt -verbose
