source flow/common.tcl

set hold_dir $::env(HOLD_DIR)
set stage $::env(HOLD_STAGE)
file mkdir $hold_dir
set_thread_count $::env(HOLD_THREADS)

# both corners and the flow's SDC, as the route stage loads them
set clock_tree_built 1
read_libraries $stage
read_db $build_dir/$stage.odb
read_constraints
set block [ord::get_db_block]

# netlist
set out [open $hold_dir/$stage.netlist.tsv w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  puts $out [join [list inst [$inst getName] [$master getName] [format %.6f $area]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $out [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType] [$net getName]] \t]
  }
}
close $out
puts "hold: netlist of $stage in $hold_dir/$stage.netlist.tsv"

# extracted wires with the kit's rules, read for each corner
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $hold_dir/$stage.spef
foreach corner $corners {
  read_spef -corner $corner $hold_dir/$stage.spef
}

# hold slack of every endpoint, for each corner and for both together
proc emit_slacks {out label args} {
  set count 0
  foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    set start [get_property $end startpoint]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    puts $out [join [list slack $label [format %.4f [expr {[$end slack] * 1e12}]] \
      [get_full_name [get_property $end endpoint]] [get_full_name $start] \
      [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
      [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] \t]
    incr count
  }
  puts "hold: $count endpoints timed for hold ($label)"
}

set out [open $hold_dir/$stage.hold.tsv w]
puts $out [join [list rules [file tail $rules] corners $corners sdc $design_sdc] \t]
emit_slacks $out both
foreach corner $corners {
  emit_slacks $out $corner -scenes $corner
}

# worst path through each hold buffer that feeds logic rather than an endpoint
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(ring_)?hold\d+$} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set logic 0
  foreach iterm [[$output getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$iterm ne $output && ![regexp {^(SDF|DFF|DHL|DLL|fake)} $master] && ![regexp {^(ring_)?hold\d+$} [[$iterm getInst] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  foreach end [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] {
    puts $out [join [list through [$inst getName] [format %.4f [expr {[$end slack] * 1e12}]] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]] \t]
  }
  incr count
}
puts "hold: $count hold buffers feed logic"

# clock arrival at a sample of the registers, in functional mode
set_case_analysis 0 [get_ports test_mode]
set pins {}
# spare flops have their clock pins tied and no clock
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of $pin]
  if {![string match {fake*} [get_property $cell ref_name]] && ![string match ${spare_prefix}* [get_full_name $cell]]} {
    lappend pins $pin
  }
}
set step [expr {max(1, [llength $pins] / 1200)}]
for {set index 0} {$index < [llength $pins]} {incr index $step} {
  set pin [lindex $pins $index]
  foreach corner $corners {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set found [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
    if {[llength $found] != 4} {
      error "no single clock arrival at [get_full_name $pin] in $corner:\n$text"
    }
    lassign $found -> clock early late
    puts $out [join [list arrival $corner $clock [get_full_name $pin] $early $late] \t]
  }
}
unset_case_analysis [get_ports test_mode]
close $out
puts "hold: flow hold slacks of $stage in $hold_dir/$stage.hold.tsv"
