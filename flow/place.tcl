# Placement: global placement, spares, scan chains, repair and legal placement

source flow/load.tcl
read_db $build_dir/scan_swap.odb
read_sdc $sdc_file
source $wire_rc
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance [expr {$edge_margin + $macro_halo}]
global_placement -timing_driven -density $place_density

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
  lappend sites [list [expr {$sum_x / $found}] [expr {$sum_y / $found}]]
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}] }
}
set cluster_area 0
foreach name [concat $spare_cells $spare_tie] {
  set master [$db findMaster $name]
  set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight]}]
}
set copies [expr {int(ceil($spare_share * $cell_area / ([llength $sites] * $cluster_area)))}]

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set copy_width [expr {round($cluster_area / $row_height)}]
set spares {}
set index 0
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${index}_tie]
  $tie setLocation [expr {$x - $copy_width / 2}] [expr {$y - $row_height}]
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm LO] connect $low
  lappend spares $tie
  for {set copy 0} {$copy < $copies} {incr copy} {
    set left [expr {$x - $copy_width / 2}]
    foreach name $spare_cells {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master spare_${index}_[regsub {^sky130_fd_sc_hd__} $name {}]_$copy]
      $inst setLocation $left [expr {$y + $copy * $row_height}]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [$master getWidth]}]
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
  incr index
}
global_connect
hook spares
puts [format "place: %d spare clusters of %d copies, %.2f%% of the cell area" [llength $sites] $copies [expr {100.0 * [llength $sites] * $copies * $cluster_area / $cell_area}]]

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
# synchronizer's two stages stay adjacent, so no chain ends on the first stage.
set stripe [expr {50 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  lassign [$inst getLocation] x y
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
  $output disconnect
  $output connect $source
  puts "place: scan chain $chain holds [llength $members] flops"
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

# scan_en tree
# The port drives every SCE pin, so a fanout limit on it alone makes the repair build a tree by location.
set_max_fanout $scan_en_fanout [get_ports scan_en]
set_placement_padding -masters $spare_tie -left 1 -right 1
estimate_parasitics -placement
repair_design
set direct [llength [$scan_enable getITerms]]
if {$direct > $scan_en_fanout} { error "place: scan_en still drives $direct pins directly" }
puts "place: scan_en drives $direct pins directly"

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

# utilization by region: the two bands, the centre column in each macro row, and the lane gaps
set rows_y {}
set stores_x {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend rows_y [list [$box yMin] [$box yMax]]
  if {[string match *bank_a* [$inst getName]]} { lappend stores_x [list [$box xMin] [$box xMax]] }
}
set rows_y [lsort -integer -index 0 $rows_y]
set south_top [lindex $rows_y 0 1]
set north_bottom [lindex $rows_y end 0]
set middle_bottom [tcl::mathfunc::max {*}[lmap span $rows_y { expr {[lindex $span 0] > $south_top && [lindex $span 1] < $north_bottom ? [lindex $span 0] : $south_top} }]]
set middle_top [tcl::mathfunc::min {*}[lmap span $rows_y { expr {[lindex $span 0] > $south_top && [lindex $span 1] < $north_bottom ? [lindex $span 1] : $north_bottom} }]]
set stores_x [lsort -integer -index 0 $stores_x]
set centre_left [lindex $stores_x 1 1]
set centre_right [lindex $stores_x 2 0]

proc region {x y} {
  if {$y > $::south_top && $y < $::middle_bottom} { return "band 2" }
  if {$y > $::middle_top && $y < $::north_bottom} { return "band 1" }
  set row [expr {$y <= $::south_top ? "south" : $y >= $::north_bottom ? "north" : "middle"}]
  if {$x > $::centre_left && $x < $::centre_right} { return "centre $row" }
  return "gaps $row"
}

array set region_rows {}
array set region_cells {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set name [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set region_rows($name) [expr {([info exists region_rows($name)] ? $region_rows($name) : 0) + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set name [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set region_cells($name) [expr {([info exists region_cells($name)] ? $region_cells($name) : 0) + double([$master getWidth]) * [$master getHeight]}]
}
set square [expr {double($dbu) * $dbu}]
set table [open $build_dir/place_regions.rpt w]
puts $table [format "%-14s %12s %12s %8s" region rows_um2 cells_um2 percent]
foreach name [lsort [array names region_rows]] {
  set cells [expr {[info exists region_cells($name)] ? $region_cells($name) : 0}]
  puts $table [format "%-14s %12.0f %12.0f %8.1f" $name [expr {$region_rows($name) / $square}] [expr {$cells / $square}] [expr {100 * $cells / $region_rows($name)}]]
}
close $table

# congestion estimate, with the routing stage's layer adjustments
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/place_congestion.rpt -verbose
