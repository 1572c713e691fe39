source constraints/clocks.sdc

# functional mode: the clock and reset bypasses are off
set_case_analysis 0 [get_ports test_mode]
# functional mode: every scan flop takes its D input
set_case_analysis 0 [get_ports scan_en]

source constraints/derate.sdc
source constraints/reset.sdc
source constraints/test.sdc
source constraints/fc.sdc
source constraints/ib.sdc
source constraints/dsc.sdc
source constraints/ring.sdc
