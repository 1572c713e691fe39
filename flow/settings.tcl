# design
set design_top fcib_tx
set design_sdc constraints/fcib_tx.sdc
set mode_sdc {func constraints/func.sdc shift constraints/shift.sdc}
# the flow's shift stages
set shift_sdc constraints/shift.sdc
set build_dir build/fcib_tx
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tech_lef asap7_tech_1x_201209.lef
set cell_lefs {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef}
set macro_masters {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64}

# libraries
set logic_flavour L
set logic_lib_groups {AO INVBUF OA SIMPLE SEQ}
set clock_flavour SL
set clock_lib_groups {AO INVBUF SEQ}
set port_driver_flavour R
set port_driver_lib_groups {INVBUF}
set setup_flavour SL
set setup_lib_groups {}
# registers that launch short hold paths (route stage)
set hold_launch_flavour R
set hold_launch_lib_groups {}
set corners {slow fast}
set corner_slow SS
set corner_fast FF

# synthesis
# Flops are mapped to DFFHQN, which has a scan twin, and only the LVT
# flavour is used for logic. The SLVT clock cells are those that the RTL
# names, and RVT is read only for the ports' driving cell.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* *_ASAP7_75t_SL *_ASAP7_75t_R}
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICG* DHL* *_ASAP7_75t_SL *_ASAP7_75t_R}

# floorplan
# The notch keeps release 1.0's size and its ib_ pins their places from the
# northeast corner, so the outline shrinks from the west and south by whole
# periods of the pin tracks with the site and row grid: 1.728 um in x and
# 8.64 um in y (derived in the plan, Floorplan).
set die_width 249.534
set die_height 239.76
set notch_width 113.832
set notch_height 99.36
set core_margin 2.16
set utilisation_target 0.53
set utilisation_tolerance 0.05
set pin_layers_vertical_edge {M4 M6}
set pin_layers_horizontal_edge {M5 M7}

# macro placement
set payload_left 22.0
set macro_channel 10.0
set macro_row_halo 2.0
set macro_grid_halo 1.0
set channel_mouth_depth 6.0
# narrow: four fakeram_256x64 columns a bank (release 1.2)
set payload_plan narrow
set macro_count 22
# The floorplan check fails a pin inside the footprint or halo of a macro
# of these masters (DR-25).
set pin_clear_masters {}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 10.8
set m6_strap_width 0.288
set m6_strap_pitch 10.8
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set top_strap_width 1.6
set top_strap_pitch 21.6
set macro_strap_pitch 5.4

# scan
set scan_chain_count 16
set scan_band_height 10.0
# bands: every tree in bands of rows, the chains cut from one order
# fan: every chain starts beside the scan pins, see flow/stitch.tcl
set scan_chain_plan bands
# reorder each chain by clock leaf once the tree stands
set scan_reorder_after_tree 0
set scan_lockup_cell DLLx1_ASAP7_75t_L
set clock_path_flops {u_clkrst.h_n$* u_clkrst.q_n$*}

# not scanned: the reset synchronisers, the first stage of every other
# synchroniser, and the divider and reset sequencer of u_clkrst
set scan_skip {
  *u_rst*_sync.* {*_sync.stage\[0\]*}
  u_clkrst.h_n$* u_clkrst.q_n$* u_clkrst.resetting$* u_clkrst.stopped$* u_clkrst.waking$*
  u_clkrst.hold_line* u_clkrst.wake_line* u_clkrst.rst_?$*
}

# clock tree
# latest clk_f register arrival (ps, slow corner) that the clk_f root chain
# is cut back to on extracted wires; 0 leaves the chain as the tree stage
# built it
set routed_insertion_target 0
# delay of a buffer ahead of the divider flops (ps, slow corner), added on
# extracted wires while clk_f comes later than both divided trees by more
# than half of it; 0 adds none
set divider_balance_step 0

# further options of the tree builder
set clock_tree_options {}

# farthest a divided clock's mux may stand from its divider flop at the
# tree stage (um, sum of x and y); a mux beyond it is moved beside it
set divided_clock_mux_reach 5

# how far the bypass inputs of the divided clocks' muxes are aimed ahead of
# the dividers' clock to output at the fast corner (ps): the divided trees
# then come that much earlier against clk_f in shift mode than in func mode
set bypass_lead 0

