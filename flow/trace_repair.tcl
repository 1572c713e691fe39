source flow/common.tcl

# The stage script runs one top-level command at a time on a copy of its
# input database (FLOW_BUILD points at the trace folder), and the cells
# that each command adds and removes are written out after it.
set trace_dir $::env(TRACE_DIR)
set trace_stage $::env(TRACE_STAGE)
set trace_script $::env(TRACE_SCRIPT)
file mkdir $trace_dir

set source [open $trace_script]
set text [read $source]
close $source

set commands {}
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
      lappend commands [string trim $command]
    }
    set command ""
  }
}
if {[string trim $command] ne ""} {
  error "$trace_script ends inside a command"
}

proc cell_list {} {
  set cells {}
  if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
    return $cells
  }
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# the command on one line, for the tables
proc first_line {command} {
  return [string range [regsub -all {\s+} $command " "] 0 199]
}

# limit checks before repair_design
# Each kind is listed with its worst pins, met or not, so that a net that
# the repair takes within its margin still shows how near its limit it was.
set check_count 20000
proc list_checks {step} {
  global trace_dir trace_stage check_count
  set checks {}
  foreach kind {max_slew max_capacitance max_fanout} {
    set file $trace_dir/$trace_stage.$step.$kind.rpt
    report_check_types -$kind -max_count $check_count -digits 4 > $file
    set report [open $file]
    set rows 0
    foreach line [split [read $report] \n] {
      if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(\(VIOLATED\)|\(MET\))?\s*$} $line -> name limit value slack]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of $pin]
      } else {
        set net [get_nets -quiet -of [get_ports -quiet $name]]
      }
      if {![llength $net]} {
        continue
      }
      set net [get_full_name $net]
      set ratio [expr {$limit != 0 ? $slack / $limit : 0}]
      if {![dict exists $checks $net $kind] || $ratio < [lindex [dict get $checks $net $kind] 0]} {
        dict set checks $net $kind [list $ratio $slack $limit]
      }
      incr rows
    }
    close $report
    puts "trace: step $step, $rows $kind checks listed"
  }
  return $checks
}

# The net that a new buffer or inverter was put on: its input is followed
# back through the other cells of the same step to a net that was there
# before.
proc root_net {inst added} {
  set seen {}
  while {1} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {$input ne ""} {
          return ""
        }
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || [dict exists $seen [$input getName]]} {
      return ""
    }
    dict set seen [$input getName] 1
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $added [[$driver getInst] getName]]} {
      return [$input getName]
    }
    set inst [$driver getInst]
  }
}

proc check_rules {checks net} {
  if {$net eq "" || ![dict exists $checks $net]} {
    return [list - -]
  }
  set violated {}
  set nearest -
  set nearest_ratio ""
  dict for {kind values} [dict get $checks $net] {
    lassign $values ratio slack limit
    if {$slack < 0} {
      lappend violated $kind
    }
    if {$nearest_ratio eq "" || $ratio < $nearest_ratio} {
      set nearest $kind
      set nearest_ratio $ratio
    }
  }
  return [list [expr {[llength $violated] ? [join $violated ,] : "-"}] \
    [format "%s:%.3f" $nearest $nearest_ratio]]
}

set steps [open $trace_dir/$trace_stage.steps.tsv w]
puts $steps [join {step command added removed seconds} \t]
set cells_out [open $trace_dir/$trace_stage.cells.tsv w]
puts $cells_out [join {step command change instance master net violated nearest} \t]

set before [cell_list]
set step 0
foreach command $commands {
  incr step
  regexp {^\S+} $command name
  set checks {}
  if {$name eq "repair_design"} {
    set checks [list_checks $step]
    # repair_design cuts no wire for length unless given a limit
    set length 0
    if {[regexp {\-max_wire_length\s+(\S+)} $command -> length]} {
      set length [uplevel #0 [list subst $length]]
      report_long_wires 1000 > $trace_dir/$trace_stage.$step.long_wires.rpt
    }
    puts "trace: step $step, wire length limit $length um (0 is none)"
  }

  puts "trace: step $step: [first_line $command]"
  set start [clock milliseconds]
  uplevel #0 $command
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set after [cell_list]

  # the cells read in by open_stage are the starting point
  if {$name eq "open_stage"} {
    puts $steps [join [list $step [first_line $command] 0 0 $seconds] \t]
    puts "trace: step $step read [dict size $after] cells"
    set before $after
    continue
  }

  set added {}
  dict for {inst master} $after {
    if {![dict exists $before $inst]} {
      dict set added $inst $master
    }
  }
  set removed 0
  dict for {inst master} $before {
    if {![dict exists $after $inst]} {
      puts $cells_out [join [list $step [first_line $command] - $inst $master - - -] \t]
      incr removed
    }
  }
  if {[dict size $added]} {
    set block [ord::get_db_block]
    dict for {inst master} $added {
      set net [root_net [$block findInst $inst] $added]
      lassign [check_rules $checks $net] violated nearest
      puts $cells_out [join [list $step [first_line $command] + $inst $master [expr {$net eq "" ? "-" : $net}] $violated $nearest] \t]
    }
  }
  puts $steps [join [list $step [first_line $command] [dict size $added] $removed $seconds] \t]
  puts "trace: step $step added [dict size $added] and removed $removed cells in $seconds s"
  flush $steps
  flush $cells_out
  set before $after
}
close $steps
close $cells_out
puts "trace: $trace_stage replayed in $step steps, cells in $trace_dir/$trace_stage.cells.tsv"
