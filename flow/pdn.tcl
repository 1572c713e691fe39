source flow/common.tcl

open_stage 2_3_taps

set_voltage_domain -power VDD -ground VSS

# core grid
# Rails on M1 and M2 feed M5 and M6 straps. M7 to M9 carry the supply from
# the parent, which joins the block on its M8 and M9 straps.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.544 -pitch $top_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing 1.6 -pitch $top_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing 1.6 -pitch $top_strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V7 cuts need 45 nm of spacing, more than the array's default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
# V8 cuts likewise, or the merged layout fails its wire checks
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The memories have supply pins on M4 across their whole width. A finer M5
# mesh over each one joins them to the core's M6 straps, so that the
# narrow ones get straps of both nets.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_pdn
