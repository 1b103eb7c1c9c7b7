# Floorplan: die, rows, SRAM placement, taps and pins

source flow/load.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $view_dir/$master.lef
}
read_verilog $netlist
link_design $top
read_sdc $layout_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} { return [expr {round($microns * $::dbu)}] }

# macros by kind and antenna
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set antenna ""
  regexp {antenna[^0-9]*([0-9]+)} $name -> antenna
  if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {bank_a} $name] && $antenna ne ""} {
    dict set macros north $antenna $inst
  } elseif {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {bank_b} $name] && $antenna ne ""} {
    dict set macros south $antenna $inst
  } elseif {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {estimate} $name] && $antenna ne ""} {
    dict set macros middle $antenna $inst
  } elseif {$master eq "sky130_sram_1kbyte_1rw1r_8x1024_8" && [regexp {decision} $name]} {
    dict set macros centre 0 $inst
  } else {
    error "floorplan: macro $name ($master) has no place in the plan"
  }
}
foreach {row count} {north 4 middle 4 south 4 centre 1} {
  if {![dict exists $macros $row] || [dict size [dict get $macros $row]] != $count} {
    error "floorplan: expected $count macros in the $row row, found [expr {[dict exists $macros $row] ? [dict size [dict get $macros $row]] : 0}]"
  }
}

# sizes in database units
set store_master [[dict get $macros north 0] getMaster]
set decision_master [[dict get $macros centre 0] getMaster]
set store_width [$store_master getWidth]
set store_height [$store_master getHeight]
set decision_width [$decision_master getWidth]
set decision_height [$decision_master getHeight]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} { set site_object $found }
}
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]
set core_left [expr {int(ceil(double([dbu $core_margin]) / $site_width)) * $site_width}]
set core_bottom [expr {int(ceil(double([dbu $core_margin]) / $row_height)) * $row_height}]

proc on_sites {x} {
  return [expr {round(double($x) / $::site_width) * $::site_width}]
}

# On this kit the router reaches SRAM pins cleanly when the macro's top edge lies 0.8 um above
# a multiple of 6.9 um (the global routing cell), and overflows at other offsets, so each row
# is lifted onto that grid.
proc lift_to_grid {bottom height} {
  set pitch [dbu $::macro_top_pitch]
  set offset [dbu $::macro_top_offset]
  set steps [expr {int(ceil(double($bottom + $height - $offset) / $pitch))}]
  return [expr {$steps * $pitch + $offset - $height}]
}

# lane columns, west to east
# The centre column spans centre_width between antennas 1 and 2, and holds the decision memory
# in the row that decision_row names.
set lane_step [expr {$store_width + [dbu $lane_gap]}]
set column_x [list [on_sites [dbu $west_end]]]
lappend column_x [on_sites [expr {[lindex $column_x 0] + $lane_step}]]
set centre_x [expr {[lindex $column_x 1] + $store_width}]
lappend column_x [on_sites [expr {$centre_x + [dbu $centre_width]}]]
lappend column_x [on_sites [expr {[lindex $column_x 2] + $lane_step}]]
set decision_x [on_sites [expr {$centre_x + ([dbu $centre_width] - $decision_width) / 2}]]
set die_width [expr {[lindex $column_x 3] + $store_width + [dbu $east_end]}]
set die_width [expr {int(ceil(double($die_width) / $site_width)) * $site_width}]

# macro rows, south to north
set south_y [lift_to_grid [dbu $edge_margin] $store_height]
set estimate_y [lift_to_grid [expr {$south_y + $store_height + [dbu $band2_height]}] $store_height]
if {$decision_row eq "middle"} {
  set decision_y [lift_to_grid [expr {$south_y + $store_height + [dbu $band2_height]}] $decision_height]
  set middle_top [expr {max($estimate_y + $store_height, $decision_y + $decision_height)}]
} else {
  set middle_top [expr {$estimate_y + $store_height}]
}
set north_y [lift_to_grid [expr {$middle_top + [dbu $band1_height]}] $store_height]
if {$decision_row eq "north"} {
  # level with the stores' top edges, so the extra height reaches down into band 1
  set decision_y [expr {$north_y + $store_height - $decision_height}]
}
set die_height [expr {$north_y + $store_height + [dbu $edge_margin]}]
set die_height [expr {int(ceil(double($die_height) / $row_height)) * $row_height}]

