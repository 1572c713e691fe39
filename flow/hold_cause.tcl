source flow/common.tcl

# wires: placement, route (global routing of the stage first), global_routing
# or extraction
set out_dir $::env(CAUSE_DIR)
set stage $::env(CAUSE_STAGE)
set wires $::env(CAUSE_WIRES)
set label $::env(CAUSE_LABEL)
file mkdir $out_dir

set clock_tree_built 1
open_stage $stage
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_routing_layer_min-$routing_layer_max
set block [ord::get_db_block]

# clock nets from another state's SPEF, over the estimate of the others
proc read_clock_spef {} {
  global corners
  if {[info exists ::env(CAUSE_CLOCK_SPEF)]} {
    foreach corner $corners {
      read_spef -corner $corner [string map [list %c $corner] $::env(CAUSE_CLOCK_SPEF)]
    }
  }
}

switch $wires {
  placement {
    estimate_parasitics -placement -spef_file $out_dir/$label.spef
  }
  route {
    set_global_routing_layer_adjustment $routing_layer_min-$routing_layer_max 0.25
    global_route
    estimate_parasitics -global_routing -spef_file $out_dir/$label.spef
  }
  global_routing {
    estimate_parasitics -global_routing -spef_file $out_dir/$label.spef
  }
  extraction {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$label.spef
    foreach corner $corners {
      read_spef -corner $corner $out_dir/$label.spef
    }
  }
  default {
    error "unknown wires $wires"
  }
}
read_clock_spef

proc write_state {label} {
  global out_dir block corners stage wires
  set out [open $out_dir/$label.tsv w]
  puts $out [join [list state $label $stage $wires] \t]
  # clock nets, with the register and memory clock pins they reach
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    set driver -
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      } elseif {[regexp {^(SDF|DFF|DHL|DLL|fake)} [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [[$guide getLayer] getName] [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
    }
    puts $out [join [list net [$net getName] $driver [llength [$net getITerms]] $sinks $guides] \t]
  }

  # hold of every endpoint: launch (first point), data arrival and required time
  foreach scene $corners {
    set count 0
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000000 -endpoint_path_count 1] {
      set points [get_property $end points]
      set first [get_property [lindex $points 0] arrival]
      set last [get_property [lindex $points end] arrival]
      set start_clock [get_property $end startpoint_clock]
      set end_clock [get_property $end endpoint_clock]
      puts $out [join [list end $scene [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
        [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
        [format %.4f [get_property $end slack]] [format %.4f $first] [format %.4f $last] [llength $points]] \t]
      incr count
    }
    puts "cause: $count hold endpoints in $scene"
  }

  # clock arrival at every register and memory clock pin, in functional mode
  set_case_analysis 0 [get_ports test_mode]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    foreach scene $corners {
      with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
      set found [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
      if {![llength $found]} {
        error "no clock arrival at [get_full_name $pin] in $scene"
      }
      foreach {-> clock early late} $found {
        puts $out [join [list arrival $scene $clock [get_full_name $pin] $early $late] \t]
      }
    }
  }
  unset_case_analysis [get_ports test_mode]
  close $out
  puts "cause: $label written to $out_dir/$label.tsv"
}

write_state $label

# then the repairs of the stage, each followed by its state
if {[info exists ::env(CAUSE_REPAIRS)]} {
  foreach step $::env(CAUSE_REPAIRS) {
    switch $step {
      setup {
        global_route -start_incremental
        repair_design
        repair_timing -setup -setup_margin $setup_margin
      }
      hold {
        unset_dont_use $hold_delay_cells
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        read_clock_spef
      }
      default {
        error "unknown repair $step"
      }
    }
    write_state $label.$step
  }
}
