# Shared start of every layout stage

source flow/settings.tcl
set_thread_count $threads

# corners
# The SRAMs have a typical view only, so it stands in at both corners behind its derates.
define_corners slow fast
read_liberty -corner slow $lib_slow
read_liberty -corner fast $lib_fast
foreach master $sram_masters {
  read_liberty -corner slow $view_dir/$master.lib
  read_liberty -corner fast $view_dir/$master.lib
}

# tool hooks
# The tools' make include may name a folder of scripts that run at fixed points of a stage.
proc hook {point} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set script $::env(FLOW_HOOKS)/$point.tcl
  if {[file exists $script]} {
    uplevel #0 [list source $script]
  }
}
