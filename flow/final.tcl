source flow/common.tcl

set clock_tree_built 1
open_stage 5_4_fill
set block [ord::get_db_block]

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# slack by clock and corner
proc clock_slack {scene clock side} {
  set paths [find_timing_paths -path_delay $side -scene $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6]
  set worst ""
  set total 0.0
  foreach path $paths {
    if {[get_name [$path endpoint_clock]] ne $clock} {
      continue
    }
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

foreach scene {slow fast} {
  foreach clock {clk_f clk_h clk_q clk_ring} {
    lassign [clock_slack $scene $clock max] setup setup_total
    lassign [clock_slack $scene $clock min] hold hold_total
    puts [format "final: %s %-8s setup %8.1f ps (total %9.1f), hold %8.1f ps" $scene $clock $setup $setup_total $hold]
  }
  report_clock_latency -scene $scene
  report_clock_skew -scene $scene
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cell count without fillers and taps
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    dict incr counts physical
  } else {
    dict incr counts placed
    if {[is_spare $inst]} {
      dict incr counts spare
    }
  }
}
puts "final: [dict get $counts placed] cells, of which [dict get $counts spare] spares, [dict get $counts physical] fillers and taps"
report_design_area
