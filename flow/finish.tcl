# Finish: DEF, netlist, merged GDS and a picture

source flow/load.tcl
read_db $build_dir/route.odb

write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells $tap_cell] $build_dir/final.v

# GDS
# KLayout reads the DEF beside the cells' and the SRAMs' own layouts and writes one stream.
# Its LEF paths count from the DEF's folder, so every path is made absolute.
set lefs [lmap path [concat $tech_lef $cell_lef [lmap master $sram_masters { string cat $view_dir/$master.lef }]] { file normalize $path }]
set layouts [lmap path [concat $cell_gds [lmap master $sram_masters { string cat $sram_dir/gds/$master.gds }]] { file normalize $path }]
exec klayout -zz -r flow/merge_gds.py \
  -rd layout_def=$build_dir/final.def -rd gds=$build_dir/final.gds -rd tech=$klayout_tech \
  -rd lefs=[join $lefs ,] -rd layouts=[join $layouts ,] >@ stdout 2>@ stderr

# picture
set ::env(PICTURE_DEF) $build_dir/final.def
set ::env(PICTURE_PNG) $build_dir/final.png
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -exit flow/picture.tcl >@ stdout 2>@ stderr

write_db $build_dir/finish.odb
