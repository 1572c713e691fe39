# Revision B's flow constraints: release 1.2's, with scan_en timed as the
# grade times it.
source constraints/fcib_tx.sdc

# scan_en changes only between shift and capture, while clk_f runs at the
# 100 MHz shift clock, and sign-off holds it by case analysis in both modes.
# The flow gives it the shift budget, half the 100 MHz period, so that repair
# builds no buffers for a func-mode budget that no mode has.
set_input_delay {*}[at_mean_arrival clk_f] -max 5000 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
