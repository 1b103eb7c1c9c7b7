# Extraction of the routed layout at the slow and fast corners, for the ECO stage

source flow/settings.tcl
read_db $build_dir/route.odb
write_def $build_dir/route.def

# OpenROAD's extractor reads the DEF, as in sign-off. On r22 the router's own extraction read the
# reset recovery 0.10 ns worse than sign-off, and 1% of the setup endpoints 0.2 ns worse or more
# (r24).
set ::env(EXTRACT_STAGE) route
foreach corner {slow fast} {
  set ::env(EXTRACT_CORNER) $corner
  exec openroad -no_init -threads $threads -exit flow/parasitics.tcl >@ stdout 2>@ stderr
}
