source flow/settings.tcl

proc flavour_tag {flavour} {
  return [dict get {L LVT SL SLVT R RVT} $flavour]
}

# The registers that the route stage gives the hold-launch flavour take
# libraries that the stages before it never read: with more libraries read,
# the placer's own repairs take other cells and every tree after them moves.
proc read_libraries {{stage ""}} {
  global platform_dir corners macro_masters
  set lib_dir $platform_dir/lib/NLDM
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  set uses {logic clock port_driver setup}
  if {[string compare $stage 5_1] > 0} {
    lappend uses hold_launch
  }
  foreach corner $corners {
    set kit_corner [set ::corner_$corner]
    set files {}
    foreach use $uses {
      set flavour [flavour_tag [set ::${use}_flavour]]
      foreach group [set ::${use}_lib_groups] {
        set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_*.lib*]] 0]
        # the clock tree stage reads run-time copies of the clock gates' views
        if {$use eq "clock" && $group eq "SEQ" && [info exists ::clock_lib_dir]} {
          set file $::clock_lib_dir/[file tail $file]
        }
        if {$file ni $files} {
          lappend files $file
        }
      }
    }
    # the clock tree stage reads run-time copies of the memory views
    set macro_dir $lib_dir
    if {[info exists ::macro_lib_dir]} {
      set macro_dir $::macro_lib_dir
    }
    foreach master $macro_masters {
      lappend files $macro_dir/$master.lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_physical {} {
  global platform_dir tech_lef cell_lefs macro_masters
  read_lef $platform_dir/lef/$tech_lef
  foreach lef $cell_lefs {
    read_lef $platform_dir/lef/$lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Setup repair first with the flow's cells. Where ends still miss, logic
# cells of the setup flavour, barred elsewhere, are freed for a second pass
# that changes the cells of failing paths alone, so that they stand only on
# paths that need them.
proc setup_cells {} {
  set cells {}
  foreach group $::setup_lib_groups {
    set pattern asap7sc7p5t_${group}_[flavour_tag $::setup_flavour]_*/*
    foreach cell [get_lib_cells -quiet $pattern] {
      if {![string match *xp* [get_name $cell]]} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

proc repair_setup {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
  set cells [setup_cells]
  if {[llength $cells] && [sta::worst_slack_cmd max] < $setup_margin} {
    unset_dont_use $cells
    repair_timing -setup -setup_margin $setup_margin -few_cells
    set_dont_use $cells
  }
}

# spare cells keep their ties, sizes and places in every stage
proc is_spare {inst} {
  return [string match ${::spare_prefix}* [$inst getName]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Outline, notch and macro columns in microns. The core margin is a
# multiple of both the row height and the M4 pitch, so that macros flush
# with the core edge keep their pins on M4 tracks.
proc floorplan_geometry {} {
  global die_width die_height notch_width notch_height core_margin
  global payload_left macro_channel
  set site_width 0.054
  set row_height 0.27
  set grid 2.16
  set width [snap $die_width $site_width]
  set height [snap $die_height $grid]
  set notch_x [expr {$width - [snap $notch_width $site_width]}]
  set notch_y [expr {$height - [snap $notch_height $row_height]}]
  set m $core_margin
  set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
  set core [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]
  set ram_width 16.72
  set ram_height 42.0
  set payload_width [expr {4 * $ram_width + 2 * $macro_channel}]
  set engine_x [expr {$width - $m - $ram_width}]
  set engine_channel_x [expr {$engine_x - $macro_channel}]
  return [dict create width $width height $height notch_x $notch_x notch_y $notch_y die $die core $core \
    margin $m ram_width $ram_width ram_height $ram_height \
    payload_left $payload_left payload_right [expr {$payload_left + $payload_width}] \
    engine_x $engine_x engine_channel_x $engine_channel_x \
    engine_left [expr {$engine_channel_x - $ram_width}]]
}

# A constraint that names nothing stops the flow.
proc read_constraints {{sdc ""}} {
  global design_sdc
  if {$sdc eq ""} {
    set sdc $design_sdc
  }
  with_output_to_variable messages {read_sdc $sdc}
  puts -nonewline $messages
  set unmatched [regexp -all -inline -line {^.*STA-\d+\].* not found.*$} $messages]
  if {[llength $unmatched]} {
    error "constraints that match nothing:\n[join $unmatched \n]"
  }
}

proc open_stage {stage {sdc ""}} {
  global build_dir platform_dir
  set_thread_count $::env(FLOW_THREADS)
  read_libraries $stage
  read_db $build_dir/$stage.odb
  read_constraints $sdc
  set_dont_use $::flow_dont_use
  source $platform_dir/setRC.tcl
  # clock wires are estimated on M5, where the tree is routed
  set_wire_rc -clock -layer M5
}

# The shift constraints hold scan_en at 1. Some timers pass no clock edge
# through a gate whose SE pin is held at 1, which would leave every gated
# flop untimed in shift, so each shift stage reports the worst hold path
# into a gated flop and stops when there is none.
proc report_gated_hold {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![is_spare $inst]} {
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend pins {*}[get_pins -quiet "[[$iterm getInst] getName]/SI"]
        }
      }
    }
  }
  set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1]
  if {![llength $paths]} {
    error "no hold path reaches a flop behind a clock gate"
  }
  report_checks -path_delay min -to $pins -format full_clock_expanded -digits 1
}

# The router's markers, counted afresh, and opens or loops in the wiring.
# The stage is saved first so that a failed route can be looked at.
proc check_route_markers {report_file} {
  set report [open $report_file]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
  set faults [check_wiring]
  puts "route: $markers router markers, $faults wiring faults"
  if {$markers || $faults} {
    error "routing left $markers markers and $faults wiring faults"
  }
}

proc save_stage {stage} {
  global build_dir
  global_connect
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}
