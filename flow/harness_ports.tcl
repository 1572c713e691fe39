# Port timing at the block's pins in ps from the launching clock edge at its
# source: for an input the latest and earliest arrival that its checks
# allow (the data required time), for an output its latest and earliest
# arrival, for a forwarded clock its arrival. Unlike slack, these do not
# depend on the external delays, which count from other references in the
# block's SDC than in the parent.
proc report_port_timing {file corner mode ports forwarded} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }

  set report [open $file w]
  puts $report "corner $corner"
  puts $report "mode $mode"
  foreach port [lsort -dictionary -index 0 [lmap port $ports {list [get_full_name $port] $port}]] {
    lassign $port name port
    if {[dict exists $forwarded $name]} {
      set clock [dict get $forwarded $name]
      with_output_to_variable text {report_arrival -digits 3 $port}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at $name:\n$text"
      }
      puts $report "clock $name $early $late"
      continue
    }
    if {$name in $sources} {
      continue
    }
    set direction [get_property $port direction]
    foreach {side check} {max setup min hold} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
          -slack_max 1e9 -slack_min -1e9]
      } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
          -slack_max 1e9 -slack_min -1e9]
      }
      # worst path over the path groups
      set worst {}
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $path]
        }
      }
      if {$worst eq ""} {
        puts $report "unconstrained $name $check"
        continue
      }
      lassign $worst slack path
      set points [get_property $path points]
      if {$direction eq "input"} {
        set point [lsearch -inline -exact -index 0 [lmap point $points {list [get_full_name [get_property $point pin]] $point}] $name]
        if {$point eq ""} {
          error "the $check path from $name does not pass its pin"
        }
        set arrival [get_property [lindex $point 1] arrival]
        set time [expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}]
      } else {
        set time [get_property [lindex $points end] arrival]
      }
      puts $report [format "%s %s %s %.3f %.3f" $direction $name $check $time $slack]
    }
  }
  puts $report "done"
  close $report
}
