source flow/common.tcl

open_stage 2_2_macros

# Rows are cut around the macros with a halo, and every row gets a tap at
# both ends and at the tap distance, so short rows beside a macro have one.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

save_stage 2_3_taps
