# timing repair steps of laypnr's own

# Hold repair keeps slack in hand at ends that meet the margin narrowly
# unless -hold_missed_only is given. On this block that padded about 2,500
# ends that met the margin for every 40 that missed it.
proc repair_hold {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# laypnr's routed repair extracts, repairs, routes what it changed and takes
# back rounds that lose. OpenROAD has no such command.
proc repair_on_routes {setup_margin hold_margin} {
  global platform_dir routing_layer_min routing_layer_max
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -hold_args [list -hold_missed_only] \
    -route_args [list -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max]
}
