# the 1,168.75 MHz grade

# design
set design_sdc constraints/fast/fcib_tx.sdc
set mode_sdc {func constraints/fast/func.sdc shift constraints/shift.sdc}

# libraries
# Logic and flops stay LVT and the clock path SLVT. SLVT logic is freed for
# setup repair alone, on the paths that miss at the slow corner.
set setup_lib_groups {AO INVBUF OA SIMPLE}

# clock tree
# Routing puts the clk_f tree later against the divided trees than the
# placement estimate that aims it: in r17 its mean came 24 ps after clk_q's
# and its last register 17 ps over the 350 ps insertion target. It is aimed
# 15 ps ahead, about one delay buffer.
set clock_tree_lead {clk_f 15 clk_h 0 clk_q 0}

# views
set parent_clk_f_period 855.615
