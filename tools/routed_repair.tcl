# timing repair on routed wires
# laypnr's own step extracts, repairs, routes what it changed and takes
# back rounds that lose. OpenROAD has no such command.
proc repair_on_routes {setup_margin hold_margin} {
  global platform_dir routing_layer_min routing_layer_max
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max]
}
