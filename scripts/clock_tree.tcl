# Clock tree figures of a layout at the slow corner

source flow/settings.tcl
set_thread_count 8

# inputs
foreach name {TREE_DEF TREE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_tree: $name names no file"
  }
}
set def_file $::env(TREE_DEF)
set spef_file [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
set tree_sdc [expr {[info exists ::env(TREE_SDC)] && $::env(TREE_SDC) ne "" ? $::env(TREE_SDC) : "constraints/wimble_chest_func.sdc"}]
foreach file [list $def_file $spef_file $tree_sdc] {
  if {$file ne "" && ![file readable $file]} {
    error "clock_tree: can't read $file"
  }
}

# libraries and layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $view_dir/$master.lef
}
read_liberty $lib_slow
foreach master $sram_masters {
  read_liberty $view_dir/$master.lib
}
read_def $def_file

# parasitics and constraints
proc read_parasitics {} {
  if {$::spef_file ne ""} {
    read_spef $::spef_file
  } else {
    estimate_parasitics -placement
  }
}
if {$spef_file eq ""} {
  source $wire_rc
}
# The SDC's port budgets count from the register nearest the mean clock arrival, which it picks
# as it is read, so the parasitics come first; they are read again for the SDC's port loads.
set ::clock_tree_built 1
read_parasitics
read_sdc $tree_sdc
set_propagated_clock [all_clocks]
read_parasitics

if {![llength [all_clocks]]} {
  error "clock_tree: $tree_sdc makes no clock"
}
set clock [lindex [all_clocks] 0]
set clock_name [get_name $clock]
set port [get_full_name [lindex [get_property $clock sources] 0]]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# cell kinds
# Gates are told by name, as the liberty readers differ in what they say of integrated clock
# gates; registers and SRAMs by their clock pins.
set gate_cells {*dlclkp_*}
array set kind {}
array set register_pin {}
foreach pin [all_registers -clock_pins] {
  set register_pin([get_full_name $pin]) 1
}
proc kind_of {inst} {
  set master [get_property $inst ref_name]
  if {![info exists ::kind($master)]} {
    set cell [get_property $inst liberty_cell]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      set ::kind($master) macro
    } elseif {[string match $::gate_cells $master]} {
      set ::kind($master) gate
    } elseif {$cell ne "" && [$cell is_inverter]} {
      set ::kind($master) inverter
    } elseif {$cell ne "" && [$cell is_buffer]} {
      set ::kind($master) buffer
    } else {
      set ::kind($master) other
    }
  }
  return $::kind($master)
}

# Arrivals are those of the clock's rising edge, so a pin behind an odd number of inverters
# reads its falling arrival.
proc arrival {pin inverted side} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set time [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "clock_tree: no $::clock_name arrival at [get_full_name $pin]"
  }
  return $time
}

# Routed length, else the half perimeter of the net's pins: the net may be unrouted, and
# OpenROAD's own build hands the length back as a pointer.
set estimated_nets 0
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL" && [string is integer -strict [set length [$wire getLength]]]} {
    return [expr {$length / double($::micron)}]
  }
  incr ::estimated_nets
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::micron)}
}

# clock network
set queue [list [list [get_nets [[[$block findBTerm $port] getNet] getName]] {} 0]]
set others {}
array set stage {}
array set sink {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net chain inverted
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {![llength $loads]} continue
  set length [net_length [[sta::sta_to_db_pin [lindex $loads 0]] getNet]]
  if {[llength $chain]} {
    dict set stage([lindex $chain end]) fanout [llength $loads]
    dict set stage([lindex $chain end]) wire $length
  } else {
    set port_wire $length
  }
  foreach load $loads {
    set inst [$load instance]
    set name [get_full_name $inst]
    set pin [get_full_name $load]
    set cell_kind [kind_of $inst]
    if {$cell_kind in {gate buffer inverter}} {
      set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
      set flip [expr {$inverted ^ ($cell_kind eq "inverter")}]
      set stage($name) [dict create master [get_property $inst ref_name] kind $cell_kind \
        inst [sta::sta_to_db_inst $inst] chain $chain driver [get_full_name $output] \
        late [arrival $load $inverted max] output_late [arrival $output $flip max] fanout 0 wire 0]
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next]} {
        lappend queue [list $next [concat $chain [list $name]] $flip]
      }
      if {$cell_kind eq "gate"} {
        set sink($pin) [dict create class gate chain $chain inst [sta::sta_to_db_inst $inst] \
          late [arrival $load $inverted max] early [arrival $load $inverted min]]
      }
    } elseif {[info exists register_pin($pin)]} {
      set sink($pin) [dict create class [expr {$cell_kind eq "macro" ? "macro" : "register"}] chain $chain \
        inst [sta::sta_to_db_inst $inst] late [arrival $load $inverted max] early [arrival $load $inverted min]]
    } else {
      lappend others $pin
    }
  }
}
if {![array size sink]} {
  error "clock_tree: no clock sinks reached from $port"
}
set off_tree [lmap pin [lsort [array names register_pin]] { expr {[info exists sink($pin)] ? [continue] : $pin} }]

