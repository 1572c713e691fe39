source flow/common.tcl

open_stage 3_3_repair

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage 3_4_detail
