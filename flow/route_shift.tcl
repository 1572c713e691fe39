source flow/common.tcl
source $::env(ROUTED_REPAIR_HOOK)

# shift-mode hold on extracted wires, as in the shift stage before routing
set clock_tree_built 1
open_stage 5_2_route $shift_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_routing_layer_min-$routing_layer_max

unset_dont_use $hold_delay_cells
repair_on_routes $setup_margin $hold_margin
report_gated_hold
save_stage 5_3_shift

detailed_route -check_only -output_drc $build_dir/5_3_shift.check.rpt
check_route_markers $build_dir/5_3_shift.check.rpt
