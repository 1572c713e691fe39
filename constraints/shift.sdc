# scan shift
# The clk_f pin runs at 100 MHz and clocks every register through the test
# bypass muxes, so it is the only clock. The forwarded clocks carry it too.
create_clock -name clk_f -period 10000 [get_ports clk_f]
create_generated_clock -name clk_h_fwd -source [get_ports clk_f] -divide_by 1 [get_ports fc_clk]
create_generated_clock -name clk_q_fwd -source [get_ports clk_f] -divide_by 1 [get_ports dsc_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: the clk_f pin clocks every register through the bypasses
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes its SI input
set_case_analysis 1 [get_ports scan_en]

source constraints/derate.sdc

set shift_inputs [get_ports {clk_ring fc_valid fc_data* fc_sof fc_eof fc_bytes* fc_port* fc_err ib_crd_inc* dsc_in_valid dsc_in_data* dsc_out_ready ring_in_valid ring_in_data* rst_n rst_ring_n scan_in*}]
set shift_outputs [get_ports {fc_ready ib_valid ib_sop ib_eop ib_bytes* ib_data* ib_up dsc_in_ready dsc_out_valid dsc_out_data* ring_out_valid ring_out_data* scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {dsc_in_ready dsc_out_valid dsc_out_data* dsc_clk}]

# every port gets half the shift period
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk_f]
set_input_delay {*}$shift_clock -max 5000 $shift_inputs
set_input_delay {*}$shift_clock -min 0 $shift_inputs
set_output_delay {*}$shift_clock -max 5000 $shift_outputs
set_output_delay {*}$shift_clock -min 0 $shift_outputs
