source flow/common.tcl
source flow/harness_ports.tcl

# one corner and one mode a session
set kit_corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set corners [dict get {SS slow FF fast} $kit_corner]
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
set notes $::env(VIEWS_NOTES)
set model_name [expr {$mode eq "func" ? "${design_top}_$kit_corner" : "${design_top}_${mode}_$kit_corner"}]
file mkdir $check_dir

set_thread_count $::env(VIEWS_THREADS)
read_libraries
read_liberty $views_dir/$model_name.lib

# parent netlist: the model as one cell, each of its pins on a port
set buses {}
set ports {}
foreach pin [get_lib_pins $model_name/$design_top/*] {
  if {[$pin is_bus]} {
    continue
  }
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set ports $bus $direction
  } else {
    dict set ports $name $direction
  }
}
set parent harness_$design_top
set instance u_$design_top
set netlist [open $check_dir/$parent.v w]
puts $netlist "module $parent ([join [dict keys $ports] {, }]);"
dict for {name direction} $ports {
  set range ""
  if {[dict exists $buses $name]} {
    set bits [lsort -integer [dict get $buses $name]]
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  puts $netlist "  $direction $range$name;"
}
puts $netlist "  $design_top $instance ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $check_dir/$parent.v
link_design $parent

# the parent's own clocks, with the block's figures
if {$mode eq "func"} {
  create_clock -name clk_f -period $parent_clk_f_period [get_ports clk_f]
  set_clock_uncertainty -setup 30 [get_clocks clk_f]
  create_clock -name clk_ring -period 10000 [get_ports clk_ring]
  set_clock_uncertainty -setup 300 [get_clocks clk_ring]
} else {
  create_clock -name clk_f -period 10000 [get_ports clk_f]
  set_clock_uncertainty -setup 300 [get_clocks clk_f]
}
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# the parent's derates, as sign-off asks of every level
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# neighbours: the block's drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {dsc_in_ready dsc_out_valid dsc_out_data* dsc_clk}]

# the parent's lines from the integration notes
set tx $instance
set main_clock [get_clocks clk_f]
set input [open $notes]
set lines [split [read $input] \n]
close $input
set start [lsearch -regexp $lines "^\\s+:name: parent-$mode\$"]
if {$start < 0} {
  error "$notes has no code block named parent-$mode"
}
set block {}
foreach line [lrange $lines $start+1 end] {
  if {$line ne "" && ![string match " *" $line]} {
    break
  }
  lappend block $line
}
puts "parent lines of $notes, mode $mode:\n[join $block \n]"
eval [join $block \n]

# external delays of the neighbours
# They count from the parent's clocks at their pins. The figures compared
# with the block's do not depend on them.
set clocked_inputs {}
set clocked_outputs {}
if {$mode eq "func"} {
  set interfaces [list \
    fc_clk {fc_valid fc_data* fc_sof fc_eof fc_bytes* fc_port* fc_err} fc_ready 750 \
    dsc_clk {dsc_in_valid dsc_in_data* dsc_out_ready} {dsc_in_ready dsc_out_valid dsc_out_data*} 2070 \
    clk_f ib_crd_inc* {ib_valid ib_sop ib_eop ib_bytes* ib_data* ib_up} 330 \
    clk_ring {ring_in_valid ring_in_data*} {ring_out_valid ring_out_data*} 5000]
} else {
  set interfaces [list clk_f \
    {clk_ring fc_valid fc_data* fc_sof fc_eof fc_bytes* fc_port* fc_err ib_crd_inc* dsc_in_valid dsc_in_data* dsc_out_ready
     ring_in_valid ring_in_data* rst_n rst_ring_n scan_in*} \
    {fc_ready ib_valid ib_sop ib_eop ib_bytes* ib_data* ib_up dsc_in_ready dsc_out_valid dsc_out_data* ring_out_valid
     ring_out_data* scan_out*} 5000]
}
foreach {clock inputs outputs budget} $interfaces {
  set_input_delay -clock $clock -max $budget [get_ports $inputs]
  set_input_delay -clock $clock -min 0 [get_ports $inputs]
  set_output_delay -clock $clock -max $budget [get_ports $outputs]
  set_output_delay -clock $clock -min 0 [get_ports $outputs]
}

report_port_timing $check_dir/model_${mode}_$kit_corner.txt $kit_corner $mode [get_ports *] \
  [dict create fc_clk fc_clk dsc_clk dsc_clk]
