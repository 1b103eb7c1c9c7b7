# Extraction of the routed layout at the slow and fast corners, for the ECO stage

source flow/load.tcl
read_db $build_dir/route.odb

# The kit's rules at the max corner go with the slow cells and those at the min corner with the
# fast ones, as in sign-off. Extraction drops the router's patches from the session, so it runs
# apart from the stages that write a database.
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $build_dir/route_$corner.spef
}
