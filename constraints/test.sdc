set test_inputs [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {test_mode scan_en scan_in*}]
set_load 5 $test_outputs

# Outside shift the scan ports get half the clk_f period, the share that
# they have of the 100 MHz period in shift, so the flow builds the scan_en
# tree and repairs shift hold at the functional clock. test_mode is static
# and gets no delay: it only selects the clock and reset bypasses.
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival clk_f]
set_input_delay {*}$test_clock -max $scan_port_delay $test_inputs
set_input_delay {*}$test_clock -min 0 $test_inputs
set_output_delay {*}$test_clock -max $scan_port_delay $test_outputs
set_output_delay {*}$test_clock -min 0 $test_outputs
