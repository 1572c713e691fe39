source flow/common.tcl

set clock_tree_built 1
open_stage 5_1_grt
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_routing_layer_min-$routing_layer_max

detailed_route -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
  -output_drc $build_dir/5_2_route.drc.rpt -verbose 1

# repair on extracted wires
# The estimates before routing put the fc_ registers' clock about 20 ps
# early against extraction, which left shift-mode hold into them a few ps
# short. This repair reroutes what it changes and takes back bad rounds.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max]
save_stage 5_2_route

# The router's markers, counted afresh, and opens or loops in the wiring.
# The stage is saved first so that a failed route can be looked at.
detailed_route -check_only -output_drc $build_dir/5_2_route.check.rpt
set report [open $build_dir/5_2_route.check.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
set faults [check_wiring]
puts "route: $markers router markers, $faults wiring faults"
if {$markers || $faults} {
  error "routing left $markers markers and $faults wiring faults"
}
