source flow/common.tcl

open_stage 3_2_stitch
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_routing_layer_min-$routing_layer_max
estimate_parasitics -placement

# clock gates sized for their load
# A gate drives its cluster of flops directly, so it takes the size that
# the count of its flops asks for (settings), which keeps the leaf slew
# within the tree's.
set gate_cells [lmap {most master} $clock_gate_sizes {set master}]
unset_dont_use $gate_cells
set sized {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![is_spare $inst]} {
    set count [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    foreach {most master} $clock_gate_sizes {
      if {$count <= $most} {
        break
      }
    }
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [$inst getName] $master
    }
    dict incr sized $master
  }
}
set_dont_use $gate_cells
puts "repair: clock gates by size: $sized"
estimate_parasitics -placement

# every port that switches gets a buffer beside its pin
buffer_ports -inputs -outputs

repair_design
repair_setup $setup_margin

report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_3_repair
