# Scan flops: every flip-flop becomes its scan twin, with SCE on scan_en

source flow/load.tcl
read_db $build_dir/pdn.odb
read_sdc $layout_sdc

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# swap
# A twin keeps the flop's name and every connection. SCD stays open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> base drive]} continue
  if {![dict exists $scan_twins $base]} continue
  set twin [$db findMaster [dict get $scan_twins $base]_$drive]
  if {$twin eq "NULL"} {
    error "scan_swap: [$master getName] of [$inst getName] has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    if {[$twin findMTerm $pin] eq "NULL"} {
      error "scan_swap: [$twin getName] lacks pin $pin of $name"
    }
    lappend connections $pin $net
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
if {$swapped == 0} {
  error "scan_swap: the netlist has no flip-flop"
}
global_connect
puts "scan_swap: $swapped flip-flops now scan flops"

# cells kept out of the layout
# Each one takes the master that stands for it, which has the same pins.
set replaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $layout_replacements $name]} continue
  $inst swapMaster [$db findMaster [dict get $layout_replacements $name]]
  incr replaced
}
puts "scan_swap: $replaced cells replaced by their stand-ins"

# utilization at the start of placement
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "scan_swap: utilization at the start of placement %.1f%%" [expr {100 * $cell_area / $row_area}]]

write_db $build_dir/scan_swap.odb
write_def $build_dir/scan_swap.def