# how far ahead of the latest tree each tree's mean arrival is aimed (ps)
set clock_tree_lead {clk_f 0 clk_h 0 clk_q 0}

# forwarded clocks
# Each forwarded clock's port is aimed this much (ps, slow corner) after the
# mean arrival of its interface's registers. fc_clk is set later: its 530
# input registers against one output then meet hold with their input buffer
# alone, where the derates on both clock paths would otherwise ask for delay
# cells on every input.
set forwarded_clock_offset {fc_clk 80 dsc_clk 0}

# Input registers of these ports take this master, whose clock pin the tree
# stage gives this insertion delay (ps by corner), so that they are clocked
# ahead of the rest of their tree: {ports master {SS delay FF delay}}.
set early_port_registers {}

# clock gates
# A gate drives up to the flop count given here at each size, which keeps
# its output slew near 45 ps at the slow corner with about 0.75 fF of pin
# and wire a flop (derived in the plan, Clock gates). The sizes are freed
# for the gates alone: repair, which sees the clocks as ideal before the
# tree, would take every gate to the largest one.
set clock_gate_sizes {5 ICGx1_ASAP7_75t_SL 10 ICGx2_ASAP7_75t_SL 16 ICGx3_ASAP7_75t_SL 21 ICGx4_ASAP7_75t_SL 1000 ICGx5_ASAP7_75t_SL}

# Once the tree is built, a gate whose farthest flop sees more than this
# slew at the slow corner (ps, placement estimate) takes the next size in
# this list. Sign-off judges clock slew at TT; on r11 its TT slew at a
# gate's flops was 0.58 of this estimate (plan, Clock gates).
set clock_gate_slew 65
# load slew of a gate at its largest size (ps, slow corner) above which the
# farther half of its flops hang on a buffer; about sign-off's 60 ps at TT
set clock_gate_split_slew 110
set clock_gate_upsizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}

# Delay from a gate's clock pin to its flops (ps), by size and corner, which
# the tree builder takes as the gate's insertion delay.
set clock_gate_insertion {
  SS {ICGx1_ASAP7_75t_SL 20 ICGx2_ASAP7_75t_SL 25 ICGx3_ASAP7_75t_SL 35 ICGx4_ASAP7_75t_SL 37 ICGx5_ASAP7_75t_SL 44}
  FF {ICGx1_ASAP7_75t_SL 12 ICGx2_ASAP7_75t_SL 14 ICGx3_ASAP7_75t_SL 20 ICGx4_ASAP7_75t_SL 22 ICGx5_ASAP7_75t_SL 26}
}

# spare cells
# Islands stand on a square grid over the standard-cell area, so that no
# cell is farther than 0.71 pitch from one. The mix and the pitch are
# derived in the plan (Spare cells). Each island ties every spare input to
# its own tie cell and leaves every output open.
set spare_prefix spare_
set spare_pitch 34.56
set spare_tie TIELOx1_ASAP7_75t_L
set spare_mix {
  dff DFFHQNx1_ASAP7_75t_L 2
  icg ICGx1_ASAP7_75t_SL 1
  nand2 NAND2x1_ASAP7_75t_L 1
  nor2 NOR2x1_ASAP7_75t_L 1
  ao21 AO21x1_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  and4 AND4x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  inv INVx1_ASAP7_75t_L 1
  buf BUFx2_ASAP7_75t_L 1
}
set spare_rows 2
# masters whose pin-escape areas hold no island, and their depth (um)
set spare_clear_masters {}
set spare_pin_clearance 0

# placement
set place_density 0.62
set routing_layer_min M2
set routing_layer_max M7
set clock_routing_layer_min M4

# timing repair
# The hold margin covers the gap between the flow's timing and sign-off's
# on the same endpoints, as derived in the plan (Hold margin).
set setup_margin 0
set hold_margin 9
# setup repair on global routes
set grt_setup_repair 1
# hold repair on placement estimates, in the timing and shift stages
set placement_hold_repair 1
# hold buffers that the setup repair adds on placement estimates
set setup_repair_keeps_hold 1
# setup slack (ps, slow corner) that a register must have at every pin to
# take the hold-launch flavour; 0 leaves every register as it is
set hold_launch_setup_slack 0

# delay cells for hold repair
# The stock pattern *xp* bars them with the weak cells, so they are freed
# again for hold repair alone.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# views
set parent_clk_f_period 941.176

# a speed grade's own settings over these
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
