# clk_f insertion on extracted wires
# The tree stage aims the clk_f root chain at the latest divided tree with
# the placement estimate, which foretells the long clk_f trunk faster than
# routing makes it and the divided trees slower (b3: clk_f 356.2 ps at the
# slow corner, 7.8 ps after clk_h). Here the chain loses one buffer at a
# time while the latest clk_f register is clocked later than the target
# and the clk_f mean later than the latest divided tree.
proc routed_mean {clock} {
  set total 0.0
  set count 0
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set step [expr {max(1, [llength $pins] / 400)}]
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set pin [lindex $pins $index]
    if {[string match {fake*} [get_property [get_cells -of $pin] ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "$clock reaches no register"
  }
  return [expr {$total / $count}]
}

proc latest_arrival {clock} {
  set latest 0.0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match {fake*} [get_property [get_cells -of $pin] ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set latest [expr {max($latest, $late)}]
    }
  }
  return $latest
}

proc chain_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_f_root_delay* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

set_case_analysis 0 [get_ports test_mode]
set removed 0
while {1} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_2_balance.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_balance.spef
  }
  set means {}
  foreach clock {clk_f clk_h clk_q} {
    dict set means $clock [routed_mean $clock]
  }
  set insertion [latest_arrival clk_f]
  puts [format "balance: clk_f insertion %.1f ps, means clk_f %.1f ps, clk_h %.1f ps, clk_q %.1f ps at the slow corner, %d chain buffers" \
    $insertion [dict get $means clk_f] [dict get $means clk_h] [dict get $means clk_q] [llength [chain_buffers]]]
  set buffers [chain_buffers]
  set latest [expr {max([dict get $means clk_h], [dict get $means clk_q])}]
  if {![llength $buffers] || $insertion <= $routed_insertion_target || [dict get $means clk_f] <= $latest} {
    break
  }
  # the buffer whose input the pin drives comes out, and its loads take
  # the pin's net
  global_route -start_incremental
  foreach inst $buffers {
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      break
    }
  }
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $kept
  }
  odb::dbNet_destroy $output
  set wire [$input getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
    -output_drc $build_dir/5_2_balance.drc.rpt -verbose 1
  incr removed
}
unset_case_analysis [get_ports test_mode]
puts "balance: $removed chain buffers taken out"
