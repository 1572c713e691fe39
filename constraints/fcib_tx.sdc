# The flow times both modes in one session: test_mode and scan_en are left
# free, so that hold is repaired on functional and shift paths alike. The
# shift stages add rst_n and the paths between clk_ring and the core, whose
# shift-mode hold only the shift constraints give.
set divider_as_source 1
source constraints/clocks.sdc
source constraints/derate.sdc
source constraints/reset.sdc
source constraints/test.sdc
source constraints/fc.sdc
source constraints/ib.sdc
source constraints/dsc.sdc
source constraints/ring.sdc

# Shift mode times every input against clk_f, from the registers' mean
# clock arrival, so the inputs get that minimum delay here as well.
set shift_clock [at_mean_arrival clk_f]
set_input_delay {*}$shift_clock -min 0 -add_delay [get_ports {fc_valid fc_data* fc_sof fc_eof fc_bytes* fc_port* fc_err ib_crd_inc* dsc_in_valid dsc_in_data* dsc_out_ready ring_in_valid ring_in_data*}]
