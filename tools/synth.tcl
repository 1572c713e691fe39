source flow/settings.tcl

set netlist $::env(SYNTH_NETLIST)
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# slow corner: logic and flops in one flavour, plus the clock cells that the
# RTL names and the ports' driving cell, with the memories last because the
# first library sets the units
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

# registers keep their names and stored values, for the equivalence and
# register checks against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $design_top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff -read_dir constraints $design_sdc

# clock gates stay as written, also one that is always enabled
set clock_gates [get_cells -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize
report_results
report_cell_usage > [file rootname $netlist].cells.txt
write_netlist $netlist
