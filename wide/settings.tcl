# the derivative with wide payload memories

# design
set design_sdc constraints/wide/fcib_tx.sdc
set mode_sdc {func constraints/wide/func.sdc shift constraints/wide/shift.sdc}
set shift_sdc constraints/wide/shift.sdc
set macro_masters {fakeram7_256x256 fakeram_256x64 fakeram7_256x34 fakeregfile_64x64}

# macro placement
# Each payload bank is one fakeram7_256x256 with all of its pins on one
# 84 um edge. Banks 0 and 1 stand on the north edge of the west leg and
# banks 2 and 3 on its south edge, each pair with its pin edges facing
# across a register band that opens towards the middle of the leg. The
# south pair's east edge with its halo stays west of the south pin row,
# which starts with clk_f at x = 109.87 um (DR-25).
set payload_plan wide
set wide_left {north 22.0 south 22.0}
set wide_band {north 26.0 south 19.0}
set wide_mouth_depth 6.0
set macro_count 10
set pin_clear_masters {fakeram7_256x256}

# spare cells
# No island stands in a wide memory's pin-escape area, the strip of this
# depth (um) in front of its pin edge.
set spare_clear_masters {fakeram7_256x256}
set spare_pin_clearance 5.0


# clock tree
# The fc_ input registers stand along the whole west edge, at the far end
# of the clk_h tree, while shift mode times their inputs against the mean
# clk_f arrival: in r20 they held 899 of the 3,410 hold buffers. They take
# a master of their own, whose clock pin the tree stage gives an insertion
# delay, so that the tree clocks them ahead of the rest of clk_h.
set early_port_registers {fc_* SDFHx1_ASAP7_75t_SL {SS 30 FF 20}}

# Routing puts the clk_f tree later than the placement estimate that aims
# it: in r21 its last register came 7.5 ps over the 350 ps insertion target.
# It is aimed 15 ps ahead, as in the grade.
set clock_tree_lead {clk_f 15 clk_h 0 clk_q 0}
