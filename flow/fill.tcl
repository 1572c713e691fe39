source flow/common.tcl

set clock_tree_built 1
open_stage 5_3_shift

# Plain fillers only, in every flavour, since each gap takes the flavour of
# its neighbours: decap cells carry M1 that can break spacing to the wires
# that are already routed.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
check_placement -verbose

save_stage 5_4_fill
