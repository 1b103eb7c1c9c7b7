# Hand-off views: each one is there, not empty, and reads back

source flow/settings.tcl
set_thread_count $threads

set handoff [file normalize [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/handoff"}]]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set failures 0

# Runs the body with view_path set, and prints one line for the view.
proc check {view body} {
  set ::view_path $::handoff/$view
  if {![file exists $::view_path]} {
    set problem "missing"
  } elseif {[file size $::view_path] == 0} {
    set problem "empty"
  } elseif {[catch {uplevel #0 $body} message]} {
    set problem $message
  } else {
    puts "VIEWS PASS $view"
    return 1
  }
  puts "VIEWS FAIL $view: $problem"
  incr ::failures
  return 0
}

# layout
check wimble_chest.gds {
  set channel [open $view_path rb]
  set head [read $channel 4]
  seek $channel -4 end
  set tail [read $channel 4]
  close $channel
  if {$head ne "\x00\x06\x00\x02" || $tail ne "\x00\x04\x04\x00"} {
    error "not a whole GDSII stream"
  }
}

# netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $view_dir/$master.lef
}
read_liberty $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters {
  read_liberty $view_dir/$master.lib
}
set linked [check wimble_chest.v {
  read_verilog $view_path
  link_design $top
}]

# parasitics
foreach corner $corners {
  check wimble_chest_$corner.spef {
    if {!$linked} { error "no netlist to read it against" }
    read_spef $view_path
  }
}

# constraints
# The mode files source the others by their path from the folder of the views.
foreach sdc {wimble_chest_flow.sdc wimble_chest_common.sdc} {
  check constraints/$sdc {}
}
set here [pwd]
cd $handoff
foreach mode {func shift func_120} {
  check constraints/wimble_chest_$mode.sdc {
    if {!$linked} { error "no netlist to read it against" }
    read_sdc -mode $mode $view_path
  }
}
cd $here

# abstract
# Its signal pins must be the netlist's ports, bit for bit.
check wimble_chest.lef {
  read_lef $view_path
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} { error "no macro $top" }
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend pins [$mterm getName]
    }
  }
  if {[lsort $supplies] ne [lsort [list $power_net $ground_net]]} {
    error "supply pins are [lsort $supplies]"
  }
  if {$linked} {
    set ports [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
    if {[lsort $pins] ne [lsort $ports]} {
      error "[llength $pins] signal pins against [llength $ports] ports of the netlist"
    }
  }
}

# timing models
foreach corner $corners {
  foreach library [list wimble_chest_$corner wimble_chest_shift_$corner wimble_chest_120_$corner] {
    check $library.lib {
      read_liberty $view_path
      if {[llength [get_lib_cells -quiet $library/$top]] != 1} {
        error "no cell $top in library $library"
      }
    }
  }
}

# The scan test model must let the chip time scan_en and test_mode into the block, so each
# carries a setup and a hold arc.
foreach corner $corners {
  check wimble_chest_shift_$corner.lib {
    set channel [open $view_path]
    set text [read $channel]
    close $channel
    foreach port {scan_en test_mode} {
      set first [string first "pin(\"$port\")" $text]
      if {$first < 0} {
        error "no pin $port"
      }
      set body [string range $text $first [string first "\n    \}" $text $first]]
      foreach arc {setup_rising hold_rising} {
        if {![regexp "timing_type *: *\"?$arc" $body]} {
          error "$port has no $arc arc"
        }
      }
    }
  }
}

# IR drop, at the power of each grade
foreach report {ir.txt ir_120.txt} {
  check $report {
    set channel [open $view_path]
    set text [read $channel]
    close $channel
    foreach rail [list $power_net $ground_net] {
      if {![regexp "Net +: $rail\n(?:\[^\n\]*\n)*?Percentage drop +: (\\S+) %" $text -> drop]} {
        error "no drop of $rail"
      }
    }
  }
}

# timing reports
# Each report must end with the worst slack and the slack summary of both checks, and no
# slack may be negative. Its figures are the layout tool's own on the sign-off extraction
# rules; sign-off's slack check judges the layout.
foreach corner $corners {
  foreach mode {func shift func_120} {
    check timing_${mode}_$corner.rpt {
      set channel [open $view_path]
      set text [read $channel]
      close $channel
      foreach summary {{worst slack max} {worst slack min} {wns max} {tns max} {wns min} {tns min}} {
        if {![regexp "(?n)^$summary (\\S+)" $text -> value] || ![string is double -strict $value]} {
          error "no $summary line"
        }
        if {$value < 0} {
          error "$summary $value"
        }
      }
    }
  }
}

if {$failures} {
  puts "VIEWS FAIL: $failures of the views"
  exit 1
}
puts "VIEWS PASS: every view"
