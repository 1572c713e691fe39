set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_f clk_ring rst_n rst_ring_n}]

# The reset pins are asynchronous. Each gets an arrival at its domain's
# clock so that its path is timed, and a bound in place of the clock
# relation.
set_input_delay -clock clk_f 0 [get_ports rst_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]

# rst_n reaches only its synchroniser, whose first stage must settle within
# one clk_f period
set_max_delay -ignore_clock_latency $clk_f_period -from [get_ports rst_n]
# no hold relation with an asynchronous pin
set_false_path -hold -from [get_ports rst_n]

# rst_ring_n likewise, within one clk_ring period
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_ring_n]
# no hold relation with an asynchronous pin
set_false_path -hold -from [get_ports rst_ring_n]
