source flow/common.tcl
source flow/harness_ports.tcl

# one corner and one mode a session
# With several corners loaded, the fast model takes the slow corner's clock
# to output, which hides hold misses at the parent.
set kit_corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set corner_typical TT
set corners [dict get {SS slow FF fast TT typical} $kit_corner]
set main_corner [expr {$corners eq "slow"}]
set functional [expr {$mode eq "func"}]
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
file mkdir $views_dir $check_dir
set model_name [expr {$functional ? "${design_top}_$kit_corner" : "${design_top}_${mode}_$kit_corner"}]

# The writers stamp their own name and version on the first line. The views
# that are committed say instead what wrote them, so that a rebuilt view
# compares equal whatever the tool's version.
proc stamp_view {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set stamp "written by make views from the routed layout"
  if {![regsub {^(\S+\s*)generated-by:[^\n]*?(\s*\*/)?\n} $text "\\1$stamp\\2\n" text]} {
    error "views: $file does not begin with the writer's stamp"
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

set_thread_count $::env(VIEWS_THREADS)
read_libraries 6_final
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# abstract and netlist, written ahead of extraction, which drops the router's patches
if {$main_corner && $functional} {
  # M1 to M7 closed beyond 1 um from the edge, M8 and M9 only at the straps
  set lef_file $views_dir/$design_top.lef
  write_abstract_lef -edge_detail 1 $lef_file.full

  # The writer blocks the notch on every layer, and with it the access to
  # the ib_ pins on its edges. The kit has no overlap layer to shape the
  # outline, so the obstructions are clipped to the L instead.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x [list [$die xMin] [$die xMax]]
  set die_y [list [$die yMin] [$die yMax]]
  set outline [[$block getDieAreaPolygon] getPoints]
  set inner [lmap point $outline {
    lassign $point x y
    if {$x in $die_x || $y in $die_y} continue
    set point
  }]
  set missing {}
  foreach x $die_x {
    foreach y $die_y {
      if {[list $x $y] ni $outline} {
        lappend missing [list $x $y]
      }
    }
  }
  if {[llength $inner] != 1 || [llength $missing] != 1} {
    error "views: the die is not an L with one notch: $outline"
  }
  lassign [lindex $inner 0] inner_x inner_y
  lassign [lindex $missing 0] corner_x corner_y
  set notch [lmap value [list [expr {min($inner_x, $corner_x)}] [expr {min($inner_y, $corner_y)}] \
    [expr {max($inner_x, $corner_x)}] [expr {max($inner_y, $corner_y)}]] {expr {double($value) / $dbu}}]
  lassign $notch notch_x0 notch_y0 notch_x1 notch_y1

  # The pins on the notch edges stand a little inside them, and the parent's
  # router counts its wire over that gap as a short with the obstruction.
  # The gap is left free as well, from the depth of the deepest such pin.
  set inset 0.0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr {double([$box xMin]) / $dbu}]
        set y0 [expr {double([$box yMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set y1 [expr {double([$box yMax]) / $dbu}]
        if {$x0 >= $notch_x0 && $y1 <= $notch_y0 && $y1 > $notch_y0 - 1.0} {
          set inset [expr {max($inset, $notch_y0 - $y1)}]
        }
        if {$y0 >= $notch_y0 && $x1 <= $notch_x0 && $x1 > $notch_x0 - 1.0} {
          set inset [expr {max($inset, $notch_x0 - $x1)}]
        }
      }
    }
  }
  set notch_x0 [expr {$notch_x0 - $inset}]
  set notch_y0 [expr {$notch_y0 - $inset}]
  puts [format "views: obstructions clipped to the L, notch from %.3f %.3f um with %.3f um for its pins" $notch_x0 $notch_y0 $inset]

  set input [open $lef_file.full]
  set output [open $lef_file w]
  set in_obstruction 0
  set layer_line ""
  set layer_rects {}
  foreach line [split [read $input] \n] {
    if {$line eq "  OBS"} {
      set in_obstruction 1
      puts $output $line
      continue
    }
    if {!$in_obstruction} {
      puts $output $line
      continue
    }
    if {[regexp {^\s*LAYER } $line] || $line eq "  END"} {
      if {[llength $layer_rects]} {
        puts $output $layer_line
        foreach rect $layer_rects {
          puts $output "     RECT  [join [lmap value $rect {format %.3f $value}] { }] ;"
        }
      }
      set layer_line $line
      set layer_rects {}
      if {$line eq "  END"} {
        set in_obstruction 0
        puts $output $line
      }
      continue
    }
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]} {
      error "views: unexpected obstruction line in $lef_file.full: $line"
    }
    # the rectangle less the notch, in up to four pieces
    if {$x1 <= $notch_x0 || $x0 >= $notch_x1 || $y1 <= $notch_y0 || $y0 >= $notch_y1} {
      lappend layer_rects [list $x0 $y0 $x1 $y1]
      continue
    }
    if {$y0 < $notch_y0} {
      lappend layer_rects [list $x0 $y0 $x1 $notch_y0]
    }
    if {$y1 > $notch_y1} {
      lappend layer_rects [list $x0 $notch_y1 $x1 $y1]
    }
    set band_y0 [expr {max($y0, $notch_y0)}]
    set band_y1 [expr {min($y1, $notch_y1)}]
    if {$x0 < $notch_x0} {
      lappend layer_rects [list $x0 $band_y0 $notch_x0 $band_y1]
    }
    if {$x1 > $notch_x1} {
      lappend layer_rects [list $notch_x1 $band_y0 $x1 $band_y1]
    }
  }
  close $input
  close $output
  file delete $lef_file.full
  stamp_view $lef_file

  set physical_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $views_dir/$design_top.v
}

# constraints of the mode
# The drivers of the inputs are held back while the model is written,
# because write_timing_model counts a port's driving cell into every arc
# from it. They are set again ahead of write_sdc.
set clock_tree_built 1
set design_sdc [dict get $mode_sdc $mode]
set driving_cells {}
rename set_driving_cell set_driving_cell_now
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}
read_constraints
rename set_driving_cell ""
rename set_driving_cell_now set_driving_cell

# parasitics
# The shift sessions read the functional session's extraction of the same corner.
set spef_file $views_dir/${design_top}_$kit_corner.spef
if {$functional} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
}
read_spef $spef_file

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $model_name $views_dir/$model_name.lib
stamp_view $views_dir/$model_name.lib

# constraints for integration, drivers included
foreach driving_cell $driving_cells {
  set_driving_cell {*}$driving_cell
}
if {$main_corner} {
  set sdc_file [expr {$functional ? "$views_dir/$design_top.sdc" : "$views_dir/${design_top}_$mode.sdc"}]
  write_sdc $sdc_file
  stamp_view $sdc_file
}

# the block's own port timing, which the model is checked against
if {$kit_corner ne $corner_typical} {
  report_port_timing $check_dir/block_${mode}_$kit_corner.txt $kit_corner $mode [get_ports *] \
    [dict create fc_clk clk_h_fwd dsc_clk clk_q_fwd]
}
