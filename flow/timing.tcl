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
