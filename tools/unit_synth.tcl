source flow/settings.tcl

# one unit on its own: module, clock port, period and setup uncertainty in ps
lassign $argv unit_top unit_clock unit_period unit_uncertainty
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# the libraries and register settings of synth.tcl
foreach use {logic clock port_driver} {
  set flavour [set ${use}_flavour]VT
  foreach group [set ${use}_lib_groups] {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner_slow}_nldm_*.lib*]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_lef $platform_dir/lef/$tech_lef
foreach lef $cell_lefs {
  read_lef $platform_dir/lef/$lef
}
set_dont_use $synth_dont_use
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the engine's own default of NUM_QP is 64, the top's 32
set parameters {}
if {$unit_top eq "fcib_xqe"} {
  set parameters {-parameter NUM_QP=32}
}
read_rtl -top $unit_top {*}$parameters {*}$::env(SYNTH_RTL)

create_clock -name $unit_clock -period $unit_period [get_ports $unit_clock]
set_clock_uncertainty -setup $unit_uncertainty [get_clocks $unit_clock]

synthesize
report_results
write_netlist $::env(SYNTH_NETLIST)
