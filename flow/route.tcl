source flow/common.tcl
source $::env(ROUTED_REPAIR_HOOK)

set clock_tree_built 1
open_stage 5_1_grt
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_routing_layer_min-$routing_layer_max

detailed_route -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
  -output_drc $build_dir/5_2_route.drc.rpt -verbose 1
if {$routed_insertion_target > 0 || $divider_balance_step > 0} {
  source flow/tree_balance.tcl
}

# registers that launch short hold paths
# A scan register that launches a hold path short of the margin takes the
# twin of its cell in the hold-launch flavour, whose later clock to output
# (about 7 ps at FF against LVT) meets many such hops without a delay cell.
# The twin has the same footprint and pins, so the wires stay. Registers
# short of the setup slack keep their cells, and the repair below meets the
# rest.
if {$hold_launch_setup_slack > 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_2_launch.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_launch.spef
  }
  set block [ord::get_db_block]
  set suffix _ASAP7_75t_$hold_launch_flavour
  set starts {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set inst [$block findInst [get_full_name [get_cells -of [get_property $end startpoint]]]]
    if {$inst ne "NULL" && ![is_spare $inst] && [regexp {^SDFH\w+_ASAP7_75t_S?L$} [[$inst getMaster] getName]]} {
      dict set starts [$inst getName] $inst
    }
  }
  set swapped {}
  set kept 0
  dict for {name inst} $starts {
    set slacks [lmap pin [get_pins -of [get_cells $name]] {
      expr {[get_name $pin] eq "CLK" ? [continue] : [get_property $pin slack_max]}
    }]
    set slack [tcl::mathfunc::min {*}$slacks]
    if {$slack < $hold_launch_setup_slack} {
      incr kept
    } else {
      lappend swapped $inst
    }
  }
  foreach inst $swapped {
    regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] $suffix twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  puts "route: [llength $swapped] registers that launch short hold paths took $suffix, $kept kept for setup"
}

# repair on extracted wires
# The estimates before routing put the fc_ registers' clock about 20 ps
# early against extraction, which left shift-mode hold into them a few ps
# short.
unset_dont_use $hold_delay_cells
repair_on_routes $setup_margin $hold_margin
save_stage 5_2_route

detailed_route -check_only -output_drc $build_dir/5_2_route.check.rpt
check_route_markers $build_dir/5_2_route.check.rpt
