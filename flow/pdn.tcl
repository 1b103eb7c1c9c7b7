# Power grid: met1 rails, met4 straps, met5 straps across the block

source flow/load.tcl
read_db $build_dir/floorplan.odb
read_sdc $layout_sdc

# supplies
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# met4 pair pitch
# Rows in the lane gaps are reached by no rail from outside, so each gap needs a vccd1
# and vssd1 strap of its own. The straps go in adjacent pairs, and the pitch is the nearest
# to the target that puts a pair on the centre of both outer lane gaps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend edges [list [$box xMin] [$box xMax] [$box yMin]]
}
set north [tcl::mathfunc::max {*}[lmap edge $edges { lindex $edge 2 }]]
set top_row {}
foreach edge $edges {
  if {[lindex $edge 2] == $north} { lappend top_row $edge }
}
set top_row [lsort -integer -index 0 $top_row]
if {[llength $top_row] != 4} {
  error "pdn: expected four macros in the north row, found [llength $top_row]"
}
set first_gap [expr {([lindex $top_row 0 1] + [lindex $top_row 1 0]) / 2.0 / $dbu}]
set last_gap [expr {([lindex $top_row 2 1] + [lindex $top_row 3 0]) / 2.0 / $dbu}]
set pairs [expr {round(($last_gap - $first_gap) / $strap4_pitch)}]
set pair_pitch [expr {round(($last_gap - $first_gap) / $pairs * 100) / 100.0}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pair_offset [expr {$first_gap - $core_x - 1.5 * $strap4_width}]
set pair_offset [expr {$pair_offset - floor($pair_offset / $pair_pitch) * $pair_pitch}]
puts [format "pdn: met4 pairs every %.2f um from %.2f um" $pair_pitch $pair_offset]

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -spacing $strap4_width -pitch $pair_pitch -offset $pair_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM supply bars
define_pdn_grid -name sram -macro -cells $sram_masters -orient {R0 MX} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# feed pins
# The block is fed at both ends of every met5 strap, on the die edge, as the chip grid will feed it.
set die [$block getDieArea]
set feed [expr {round($feed_length * $dbu)}]
set met5 [[$block getTech] findLayer met5]
foreach {name type} [list $power_net POWER $ground_net GROUND] {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
      foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $feed}] [expr {[$die xMax] - $feed}] [$die xMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 $x1 [$wire yMin] $x2 [$wire yMax]
        $pin setPlacementStatus FIRM
      }
      incr count
    }
  }
  if {$count == 0} {
    error "pdn: no met5 strap of $name reaches both die edges"
  }
  puts "pdn: $name fed at both ends of $count met5 straps"
}

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

write_db $build_dir/pdn.odb
