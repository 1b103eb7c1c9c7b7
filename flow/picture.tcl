# Layout picture from a DEF, drawn by the open tool

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $view_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
save_image -area $area -width $width $::env(PICTURE_PNG)