# The extraction leaves out only unconnected outputs, so a clock driver among the unannotated
# pins means that the SPEF belongs to another layout.
if {$spef_file ne ""} {
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated [lmap line [split [string map {\\ ""} $annotation] \n] { string trim $line }]
  foreach name [array names stage] {
    set driver [dict get $stage($name) driver]
    if {$driver in $unannotated} {
      error "clock_tree: $spef_file has no parasitics at $driver"
    }
  }
}

# subtrees
array set under {}
array set cells_under {}
foreach pin [array names sink] {
  if {[dict get $sink($pin) class] ne "gate"} {
    foreach name [dict get $sink($pin) chain] {
      lappend under($name) $pin
    }
  }
}
foreach cell [array names stage] {
  foreach name [dict get $stage($cell) chain] {
    lappend cells_under($name) $cell
  }
}

# sink classes
# Gates are grouped by the unit they clock; the first matching pattern names the group.
set gate_groups {
  "SRAM port"         {*.u_gate0.u_cell *.u_gate1.u_cell}
  "delay line"        {*.u_delay_gate.u_cell}
  "channel"           {*.u_channel_gate.u_cell}
  "scheduler input"   {*.u_input_gate.u_cell}
  "smoothing stage"   {*.u_smooth.u_*_gate.u_cell}
  "scheduler channel" {u_scheduler.gen_channel*}
  "validate"          {u_validate.*}
  "other"             {*}
}
proc gate_group {name} {
  foreach {group patterns} $::gate_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
}

proc nearest_gate {chain} {
  foreach name [lreverse $chain] {
    if {[dict get $::stage($name) kind] eq "gate"} {
      return $name
    }
  }
  return ""
}

array set members {}
foreach pin [array names sink] {
  set gate [nearest_gate [dict get $sink($pin) chain]]
  switch [dict get $sink($pin) class] {
    register {
      set class [expr {$gate eq "" ? "registers, ungated" : "registers behind [gate_group $gate] gates"}]
      lappend members(all) $pin
      lappend members(registers) $pin
    }
    macro {
      set class "SRAM clock pins"
      lappend members(all) $pin
    }
    gate {
      set class "gate CLK pins, [gate_group [file dirname $pin]]"
    }
  }
  lappend members($class) $pin
}

# report formats
proc figures {pins {side late}} {
  if {![llength $pins]} {
    return [format %6d 0]
  }
  set times [lmap pin $pins { dict get $::sink($pin) $side }]
  set levels [lmap pin $pins { llength [dict get $::sink($pin) chain] }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  format "%6d %7.3f %7.3f %7.3f %7.3f %4d-%-2d" [llength $pins] $low $mean $high [expr {$high - $low}] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]
}

proc place {inst} {
  lassign [$inst getLocation] x y
  format "(%4.0f,%4.0f)" [expr {$x / $::micron}] [expr {$y / $::micron}]
}

proc box {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[dict get $::sink($pin) inst] getLocation] x y
    lappend xs [expr {$x / $::micron}]
    lappend ys [expr {$y / $::micron}]
  }
  format "x %4.0f-%-4.0f y %4.0f-%-4.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
}

proc stage_line {name next} {
  set data $::stage($name)
  format "%2d %-44s %-26s %s fanout %3d wire %5.0f um  in %.3f cell %.3f net %.3f" \
    [expr {[llength [dict get $data chain]] + 1}] $name [dict get $data master] [place [dict get $data inst]] \
    [dict get $data fanout] [dict get $data wire] [dict get $data late] \
    [expr {[dict get $data output_late] - [dict get $data late]}] [expr {$next - [dict get $data output_late]}]
}

proc extreme {pins side order} {
  lindex [lsort -real -$order -index 1 [lmap pin $pins { list $pin [dict get $::sink($pin) $side] }]] 0
}

