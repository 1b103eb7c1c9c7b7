# Pads ahead of the taps whose trees end early

# A tap's registers and the registers behind its gate tap should end together. Where one
# side ends earlier, pads go in ahead of its tap until both meet within pad_tolerance.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pad_master [[ord::get_db] findMaster $pad_cell]
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc sink_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *clkbuf* $master] || [string match *dlclkp* $master]} {
      set output [output_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend arrivals {*}[sink_arrivals [$output getNet]]
      }
    } else {
      lappend arrivals [get_property [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return $arrivals
}
proc mean_of {values} {
  if {![llength $values]} { return "" }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc output_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "clock balance: [$net getName] has no driver"
}
proc pad_ahead {inst} {
  global block pad_master trunk_cells
  set count [llength [lsearch -all -glob [lmap cell $trunk_cells { $cell getName }] [$inst getName]_pad*]]
  set pad [odb::dbInst_create $block $pad_master [$inst getName]_pad[expr {$count + 1}]]
  set box [$inst getBBox]
  $pad setLocation [expr {[$box xMax] + 2 * [$pad_master getWidth]}] [$box yMin]
  $pad setPlacementStatus PLACED
  set input [$inst findITerm A]
  [$pad findITerm A] connect [$input getNet]
  set net [odb::dbNet_create $block [$inst getName]_pad[expr {$count + 1}]_clk]
  $net setSigType CLOCK
  [$pad findITerm X] connect $net
  $input disconnect
  $input connect $net
  lappend trunk_cells $pad
}

foreach tap_net $tap_nets {
  set gate_net [dict get $gate_tap_of [$tap_net getName]]
  set tap [[output_of_net $tap_net] getInst]
  set gate_tap [[output_of_net $gate_net] getInst]
  set pads 0
  while {$pads < $tap_pads} {
    set own [mean_of [sink_arrivals $tap_net]]
    set gated [mean_of [sink_arrivals $gate_net]]
    if {$own eq "" || $gated eq "" || abs($own - $gated) <= $pad_tolerance} break
    pad_ahead [expr {$own < $gated ? $tap : $gate_tap}]
    incr pads
    estimate_parasitics -placement
  }
  puts "clock balance: [$tap getName] $pads pads, registers at [expr {$own eq "" ? "none" : [format %.3f $own]}], gated at [expr {$gated eq "" ? "none" : [format %.3f $gated]}]"
}
