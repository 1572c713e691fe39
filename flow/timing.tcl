source flow/common.tcl
source $::env(ROUTED_REPAIR_HOOK)

# The constraints are read with the tree in place: clocks propagate, and
# port delays count from the registers' mean arrival.
set clock_tree_built 1
open_stage 4_1_cts
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_routing_layer_min-$routing_layer_max
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# setup, then hold at both corners
repair_design
repair_setup $setup_margin

# The setup repairs after placement and here also buffer hold ends that
# miss on the estimate, such as memory inputs under ideal clocks, whose
# hold the tree's memory lead meets. Where hold is repaired on extracted
# wires alone, those buffers come out.
if {!$setup_repair_keeps_hold} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}[get_cells $names]
  }
  puts "timing: [llength $names] hold buffers of the setup repairs taken out"
}

if {$placement_hold_repair} {
  unset_dont_use $hold_delay_cells
  repair_hold $hold_margin
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 4_2_timing