# The report is written to a part file and renamed at the end, so that a failed run leaves
# nothing half written under the report's name.
set report $::env(TREE_REPORT)
set out [open $report.part w]
set heading [format "%-44s %6s %7s %7s %7s %7s %7s" "" sinks min mean max spread levels]
puts $out "Clock tree of $def_file"
puts $out "clock $clock_name from port $port, [file tail $lib_slow], SDC $tree_sdc"
puts $out "parasitics: [expr {$spef_file ne "" ? $spef_file : "estimated from placement ($wire_rc)"}]"
puts $out "Arrivals are the propagated latency of the clock's rising edge from the port, in ns: late"
puts $out "is the setup view and early the hold view, each with the SDC's derate. Levels count the"
puts $out "buffers, inverters and gates between the port and the sink. Wire is a net's routed length,"
puts $out "or the half perimeter of its pins for the $estimated_nets clock nets that have no length."

# sinks
puts $out "\n== Sinks: registers and SRAM clock pins =="
puts $out $heading
puts $out [format "%-44s %s" "late arrival" [figures $members(all) late]]
puts $out [format "%-44s %s" "early arrival" [figures $members(all) early]]
lassign [extreme $members(all) late decreasing] pin time
puts $out "latest late arrival    [format %.3f $time] at $pin"
lassign [extreme $members(all) early increasing] pin time
puts $out "earliest early arrival [format %.3f $time] at $pin"
set ranked [lmap pair [lsort -real -index 1 [lmap pin $members(all) { list $pin [dict get $sink($pin) late] }]] { lindex $pair 0 }]
set percentiles [lmap percent {1 5 50 95 99} {
  format "%d%% %.3f" $percent [dict get $sink([lindex $ranked [expr {int($percent / 100.0 * ([llength $ranked] - 1))}]]) late]
}]
puts $out "late arrival percentiles: [join $percentiles ", "]"
puts $out "clock pins of registers and SRAMs off the tree: [llength $off_tree] [lrange $off_tree 0 9]"
puts $out "other cells on clock nets: [llength $others] [lrange $others 0 9]"
puts $out "\nreport_clock_latency (its min is early, its max late):"
sta::with_output_to_variable text { report_clock_latency }
puts $out [string trimright $text]

# classes
puts $out "\n== Sinks by class (late arrival) =="
puts $out $heading
set classes [list "registers, ungated"]
foreach {group patterns} $gate_groups {
  lappend classes "registers behind $group gates"
}
lappend classes "SRAM clock pins"
foreach {group patterns} $gate_groups {
  lappend classes "gate CLK pins, $group"
}
foreach class $classes {
  if {[info exists members($class)]} {
    puts $out [format "%-44s %s" $class [figures $members($class)]]
  }
}

# clock cells
puts $out "\n== Clock cells =="
array set count {}
foreach name [array names stage] {
  incr count([dict get $stage($name) kind]s,[dict get $stage($name) master])
  incr count([dict get $stage($name) kind]s)
  if {[dict get $stage($name) kind] eq "gate"} {
    set key "gates by group,[gate_group $name]"
    incr count($key)
  }
}
foreach key [lsort [array names count]] {
  puts $out [format "%-44s %6d" [string map {, ": "} $key] $count($key)]
}
set repeaters [lmap name [array names stage] {
  expr {[dict get $stage($name) kind] ne "gate" && [dict get $stage($name) fanout] == 1 ? $name : [continue]}
}]
puts $out [format "%-44s %6d" "buffers and inverters with a single load" [llength $repeaters]]
set total_wire [tcl::mathop::+ $port_wire {*}[lmap name [array names stage] { dict get $stage($name) wire }]]
puts $out [format "clock wire %.0f um, of which %.0f um from the port to the first buffer" $total_wire $port_wire]

puts $out "\nBy level of the cell: late arrival at its input, its own delay, and its net"
puts $out [format "%5s %6s %6s %7s %7s %7s %8s %8s" level cells gates fanout wire "max" arrival delay]
array set level_cells {}
foreach name [array names stage] {
  lappend level_cells([expr {[llength [dict get $stage($name) chain]] + 1}]) $name
}
foreach level [lsort -integer [array names level_cells]] {
  set names $level_cells($level)
  set cells [llength $names]
  set gate_count [llength [lmap name $names { expr {[dict get $stage($name) kind] eq "gate" ? 1 : [continue]} }]]
  set wires [lmap name $names { dict get $stage($name) wire }]
  set fanout [expr {[tcl::mathop::+ {*}[lmap name $names { dict get $stage($name) fanout }]] / double($cells)}]
  set arrival [expr {[tcl::mathop::+ {*}[lmap name $names { dict get $stage($name) late }]] / $cells}]
  set delay [expr {[tcl::mathop::+ {*}[lmap name $names { expr {[dict get $stage($name) output_late] - [dict get $stage($name) late]} }]] / $cells}]
  puts $out [format "%5d %6d %6d %7.1f %7.0f %7.0f %8.3f %8.3f" $level $cells $gate_count $fanout \
    [expr {[tcl::mathop::+ {*}$wires] / $cells}] [tcl::mathfunc::max {*}$wires] $arrival $delay]
}

