source flow/measure_corner.tcl

# registers of the launching clock behind an endpoint, by instance name
# without bit indices
proc launching {endpoint clock} {
  set names {}
  foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
    if {[get_property $start is_port] || $clock ni [lmap found [get_property $start clocks] {get_name $found}]} {
      continue
    }
    set name [regsub {\$.*} [get_full_name [get_cells -of $start]] {}]
    dict set names [regsub -all {\[[0-9]+\]} $name {}] 1
  }
  return [dict keys $names]
}

# worst setup and hold path to each endpoint, for every ordered pair of
# different clocks in the synchronous family
set report [open $measure_dir/crossing.$kit_corner.txt w]
puts $report "corner $kit_corner"
set family {clk_f clk_h clk_q}
foreach launch $family {
  foreach capture $family {
    if {$launch eq $capture} {
      continue
    }
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
      foreach path $paths {
        set endpoint [get_property $path endpoint]
        puts $report [format "path %s %s %s %s %.1f %s" $launch $capture $check \
          [get_full_name $endpoint] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
        if {$check eq "setup"} {
          puts $report "launch $launch $capture [get_full_name $endpoint] [launching $endpoint $launch]"
        }
      }
      puts $report "pair $launch $capture $check [llength $paths]"
    }
  }
}
puts $report "done $kit_corner"
close $report
