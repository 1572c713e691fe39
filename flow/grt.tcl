source flow/common.tcl

set clock_tree_built 1
open_stage 4_3_shift
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_routing_layer_min-$routing_layer_max
set_global_routing_layer_adjustment $routing_layer_min-$routing_layer_max 0.25

global_route -congestion_report_file $build_dir/5_1_grt.congestion.rpt -verbose

# ASAP7 has no antenna rules, so this only proves the count is zero
set antennas [check_antennas]
puts "grt: $antennas antenna violations"
if {$antennas} {
  error "antenna violations after global routing"
}

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# setup only
# Hold is repaired before global routing and on extracted wires, not here.
# The global-route estimate puts the clk_f and clk_h trees 9 to 10 ps late
# against clk_q, where placement and extraction agree within 2 ps, and the
# repair pads ends that meet the margin in that view. In r10 that gave most
# of the 2,656 hold buffers of this stage.
global_route -start_incremental
repair_design
if {$grt_setup_repair} {
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_1_grt
