# the 1,168.75 MHz grade

# design
set design_sdc constraints/fast/fcib_tx.sdc
set mode_sdc {func constraints/fast/func.sdc shift constraints/shift.sdc}

# libraries
# Logic and flops stay LVT and the clock path SLVT. SLVT logic is freed for
# setup repair alone, on the paths that miss at the slow corner.
set setup_lib_groups {AO INVBUF OA SIMPLE}

# views
set parent_clk_f_period 855.615
