# gatesyn script for wimble_chest: gatesyn tools/synth.tcl LANES=4 NETLIST=out.v [KEEP=units] [STAGES=dir]

foreach word $argv {
  if {![regexp {^([A-Z]+)=(.*)$} $word -> name value]} {
    error "synth.tcl: expected NAME=value, got '$word'"
  }
  set option($name) $value
}
foreach name {LANES NETLIST} {
  if {![info exists option($name)]} { error "synth.tcl: $name=... is missing" }
}

source flow/settings.tcl
set_thread_count $threads

# sources from design.json
set design [read [set channel [open design.json]]]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
  error "synth.tcl: design.json has no file list"
}
set sources [regexp -all -inline {[^"\s,]+\.s?v} $listed]
if {![llength $sources]} { error "synth.tcl: design.json lists no sources" }

# libraries, slow corner first and the SRAMs last
read_liberty $lib_slow
foreach master $sram_masters {
  read_liberty $view_dir/$master.lib
}
read_lef $tech_lef
set_dont_use $dont_use

# Registers keep the names and polarity of the RTL, and none is joined or dropped as
# constant, because the sign-off RTL check pairs them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as groups of a flat netlist, so that cells can be counted by unit.
if {[info exists option(KEEP)] && $option(KEEP) eq "units"} {
  set_keep_hierarchy -all -across
}

read_rtl -top $top -parameter LANES=$option(LANES) {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# The inner stages guide eqcheck and leave the netlist as it is.
if {[info exists option(STAGES)]} {
  synthesize -effort $synthesis_effort -stages $option(STAGES)
} else {
  synthesize -effort $synthesis_effort
}
report_results
report_cell_usage
write_netlist -flat -paths $option(NETLIST)
