set dsc_inputs [get_ports {dsc_in_valid dsc_in_data* dsc_out_ready}]
set dsc_outputs [get_ports {dsc_in_ready dsc_out_valid dsc_out_data*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $dsc_inputs
set_load 10 [get_ports {dsc_in_ready dsc_out_valid dsc_out_data* dsc_clk}]

set_input_delay -clock clk_q_fwd -max 2070 $dsc_inputs
set_input_delay -clock clk_q_fwd -min 0 $dsc_inputs
set_output_delay -clock clk_q_fwd -max 2070 $dsc_outputs
set_output_delay -clock clk_q_fwd -min 0 $dsc_outputs