puts $out "\nBy level of the sink"
puts $out $heading
array set level_sinks {}
foreach pin $members(all) {
  lappend level_sinks([llength [dict get $sink($pin) chain]]) $pin
}
foreach level [lsort -integer [array names level_sinks]] {
  puts $out [format "%-44s %s" "$level levels" [figures $level_sinks($level)]]
}

# port registers
# Only D and DE count: scan_en's case analysis holds the scan pins off, and reset pins carry
# no data.
array set register_clock {}
foreach pin $members(registers) {
  set register_clock([file dirname $pin]) $pin
}
array set port_members {}
foreach port_pin [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port_pin]
  if {$name eq $port} continue
  set direction [get_property $port_pin direction]
  if {$direction eq "input"} {
    set pins [lmap pin [get_fanout -from $port_pin -flat -endpoints_only -trace_arcs enabled] {
      set instance [get_full_name [$pin instance]]
      expr {[get_property $pin name] in {D DE} && [info exists register_clock($instance)] ? $register_clock($instance) : [continue]}
    }]
  } else {
    set pins [lmap pin [get_fanin -to $port_pin -flat -startpoints_only -trace_arcs enabled] {
      expr {[info exists register_clock([file dirname [get_full_name $pin]])] ? [get_full_name $pin] : [continue]}
    }]
  }
  set group "[lindex [split $name _] 0] ${direction}s"
  foreach pin $pins {
    lappend port_members($group) $pin
  }
}
puts $out "\n== Registers at the ports (late arrival) =="
puts $out "Registers whose D comes from an input, or whose Q reaches an output, through logic alone,"
puts $out "with scan_en and test_mode held by the SDC's case analysis."
puts $out $heading
set functional {}
set every {}
foreach group [lsort [array names port_members]] {
  puts $out [format "%-44s %s" $group [figures [lsort -unique $port_members($group)]]]
  lappend every {*}$port_members($group)
  if {![string match scan* $group]} {
    lappend functional {*}$port_members($group)
  }
}
puts $out [format "%-44s %s" "functional ports" [figures [lsort -unique $functional]]]
foreach {label order} [expr {[llength $functional] ? {latest decreasing earliest increasing} : {}}] {
  lassign [extreme $functional late $order] pin time
  set gate [nearest_gate [dict get $sink($pin) chain]]
  puts $out [format "  %-8s %.3f at %s, %s" $label $time $pin [expr {$gate eq "" ? "ungated" : "behind $gate"}]]
}
puts $out [format "%-44s %s" "every port" [figures [lsort -unique $every]]]
puts $out [format "%-44s %s" "every register" [figures $members(registers)]]

# power
puts $out "\n== Power with default activity =="
puts $out "No activity is read, so report_power takes the tool's default input activity, not the workload's."
sta::with_output_to_variable text { report_power }
puts $out [string trimright $text]
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> clock_power]} {
  error "clock_tree: report_power gave no Clock group"
}
puts $out [format "Clock group total %.2f mW" [expr {$clock_power * 1e3}]]

# tree top
puts $out "\n== Tree top, levels 1 to 4 =="
puts $out "level, cell, master, (x,y) um, its net's fanout and wire, late arrival at its input, its own"
puts $out "delay and the mean net delay to its loads; below, the sinks of its subtree"
proc net_delay {name} {
  set loads {}
  foreach cell $::cells_under($name) {
    if {[lindex [dict get $::stage($cell) chain] end] eq $name} {
      lappend loads [dict get $::stage($cell) late]
    }
  }
  foreach pin $::under($name) {
    if {[lindex [dict get $::sink($pin) chain] end] eq $name} {
      lappend loads [dict get $::sink($pin) late]
    }
  }
  expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}
}
foreach name [lsort -dictionary [array names stage]] {
  if {[llength [dict get $stage($name) chain]] < 4} {
    puts $out [stage_line $name [net_delay $name]]
    puts $out [format "   %-41s %s  %s" "subtree" [figures $under($name)] [box $under($name)]]
  }
}

