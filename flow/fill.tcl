# Fill and decap cells, clear of the tie cells' padding

# The placer keeps one site free on either side of each tie cell, but the filler step does
# not. Fill cells may stand there, while decap cells carry the implant that npc.2 measures,
# so decap cells beside a tie are swapped for fill cells.
proc fill_rows {} {
  filler_placement [concat $::decap_cells $::fill_cells]
  set block [ord::get_db_block]
  set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::spare_tie} continue
    set box [$inst getBBox]
    dict lappend ties [$box yMin] [list [expr {[$box xMin] - $site}] [expr {[$box xMax] + $site}]]
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::decap_cells [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    if {![dict exists $ties [$box yMin]]} continue
    foreach span [dict get $ties [$box yMin]] {
      if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
        odb::dbInst_destroy $inst
        incr swapped
        break
      }
    }
  }
  filler_placement $::fill_cells
  puts "fill: $swapped decap cells beside tie cells swapped for fill cells"
}
