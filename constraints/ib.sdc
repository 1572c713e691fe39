set ib_inputs [get_ports ib_crd_inc*]
set ib_outputs [get_ports {ib_valid ib_sop ib_eop ib_bytes* ib_data* ib_up}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ib_inputs
set_load 5 $ib_outputs

source /opt/signoff/sdc.tcl
set ib_clock [at_mean_arrival clk_f]
set_input_delay {*}$ib_clock -max 330 $ib_inputs
set_input_delay {*}$ib_clock -min 0 $ib_inputs
set_output_delay {*}$ib_clock -max 330 $ib_outputs
set_output_delay {*}$ib_clock -min 0 $ib_outputs
