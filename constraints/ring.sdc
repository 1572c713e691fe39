set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
set_load 5 $ring_outputs

source /opt/signoff/sdc.tcl
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# crossings between the ring and the core
# Every signal between clk_ring and the three core clocks passes a
# synchroniser, or is a word held stable under a handshake whose request
# and acknowledge pass one.
foreach {core_clock core_period} [list clk_f $clk_f_period clk_h $clk_h_period clk_q $clk_q_period] {
  # ring to core: settles within one period of the receiving core clock
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks $core_clock]
  # ring to core: no hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks $core_clock]
  # core to ring: settles within one clk_ring period
  set_max_delay -ignore_clock_latency 10000 -from [get_clocks $core_clock] -to [get_clocks clk_ring]
  # core to ring: no hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks clk_ring]
}
