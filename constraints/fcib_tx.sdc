# The flow times both modes in one session: test_mode and scan_en are left
# free, so that hold is repaired on functional and shift paths alike.
source constraints/clocks.sdc
source constraints/derate.sdc
source constraints/reset.sdc
source constraints/test.sdc
source constraints/fc.sdc
source constraints/ib.sdc
source constraints/dsc.sdc
source constraints/ring.sdc
