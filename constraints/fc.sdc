set fc_inputs [get_ports {fc_valid fc_data* fc_sof fc_eof fc_bytes* fc_port* fc_err}]
set fc_outputs [get_ports fc_ready]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $fc_inputs
set_load 5 [get_ports {fc_ready fc_clk}]

set_input_delay -clock clk_h_fwd -max 750 $fc_inputs
set_input_delay -clock clk_h_fwd -min 0 $fc_inputs
set_output_delay -clock clk_h_fwd -max 750 $fc_outputs
set_output_delay -clock clk_h_fwd -min 0 $fc_outputs
