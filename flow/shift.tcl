source flow/common.tcl
source $::env(ROUTED_REPAIR_HOOK)

# shift-mode hold
# In shift the clk_f pin clocks every register through the bypasses, the
# ring's too, so the paths between clk_ring and the core clocks have a hold
# check there that the flow's own constraints leave out as unrelated. They
# are repaired here under the sign-off shift constraints, with the margin of
# every other path. Setup in shift has the 100 MHz period and is not at risk.
set clock_tree_built 1
open_stage 4_2_timing $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

if {$placement_hold_repair} {
  unset_dont_use $hold_delay_cells
  repair_hold $hold_margin
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_gated_hold
report_design_area

save_stage 4_3_shift
