# the 1,168.75 MHz grade: clk_f at 11 times the 106.25 MHz reference
set clk_f_period 855.615
set clk_h_period 1711.23
set clk_q_period 3422.46

# scan ports outside shift: half the clk_f period, as 470 ps is of 941 ps
set scan_port_delay 428
