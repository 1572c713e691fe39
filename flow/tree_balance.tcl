# clk_f insertion on extracted wires
# The tree stage aims the clk_f root chain at the latest divided tree with
# the placement estimate, which foretells the long clk_f trunk faster than
# routing makes it and the divided trees slower (t3: clk_f 356.2 ps at the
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
  if {![llength $buffers] || $routed_insertion_target <= 0 || $insertion <= $routed_insertion_target || [dict get $means clk_f] <= $latest} {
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
puts "balance: $removed chain buffers taken out"

# divided trees against clk_f on extracted wires
# Where the clk_f mean still comes later than both divided trees, a buffer
# ahead of the divider flops' clock delays clk_h and clk_q in the functional
# mode alone, forwarded clocks included; shift mode takes the bypass and
# keeps its skew between the trees.
set added 0
while {$divider_balance_step > 0 && $added < 3} {
  set means {}
  foreach clock {clk_f clk_h clk_q} {
    dict set means $clock [routed_mean $clock]
  }
  set latest [expr {max([dict get $means clk_h], [dict get $means clk_q])}]
  if {[dict get $means clk_f] - $latest <= $divider_balance_step / 2.0} {
    break
  }
  set block [ord::get_db_block]
  set divider_clocks [get_pins {u_clkrst.h_n$*/CLK u_clkrst.q_n$*/CLK}]
  set dividers [lmap pin $divider_clocks {[$block findITerm [get_full_name $pin]] getInst}]
  set net [[$block findITerm [get_full_name [lindex $divider_clocks 0]]] getNet]
  lassign [[lindex $dividers 0] getLocation] x y
  global_route -start_incremental
  foreach inst $dividers {
    $inst setDoNotTouch 0
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $divider_clocks \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name divider_delay -net_name divider_delay]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  foreach inst $dividers {
    $inst setDoNotTouch 1
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
    -output_drc $build_dir/5_2_balance.drc.rpt -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_2_balance.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_balance.spef
  }
  incr added
  puts [format "balance: clk_f %.1f ps against clk_h %.1f ps and clk_q %.1f ps, buffer %d ahead of the dividers" \
    [dict get $means clk_f] [dict get $means clk_h] [dict get $means clk_q] $added]
}
puts [format "balance: means clk_f %.1f ps, clk_h %.1f ps, clk_q %.1f ps at the slow corner, %d buffers ahead of the dividers" \
  [routed_mean clk_f] [routed_mean clk_h] [routed_mean clk_q] $added]
unset_case_analysis [get_ports test_mode]
