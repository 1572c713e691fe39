# periods
# A speed grade's own SDC sets the three core clock periods (ps) and the
# scan ports' budget before it sources this file.
if {![info exists clk_f_period]} {
  set clk_f_period 941.176
  set clk_h_period 1882.353
  set clk_q_period 3764.706
  set scan_port_delay 470
}

# clk_f
create_clock -name clk_f -period $clk_f_period [get_ports clk_f]
set_clock_uncertainty -setup 30 [get_clocks clk_f]
set_clock_uncertainty -hold 8 [get_clocks clk_f]

# clk_h and clk_q
# Both are defined on the output of their test bypass mux, so that the clock
# tree starts at one fixed pin in either mode. With test_mode free the flow
# takes the divider flops' clock pins for their source, so that their
# latency follows the divider alone and not the bypass as well; clk_f
# itself still reaches every register through the bypass. Sign-off holds
# test_mode and takes the pin, since its timer does not finish with a
# register's clock pin as the source. Before synthesis the flops have no
# pins yet.
set h_source [get_ports clk_f]
set q_source [get_ports clk_f]
if {[info exists divider_as_source] && $divider_as_source} {
  set h_divider [get_pins -quiet {u_clkrst.h_n$*/CLK}]
  set q_divider [get_pins -quiet {u_clkrst.q_n$*/CLK}]
  if {[llength $h_divider] && [llength $q_divider]} {
    set h_source $h_divider
    set q_source $q_divider
  }
}
create_generated_clock -name clk_h -source $h_source -divide_by 2 [get_pins u_clkrst.u_clk_h_mux.u_cell/Y]
create_generated_clock -name clk_q -source $q_source -divide_by 4 [get_pins u_clkrst.u_clk_q_mux.u_cell/Y]
set_clock_uncertainty -setup 55 [get_clocks clk_h]
set_clock_uncertainty -setup 110 [get_clocks clk_q]
set_clock_uncertainty -hold 8 [get_clocks {clk_h clk_q}]

# forwarded clocks
create_generated_clock -name clk_h_fwd -source $h_source -divide_by 2 [get_ports fc_clk]
create_generated_clock -name clk_q_fwd -source $q_source -divide_by 4 [get_ports dsc_clk]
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
