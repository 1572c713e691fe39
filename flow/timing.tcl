source flow/common.tcl

# The constraints are read with the tree in place: clocks propagate, and
# port delays count from the registers' mean arrival.
set clock_tree_built 1
open_stage 4_1_cts
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_routing_layer_min-$routing_layer_max
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# shift hold across the ring's synchronisers
# In shift mode every register takes clk_f, so the first stage of each
# synchroniser between clk_ring and the core, on either side, is timed
# against the flop or the pin that feeds it. The flow sees only unrelated
# clocks there, so each of these inputs gets three delay buffers of its own.
set block [ord::get_db_block]
foreach pin [get_pins {u_ring.u_rst_ring_sync.stage\[0\]*/D u_ring.u_node.*_sync.stage\[0\]*/D u_ring.u_engine.*_sync.stage\[0\]*/D}] {
  set load $pin
  set buffers {}
  for {set index 0} {$index < 3} {incr index} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load -buffer_name ring_hold -net_name ring_hold]
    lappend buffers [$block findInst [get_full_name $buffer]]
    set load [get_pins [get_full_name $buffer]/A]
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  puts "timing: three delay buffers ahead of [get_full_name $pin]"
}

# setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 4_2_timing
