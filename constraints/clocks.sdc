# clk_f
create_clock -name clk_f -period 941.176 [get_ports clk_f]
set_clock_uncertainty -setup 30 [get_clocks clk_f]
set_clock_uncertainty -hold 8 [get_clocks clk_f]

# clk_h and clk_q
# Both are defined on the output of their test bypass mux, so that the clock
# tree starts at one fixed pin in either mode.
create_generated_clock -name clk_h -source [get_ports clk_f] -divide_by 2 [get_pins u_clkrst.u_clk_h_mux.u_cell/Y]
create_generated_clock -name clk_q -source [get_ports clk_f] -divide_by 4 [get_pins u_clkrst.u_clk_q_mux.u_cell/Y]
set_clock_uncertainty -setup 55 [get_clocks clk_h]
set_clock_uncertainty -setup 110 [get_clocks clk_q]
set_clock_uncertainty -hold 8 [get_clocks {clk_h clk_q}]

# forwarded clocks
create_generated_clock -name clk_h_fwd -source [get_ports clk_f] -divide_by 2 [get_ports fc_clk]
create_generated_clock -name clk_q_fwd -source [get_ports clk_f] -divide_by 4 [get_ports dsc_clk]
set_clock_uncertainty -setup 55 [get_clocks clk_h_fwd]
set_clock_uncertainty -setup 110 [get_clocks clk_q_fwd]
set_clock_uncertainty -hold 8 [get_clocks {clk_h_fwd clk_q_fwd}]

# clk_ring
# The ring registers are clocked from the output of their test bypass mux,
# where clk_ring is defined as a copy of the pin's clock, so that the clk_f
# pin behind the bypass does not clock them while test_mode is free.
create_clock -name clk_ring_pin -period 10000 [get_ports clk_ring]
create_generated_clock -name clk_ring -source [get_ports clk_ring] -divide_by 1 [get_pins u_ring_clk_mux.u_cell/Y]
set_clock_uncertainty -setup 300 [get_clocks {clk_ring_pin clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_ring_pin clk_ring}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
