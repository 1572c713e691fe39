source flow/common.tcl

open_stage 3_2_stitch
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_routing_layer_min-$routing_layer_max
estimate_parasitics -placement

# every port that switches gets a buffer beside its pin
buffer_ports -inputs -outputs

repair_design
repair_timing -setup -setup_margin $setup_margin

report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_3_repair
