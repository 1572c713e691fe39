source flow/measure_corner.tcl

# every loaded net has its parasitics
# Outputs that drive nothing, such as unused carry outputs, have no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set block [ord::get_db_block]
set bare 0
set drivers [regexp -all -inline -line {^ +\S+$} $annotation]
foreach driver $drivers {
  set iterm [$block findITerm [string trim $driver]]
  if {$iterm eq "NULL"} {
    error "no pin [string trim $driver] in the database"
  }
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "no parasitics on [$net getName]"
    incr bare
  }
}
puts "measure: [llength $drivers] drivers without parasitics, $bare of them loaded"
if {$bare} {
  error "$bare loaded nets without parasitics"
}

set report [open $measure_dir/clocks.$kit_corner.txt w]
set pin_report [open $measure_dir/clock_pins.$kit_corner.txt w]
puts $report "corner $kit_corner"

# late arrival of each clock's rising edge at every register clock pin,
# from the clock's source port; generated clocks carry their source latency
# from clk_f or clk_ring
set domains {clk_f clk_h clk_q clk_ring}
set arrival {}
set unclocked {}
set tied_spares 0
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set clocked 0
  foreach {match clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
    if {$clock in $domains} {
      dict set arrival $clock [get_full_name $pin] $late
      dict set clock_pins($clock) [get_full_name [get_cells -of $pin]] [get_full_name $pin]
      set pin_object([get_full_name $pin]) $pin
      set clocked 1
    }
  }
  if {!$clocked} {
    # a free spare's clock pin is tied, not clocked
    if {[string match ${spare_prefix}* [get_full_name [get_cells -of $pin]]]} {
      incr tied_spares
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
}
puts $report "unclocked [llength $unclocked]"
puts $report "note $tied_spares spare registers with a tied clock pin"
foreach pin [lrange $unclocked 0 9] {
  puts $report "note unclocked $pin"
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# register and memory clock pins of each domain
# The divider flops sit at the root of the clk_f tree and drive the divided
# trees, so they are part of the clock path and no sink of it.
foreach clock $domains {
  set register_times {}
  set macro_times {}
  set excluded 0
  if {![dict exists $arrival $clock]} {
    puts $report "domain $clock registers 0"
    continue
  }
  dict for {pin time} [dict get $arrival $clock] {
    set cell [get_cells -of $pin_object($pin)]
    set name [get_full_name $cell]
    if {[llength [lmap pattern $clock_path_flops {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      incr excluded
      continue
    }
    set kind [expr {[get_property $cell ref_name] in $macro_masters ? "macro" : "register"}]
    lappend ${kind}_times $time
    puts $pin_report "pin $clock $kind $pin $time"
  }
  set all_times [concat $register_times $macro_times]
  set line [format "domain %s registers %d macros %d excluded %d" \
    $clock [llength $register_times] [llength $macro_times] $excluded]
  append line [format " insertion_max %.1f insertion_mean %.1f register_min %.1f register_skew %.1f" \
    [tcl::mathfunc::max {*}$register_times] [mean $register_times] [tcl::mathfunc::min {*}$register_times] [spread $register_times]]
  if {[llength $macro_times]} {
    append line [format " macro_min %.1f macro_max %.1f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }
  append line [format " skew %.1f" [spread $all_times]]
  puts $report $line
}

# crossing registers
# Capture registers are the endpoints of the timed paths between clk_f and
# a divided clock. Launch registers are the registers of the launching
# clock in the fan-in of those endpoints, each confirmed by a timed path.
set crossing {}
set pair_count 0
set pair_min ""
set pair_max ""
set ports 0
set untimed 0
set gate_enables 0
foreach {launch capture} {clk_f clk_h clk_f clk_q clk_h clk_f clk_q clk_f} {
  set endpoints {}
  foreach side {max min} {
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
      dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
    }
  }
  set confirmed {}
  dict for {name endpoint} $endpoints {
    if {[get_property $endpoint is_port]} {
      incr ports
      continue
    }
    set capture_cell [get_full_name [get_cells -of $endpoint]]
    # a clock gate's enable is clocked ahead of the gate's flops by design,
    # and the crossing table times it; the spread counts registers alone
    if {[string match ICG* [get_property [get_cells -of $endpoint] ref_name]]} {
      incr gate_enables
      continue
    }
    if {![dict exists $clock_pins($capture) $capture_cell]} {
      error "endpoint $name has no $capture clock pin"
    }
    set capture_pin [dict get $clock_pins($capture) $capture_cell]
    set capture_time [dict get $arrival $capture $capture_pin]
    dict set crossing $capture_pin $capture_time
    foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        continue
      }
      set launch_cell [get_full_name [get_cells -of $start]]
      if {![dict exists $clock_pins($launch) $launch_cell]} {
        continue
      }
      set launch_pin [get_full_name $start]
      if {![dict exists $confirmed $launch_pin]} {
        set timed [llength [find_timing_paths -from $start -to [get_clocks $capture] -path_delay max \
          -group_path_count 1 -slack_max 1e9]]
        dict set confirmed $launch_pin $timed
        if {!$timed} {
          incr untimed
        }
      }
      if {![dict get $confirmed $launch_pin]} {
        continue
      }
      set launch_time [dict get $arrival $launch $launch_pin]
      dict set crossing $launch_pin $launch_time
      set difference [expr {$capture_time - $launch_time}]
      incr pair_count
      if {$pair_min eq "" || $difference < [lindex $pair_min 0]} {
        set pair_min [list $difference $launch_pin $capture_pin]
      }
      if {$pair_max eq "" || $difference > [lindex $pair_max 0]} {
        set pair_max [list $difference $launch_pin $capture_pin]
      }
    }
  }
  puts $report "pair $launch $capture endpoints [dict size $endpoints]"
}

if {[dict size $crossing]} {
  set times [dict values $crossing]
  set earliest [lindex [lsort -real -stride 2 -index 1 $crossing] 0]
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $crossing] 0]
  puts $report [format "crossing registers %d pairs %d ports %d untimed %d arrival_min %.1f arrival_max %.1f spread %.1f pair_min %.1f pair_max %.1f pair_worst %.1f" \
    [dict size $crossing] $pair_count $ports $untimed [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [spread $times] \
    [lindex $pair_min 0] [lindex $pair_max 0] [expr {max(abs([lindex $pair_min 0]), abs([lindex $pair_max 0]))}]]
  puts $report "note $gate_enables clock gate enables among the endpoints, left out of the spread"
  puts $report "note earliest crossing register $earliest"
  puts $report "note latest crossing register $latest"
  puts $report [format "note most negative pair %.1f from %s to %s" {*}$pair_min]
  puts $report [format "note most positive pair %.1f from %s to %s" {*}$pair_max]
} else {
  puts $report "crossing registers 0"
}
# clock gate enables
# An enable has the period less the gate's lead over its flops and the
# gate's setup. The worst path into each clock's gates is reported with
# the lead of its gate.
set gate_enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![is_spare $inst]} {
    lappend gate_enables [get_pins [$inst getName]/ENA]
  }
}
set worst {}
foreach path [find_timing_paths -to $gate_enables -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
  set clock [get_full_name [get_property $path endpoint_clock]]
  if {![dict exists $worst $clock] || [get_property $path slack] < [get_property [dict get $worst $clock] slack]} {
    dict set worst $clock $path
  }
}
dict for {clock path} $worst {
  set endpoint [get_property $path endpoint]
  set gate [get_full_name [get_cells -of $endpoint]]
  with_output_to_variable text {report_arrival -digits 3 [get_pins $gate/CLK]}
  regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> gate_arrival
  set flop_times {}
  # the gate's flops, with those behind a buffer that splits its load
  set loads {}
  foreach iterm [[[[sta::sta_to_db_inst [get_cells -of $endpoint]] findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[$load findITerm CLK] ne "NULL"} {
      lappend loads $load
    } else {
      foreach next [[[$load findITerm Y] getNet] getITerms] {
        if {![$next isOutputSignal]} {
          lappend loads [$next getInst]
        }
      }
    }
  }
  foreach load $loads {
    set pin [get_full_name [get_pins [$load getName]/CLK]]
    if {[dict exists $arrival $clock $pin]} {
      lappend flop_times [dict get $arrival $clock $pin]
    }
  }
  puts $report [format "note gate enable %s worst setup slack %.1f ps at %s from %s, gate lead %.1f ps over the mean of its flops" \
    $clock [get_property $path slack] [get_full_name $endpoint] [get_full_name [get_property $path startpoint]] \
    [expr {[llength $flop_times] ? [mean $flop_times] - $gate_arrival : 0.0}]]
}

puts $report "done $kit_corner"
close $report
close $pin_report