set die_um [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
set core_um [lmap value [list $core_left $core_bottom [expr {$die_width - $core_left}] [expr {$die_height - $core_bottom}]] { expr {double($value) / $dbu} }]
initialize_floorplan -die_area $die_um -core_area $core_um -site $site
make_tracks

# SRAM placement
# Symbol store A faces its port 0 down into band 1 and store B (mirrored) up into band 2.
# The decision memory is mirrored too, so the write port meets combine in band 1 and the
# read port meets validate in band 2. Nothing is rotated, because the macros' met4 supply
# bars must run north-south under the met5 straps.
proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set halo [dbu $::macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach antenna {0 1 2 3} {
  set x [lindex $column_x [lsearch -exact $column_antennas $antenna]]
  put_macro [dict get $macros south $antenna] $x $south_y MX
  put_macro [dict get $macros middle $antenna] $x $estimate_y R0
  put_macro [dict get $macros north $antenna] $x $north_y R0
}
# The decision memory is mirrored, so its read port faces the logic below it. Its outputs may
# drive only 0.03 pF: facing the north edge in r19, they missed that by 0.04 pF on the way
# round the macro, while its inputs can be buffered.
put_macro [dict get $macros centre 0] $decision_x $decision_y MX

# channel blockages
# Every net between the two bands runs through the channels of the middle row, the end strips
# included. Global placement filled them with cells and routing overflowed at their mouths, so
# they get soft blockages: the placer keeps out, while legalization may still put buffers and
# spares there.
set middle_row [dict values [dict get $macros middle]]
if {$decision_row eq "middle"} { lappend middle_row [dict get $macros centre 0] }
set middle [lsort -integer -index 0 [lmap inst $middle_row {
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]]
set middle_bottom [tcl::mathfunc::min {*}[lmap span $middle { lindex $span 2 }]]
set middle_top_edge [tcl::mathfunc::max {*}[lmap span $middle { lindex $span 3 }]]
set middle [concat [list [list 0 0 $middle_bottom $middle_top_edge]] $middle [list [list $die_width $die_width $middle_bottom $middle_top_edge]]]
foreach left [lrange $middle 0 end-1] right [lrange $middle 1 end] {
  if {!$channel_blockages} break
  # With the decision memory in the north row, the middle row's centre holds logic.
  if {[lindex $right 0] - [lindex $left 1] > [dbu $centre_width] - [dbu $macro_halo]} continue
  set bottom [expr {min([lindex $left 2], [lindex $right 2])}]
  set top [expr {max([lindex $left 3], [lindex $right 3])}]
  set blockage [odb::dbBlockage_create $block [lindex $left 1] $bottom [lindex $right 0] $top]
  $blockage setSoft
}

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_distance -row_min_height [expr {4 * double($row_height) / $dbu}]
tapcell -distance $tap_distance -tapcell_master $tap_cell

# pins
# West and east pins stay within the two logic bands, and the test pins sit under the centre column.
set band2 [list [expr {double($south_y + $store_height) / $dbu}] [expr {double(min($estimate_y, $decision_y)) / $dbu}]]
set band1 [list [expr {double($middle_top) / $dbu}] [expr {double($north_y) / $dbu}]]
set die_top [expr {double($die_height) / $dbu}]
foreach edge {left right} {
  exclude_io_pin_region -region $edge:0-[lindex $band2 0]
  exclude_io_pin_region -region $edge:[lindex $band2 1]-[lindex $band1 0]
  exclude_io_pin_region -region $edge:[lindex $band1 1]-$die_top
}
exclude_io_pin_region -region top:*
set centre_left [expr {double($centre_x) / $dbu}]
set centre_right [expr {$centre_left + $centre_width}]
set_io_pin_constraint -pin_names $pins_west -region left:*
set_io_pin_constraint -pin_names $pins_east -region right:*
set_io_pin_constraint -pin_names $pins_south -region bottom:$centre_left-$centre_right
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance [expr {$edge_margin + $macro_halo}]

# report
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
set tap_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  regexp {^(.*)_([0-9]+)$} [$master getName] -> base drive
  if {[dict exists $scan_twins $base]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins $base]_$drive]
    set area [expr {double([$twin getWidth]) * [$twin getHeight]}]
  }
  if {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set square [expr {double($dbu) * $dbu}]
set utilization [expr {($cell_area + $tap_area) / $row_area}]
puts [format "floorplan: die %.2f x %.2f um, band heights %.1f um (band 1) and %.1f um (band 2)" [lindex $die_um 2] [lindex $die_um 3] $band1_height $band2_height]
puts [format "floorplan: row area %.0f um2, cells %.0f um2 as scan flops, taps %.0f um2" [expr {$row_area / $square}] [expr {$cell_area / $square}] [expr {$tap_area / $square}]]
puts [format "floorplan: utilization at placement %.1f%%" [expr {100 * $utilization}]]

write_db $build_dir/floorplan.odb
