source flow/common.tcl
source $::env(ROUTED_REPAIR_HOOK)

set clock_tree_built 1
open_stage 5_1_grt
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_routing_layer_min-$routing_layer_max

detailed_route -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
  -output_drc $build_dir/5_2_route.drc.rpt -verbose 1
if {$routed_insertion_target > 0 || $divider_balance_step > 0} {
  source flow/tree_balance.tcl
}

# repair on extracted wires
# The estimates before routing put the fc_ registers' clock about 20 ps
# early against extraction, which left shift-mode hold into them a few ps
# short.
unset_dont_use $hold_delay_cells
repair_on_routes $setup_margin $hold_margin
save_stage 5_2_route

detailed_route -check_only -output_drc $build_dir/5_2_route.check.rpt
check_route_markers $build_dir/5_2_route.check.rpt