# clock gates
proc gate_line {gate} {
  set below [expr {[info exists ::cells_under($gate)] ? $::cells_under($gate) : {}}]
  set wire [tcl::mathop::+ [dict get $::stage($gate) wire] {*}[lmap name $below { dict get $::stage($name) wire }]]
  format "%-62s %-26s %s %5d %6.3f %s  %s %5d %6.0f" $gate [dict get $::stage($gate) master] \
    [place [dict get $::stage($gate) inst]] [expr {[llength [dict get $::stage($gate) chain]] + 1}] \
    [dict get $::stage($gate) late] [figures $::under($gate)] [box $::under($gate)] [llength $below] $wire
}
set gate_heading [format "%-62s %-26s %-11s %5s %6s %6s %7s %7s %7s %7s %7s  %-22s %5s %6s" \
  gate master "(x,y) um" level CLK sinks min mean max spread levels "sinks' box um" bufs wire]
puts $out "\n== Clock gates and their subtrees, by sinks =="
puts $out "the gate's level and late CLK arrival, its sinks' late arrival, and the buffers and wire below it"
puts $out $gate_heading
set gates [lmap name [array names stage] {
  expr {[dict get $stage($name) kind] eq "gate" ? [list [llength $under($name)] $name] : [continue]}
}]
foreach gate [lmap pair [lsort -integer -decreasing -index 0 $gates] { lindex $pair 1 }] {
  puts $out [gate_line $gate]
}

# ends of the tree
proc trace {title pins} {
  set out $::out
  puts $out "\n== $title =="
  puts $out $::heading
  puts $out [format "%-44s %s  %s" "traced sinks" [figures $pins] [box $pins]]
  array set groups {}
  foreach pin $pins {
    set chain [dict get $::sink($pin) chain]
    set instance [file dirname $pin]
    set gate [nearest_gate $chain]
    lappend groups(branch,[lindex $chain 3]) $pin
    lappend groups(unit,[expr {[regexp {^[^.]+\.u_[^.]+|^[^.]+(?=\.)} $instance unit] ? $unit : [lindex [split $instance _] 0]}]) $pin
    lappend groups(gate,[expr {$gate eq "" ? "ungated" : "[gate_group $gate]: $gate"}]) $pin
  }
  foreach label {branch unit gate} {
    puts $out "by $label"
    foreach key [lsort [array names groups $label,*]] {
      puts $out [format "  %-64s %s" [string range $key [string length $label,] end] [figures $groups($key)]]
    }
  }
  set chains {}
  foreach pin $pins {
    dict lappend chains [dict get $::sink($pin) chain] $pin
  }
  puts $out "chains by the traced sinks they reach; a chain starts where it leaves the one above"
  set previous {}
  set by_size [lsort -integer -decreasing -index 0 [dict values [dict map {chain group} $chains { list [llength $group] $chain }]]]
  foreach chain [lmap pair $by_size { lindex $pair 1 }] {
    set group [dict get $chains $chain]
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $group { dict get $::sink($pin) late }]] / [llength $group]}]
    puts $out [format "%s  %s  e.g. %s" [figures $group] [box $group] [lindex $group 0]]
    for {set level 0} {$level < [llength $chain]} {incr level} {
      set name [lindex $chain $level]
      if {$name eq [lindex $previous $level]} continue
      set next [expr {$level + 1 < [llength $chain] ? [dict get $::stage([lindex $chain $level+1]) late] : $mean}]
      puts $out "  [stage_line $name $next]"
    }
    set previous $chain
  }
  set gates {}
  foreach chain [dict keys $chains] {
    foreach name $chain {
      if {[dict get $::stage($name) kind] eq "gate" && $name ni $gates} {
        lappend gates $name
      }
    }
  }
  puts $out "gates on these chains, with all their sinks"
  puts $out $::gate_heading
  foreach gate $gates {
    puts $out [gate_line $gate]
  }
}

set end_size [expr {int(ceil([llength $ranked] / 100.0))}]
trace "Late end: the latest 1% of sinks" [lreverse [lrange $ranked end-[expr {$end_size - 1}] end]]
trace "Early end: the earliest 1% of sinks" [lrange $ranked 0 [expr {$end_size - 1}]]

close $out
file rename -force $report.part $report
