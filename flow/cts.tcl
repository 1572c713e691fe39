source flow/common.tcl

# memory views with an insertion delay
# The tree builder balances each sink with the clock tree path that its
# Liberty view gives. Run-time copies of the memory views give the clock
# pins 90 ps, so that every memory is clocked ahead of its input flops and
# their 50 ps of hold is met by skew rather than by delay cells. Timing is
# unchanged, and every later stage reads the kit's views again.
set macro_insertion 0.090
set macro_lib_dir $build_dir/lib
file mkdir $macro_lib_dir
foreach master $macro_masters {
  set source [open $platform_dir/lib/NLDM/$master.lib]
  set text [read $source]
  close $source
  set insertion ""
  foreach type {max_clock_tree_path min_clock_tree_path} {
    append insertion "        timing() {\n          timing_type : $type ;\n          timing_sense : positive_unate ;\n"
    append insertion "          cell_rise(scalar) { values (\"$macro_insertion\") ; }\n"
    append insertion "          cell_fall(scalar) { values (\"$macro_insertion\") ; }\n        }\n"
  }
  set count [regsub -all {(pin\([rw]?clk\)\s*\{[^\}]*?min_period\s*:\s*[0-9.]+\s*;\n)} $text "\\1$insertion" text]
  if {!$count} {
    error "no clock pin found in the view of $master"
  }
  set copy [open $macro_lib_dir/$master.lib w]
  puts -nonewline $copy $text
  close $copy
}

# clock gates with an insertion delay
# A gate's clock pin is a sink of the tree, and its flops hang behind it.
# Run-time copies of the clock cells' views give each gate's clock pin the
# delay from it to its flops, so that the tree clocks the gate that much
# ahead of the other leaves' flops and the gated flops come out level with
# them: the gate stands in for a leaf buffer.
set clock_lib_dir $build_dir/lib
foreach corner $corners {
  set kit_corner [set corner_$corner]
  set file [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[flavour_tag $clock_flavour]_${kit_corner}_nldm_*.lib*]] 0]
  set source [open $file]
  set text [read $source]
  close $source
  set insertion [dict get $clock_gate_insertion $kit_corner]
  set parts [split [string map [list "\n  cell (" "\x01"] $text] "\x01"]
  set count 0
  for {set index 1} {$index < [llength $parts]} {incr index} {
    set part [lindex $parts $index]
    if {[regexp {^(ICG\w+)\)} $part -> cell] && [dict exists $insertion $cell]} {
      set delay [dict get $insertion $cell]
      set paths ""
      foreach type {max_clock_tree_path min_clock_tree_path} {
        append paths "\n      timing() {\n        timing_type : $type ;\n        timing_sense : positive_unate ;\n"
        append paths "        cell_rise(scalar) { values (\"$delay\") ; }\n        cell_fall(scalar) { values (\"$delay\") ; }\n      }"
      }
      if {![regsub {(pin \(CLK\) \{)} $part "\\1$paths" part]} {
        error "no clock pin in the view of $cell"
      }
      lset parts $index $part
      incr count
    }
  }
  if {$count != [dict size $insertion]} {
    error "$count of [dict size $insertion] clock gates found in [file tail $file]"
  }
  # the master of the port registers that the settings clock early
  if {[llength $early_port_registers]} {
    lassign $early_port_registers ports master delays
    set delay [dict get $delays $kit_corner]
    set index [lsearch -glob $parts "$master)*"]
    if {$index < 1} {
      error "no $master in [file tail $file]"
    }
    set paths ""
    foreach type {max_clock_tree_path min_clock_tree_path} {
      append paths "\n      timing() {\n        timing_type : $type ;\n        timing_sense : positive_unate ;\n"
      append paths "        cell_rise(scalar) { values (\"$delay\") ; }\n        cell_fall(scalar) { values (\"$delay\") ; }\n      }"
    }
    set part [lindex $parts $index]
    if {![regsub {(pin \(CLK\) \{)} $part "\\1$paths" part]} {
      error "no clock pin in the view of $master"
    }
    lset parts $index $part
  }
  set copy [open $clock_lib_dir/[file tail $file] w]
  puts -nonewline $copy [join $parts "\n  cell ("]
  close $copy
}

open_stage 3_4_detail
set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_routing_layer_min-$routing_layer_max

# Midpoint of the early and late arrival of a clock's rising edge at a pin,
# as sign-off takes it for port budgets.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# mean over the pins that the clock reaches in the current mode
proc mean_arrival {pins clock scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    if {![catch {clock_arrival $pin $clock $scene} arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "$clock reaches none of the [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# every n-th register clock pin of a clock, at most about 400
proc register_sample {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match {fake*} [get_property [get_cells -of $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  set step [expr {max(1, [llength $pins] / 400)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [lindex $pins $index]
  }
  return $sample
}

proc location_um {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A chain of count buffers named NAME_*, spread from the driver of the
# load pins' net towards the first load pin, ahead of those pins.
proc build_chain {name loads count cell} {
  global block
  set first [$block findITerm [get_full_name [lindex $loads 0]]]
  set driver [[$first getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    lassign [location_um [lindex [[lindex [[$first getNet] getBTerms] 0] getBPins] 0]] x0 y0
  } else {
    lassign [location_um [$driver getInst]] x0 y0
  }
  lassign [location_um [$first getInst]] x1 y1
  for {set index $count} {$index >= 1} {incr index -1} {
    set share [expr {double($index) / ($count + 1)}]
    set location [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name $name -net_name $name -load_pins_on_diff_nets]
    set loads [get_pins [get_full_name $buffer]/A]
  }
}

proc remove_chain {name} {
  global block
  foreach inst [$block getInsts] {
    if {[string match ${name}* [$inst getName]]} {
      set input [[$inst findITerm A] getNet]
      set output [$inst findITerm Y]
      set loads [lmap iterm [[$output getNet] getITerms] {expr {$iterm ne $output ? $iterm : [continue]}}]
      set net [$output getNet]
      odb::dbInst_destroy $inst
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $net
    }
  }
}

# Tries longer and longer chains ahead of the loads and keeps the one whose
# measure comes closest to the target, stopping once it passes it.
proc tune_chain {name loads cell target measure {shortest 0} {longest 24}} {
  set best {}
  for {set count $shortest} {$count <= $longest} {incr count} {
    remove_chain $name
    build_chain $name $loads $count $cell
    estimate_parasitics -placement
    set miss [expr {[uplevel #0 $measure] - $target}]
    if {![llength $best] || abs($miss) < abs([lindex $best 1])} {
      set best [list $count $miss]
    }
    if {$miss > 0} {
      break
    }
  }
  remove_chain $name
  build_chain $name $loads [lindex $best 0] $cell
  global block
  foreach inst [$block getInsts] {
    if {[string match ${name}* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  estimate_parasitics -placement
  return [lindex $best 0]
}

# early port registers
# The input registers of the ports that the settings name take a master of
# their own, whose view above gives its clock pin an insertion delay, so
# that the tree clocks them that much ahead of the rest of their tree.
if {[llength $early_port_registers]} {
  lassign $early_port_registers ports master delays
  set inputs [get_ports -filter "direction == input" $ports]
  set swapped 0
  foreach pin [get_pins -quiet [get_fanout -from $inputs -endpoints_only]] {
    set cell [get_cells -of $pin]
    if {[get_name $pin] eq "D" && [string match {SDFH*} [get_property $cell ref_name]]} {
      set inst [$block findInst [get_full_name $cell]]
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr swapped
      }
    }
  }
  puts "cts: $swapped input registers of $ports clocked ahead as $master"
}

# divided clocks' muxes beside their dividers
# Each mux is the root of a divided tree and is driven by its divider flop.
# Placement can draw a mux toward its tree's sinks, and the divider's weak
# output then drives the long wire: 37 um there put clk_q 32 ps later and
# clk_f, which follows the latest tree, 47 ps later. A mux farther than
# divided_clock_mux_reach from its divider goes back beside it.
set moved 0
foreach {mux divider} {u_clkrst.u_clk_h_mux.u_cell u_clkrst.h_n$* u_clkrst.u_clk_h_fwd_mux.u_cell u_clkrst.h_n$*
                       u_clkrst.u_clk_q_mux.u_cell u_clkrst.q_n$* u_clkrst.u_clk_q_fwd_mux.u_cell u_clkrst.q_n$*} {
  set mux_inst [$block findInst $mux]
  set divider_inst [$block findInst [get_full_name [get_cells $divider]]]
  lassign [$mux_inst getLocation] mux_x mux_y
  lassign [$divider_inst getLocation] divider_x divider_y
  set distance [expr {(abs($mux_x - $divider_x) + abs($mux_y - $divider_y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > $divided_clock_mux_reach} {
    $mux_inst setLocation $divider_x $divider_y
    $mux_inst setPlacementStatus PLACED
    incr moved
    puts [format "cts: %s moved to its divider from %.1f um" $mux $distance]
  }
}
if {$moved} {
  detailed_placement
  check_placement -verbose
}

# trees
# Each bypass mux output is the root of a tree of its own. The SLVT
# buffers are barred for logic, so they are freed for this stage alone.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set root_nets [list [get_full_name [get_nets -of [get_ports clk_f]]]]
foreach pin {u_clkrst.u_clk_h_mux.u_cell/Y u_clkrst.u_clk_q_mux.u_cell/Y u_ring_clk_mux.u_cell/Y} {
  lappend root_nets [get_full_name [get_nets -of [get_pins $pin]]]
}
unset_dont_use $clock_buffers
clock_tree_synthesis -clk_nets $root_nets -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew 30 -max_slew 50 {*}$clock_tree_options

# divider and bypass muxes at the root
# The builder takes these for sinks and puts them on leaves. They go back
# to the clk_f pin, so that the divided trees start where the clk_f tree
# does.
set root_net [[$block findBTerm clk_f] getNet]
foreach pattern {u_clkrst.h_n$*/CLK u_clkrst.q_n$*/CLK u_clkrst.u_clk_*_mux.u_cell/B1 u_ring_clk_mux.u_cell/B1} {
  foreach pin [get_pins $pattern] {
    set iterm [$block findITerm [get_full_name $pin]]
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $root_net
    $inst setDoNotTouch $kept
  }
}
# The divider flops get a clock buffer of their own: sign-off wants a tree
# between a clock pin and every register. It stands beside the clk_f pin
# and drives the wire to the dividers, so that the pin's net stays short.
# The block's model lumps that net into the pin's capacitance, and a long
# wire there made the model's clocks up to 2.5 ps later than the block's.
set divider_clocks [get_pins {u_clkrst.h_n$*/CLK u_clkrst.q_n$*/CLK}]
set dividers [lmap pin $divider_clocks {[$block findITerm [get_full_name $pin]] getInst}]
foreach inst $dividers {
  $inst setDoNotTouch 0
}
lassign [location_um [lindex [[$block findBTerm clk_f] getBPins] 0]] x y
set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $divider_clocks -location [list $x $y] \
  -buffer_name divider_clock -net_name divider_clock]
[$block findInst [get_full_name $buffer]] setDoNotTouch 1
foreach inst $dividers {
  $inst setDoNotTouch 1
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock gates sized for their wire load
# Repair sized each gate by its flop count. Where the flops of a slice lie
# far apart, their wire asks for more: with the tree in place, a gate whose
# farthest flop sees more than the target slew at the slow corner takes
# the next size up until it meets it (settings). A larger gate is faster
# on the same load, so it comes nearer the insertion delay that the tree
# builder took for it.
proc gate_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

unset_dont_use $clock_gate_upsizes
set upsized {}
set worst {0.0 none none}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] || [is_spare $inst]} {
    continue
  }
  set step [lsearch $clock_gate_upsizes $master]
  if {$step < 0} {
    error "clock gate [$inst getName] is a $master, which is not in clock_gate_upsizes"
  }
  set before $master
  while {[gate_load_slew $inst] > $clock_gate_slew && $step < [llength $clock_gate_upsizes] - 1} {
    incr step
    set master [lindex $clock_gate_upsizes $step]
    replace_cell [$inst getName] $master
  }
  if {$master ne $before} {
    dict incr upsized "$before>$master"
  }
  set slew [gate_load_slew $inst]
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew [$inst getName] $master]
  }
}
set_dont_use $clock_gate_upsizes
estimate_parasitics -placement
puts "cts: clock gates sized up for slew: [expr {[dict size $upsized] ? $upsized : {none}}]"
puts [format "cts: worst gate load slew %.1f ps at the slow corner (target %.1f) at %s, %s" \
  [lindex $worst 0] $clock_gate_slew {*}[lrange $worst 1 2]]

# gate loads split
# A gate whose load slew stays over clock_gate_split_slew at its largest
# size drives the farther half of its flops through a clock buffer at their
# centre. On release 1.2's change one gate of u_ing's records kept 155 ps at
# the slow corner, and its flops 82.7 ps at TT against sign-off's 60 ps.
set split_gates {}
if {$clock_gate_split_slew > 0} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![is_spare $inst] &&
        [gate_load_slew $inst] > $clock_gate_split_slew} {
      lappend split_gates $inst
    }
  }
}
if {[llength $split_gates]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst $split_gates {
    set before [gate_load_slew $inst]
    lassign [$inst getLocation] gate_x gate_y
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $x $y \
        [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]) / $dbu}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [lmap load $far {lindex $load 3}] \
      -location [list $x $y] -buffer_name clkbuf_gate_split -net_name clknet_gate_split
    estimate_parasitics -placement
    puts [format "cts: %s drives %d of its %d flops through a buffer, load slew %.1f ps before, %.1f after (slow)" \
      [$inst getName] [llength $far] [llength $loads] $before [gate_load_slew $inst]]
  }
}

# shift path as long as the divider
# In shift mode the divided trees take clk_f through the bypass input of
# their muxes. A chain ahead of those inputs matches the divider's clock to
# output at the fast corner, where hold is decided, so that both modes see
# the same skew between the trees, or bypass_lead ahead of it.
set bypass_inputs [get_pins {u_clkrst.u_clk_h_mux.u_cell/B1 u_clkrst.u_clk_q_mux.u_cell/B1 u_clkrst.u_clk_h_fwd_mux.u_cell/B1 u_clkrst.u_clk_q_fwd_mux.u_cell/B1}]
set divider_input [get_pins u_clkrst.u_clk_h_mux.u_cell/A1]
set bypass_input [get_pins u_clkrst.u_clk_h_mux.u_cell/B1]
set count [tune_chain bypass_delay $bypass_inputs BUFx4_ASAP7_75t_SL \
  [expr {[clock_arrival $divider_input clk_f fast] - $bypass_lead}] [list clock_arrival $bypass_input clk_f fast]]
set arrivals {}
foreach scene {fast slow} {
  lappend arrivals [clock_arrival $bypass_input clk_f $scene] [clock_arrival $divider_input clk_f $scene]
}
puts [format "cts: %d buffers ahead of the bypass inputs, %.1f ps against the divider's %.1f ps (fast), %.1f against %.1f (slow)" \
  $count {*}$arrivals]

# Arrivals below are read in functional mode, as sign-off reads them:
# with test_mode free the bypass path would pull every early arrival in.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# trees against each other
# The divided trees start one clock to output after the clk_f tree, and
# their depths differ. Each tree that comes early waits behind a chain
# ahead of its root buffer for the latest one.
set samples {}
set roots {}
foreach {clock root} {clk_f {} clk_h u_clkrst.u_clk_h_mux.u_cell/Y clk_q u_clkrst.u_clk_q_mux.u_cell/Y} {
  dict set samples $clock [register_sample $clock]
  dict set arrivals $clock [mean_arrival [dict get $samples $clock] $clock slow]
  set net [expr {$root eq "" ? $root_net : [$block findNet [get_full_name [get_nets -of [get_pins $root]]]]}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[string match BUF*_SL [[[$iterm getInst] getMaster] getName]] && ![[$iterm getInst] isDoNotTouch]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  dict set roots $clock $loads
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach clock {clk_f clk_h clk_q} {
  set count 0
  if {[dict get $arrivals $clock] < $latest - 10} {
    set count [tune_chain ${clock}_root_delay [dict get $roots $clock] BUFx4_ASAP7_75t_SL \
      [expr {$latest - [dict get $clock_tree_lead $clock]}] [list mean_arrival [dict get $samples $clock] $clock slow]]
  }
  puts [format "cts: %s tree %.1f ps at the slow corner, %d buffers ahead of its root for %.1f ps" \
    $clock [dict get $arrivals $clock] $count [expr {$latest - [dict get $clock_tree_lead $clock]}]]
}

# forwarded clocks
# fc_clk and dsc_clk leave through bypass muxes of their own. A chain of
# clock buffers between each mux and its port buffer brings the port to the
# mean arrival of the registers of its interface at the slow corner, plus
# the offset of the settings.
proc port_registers {patterns forwarded_port} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_full_name $port] eq $forwarded_port} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set pins {}
  if {[llength $inputs]} {
    foreach pin [get_pins -quiet [get_fanout -from $inputs -endpoints_only]] {
      lappend pins {*}[get_pins -quiet -of [get_cells -of $pin] -filter "name == CLK"]
    }
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_pins -quiet [get_fanin -to $outputs -startpoints_only]]
  }
  set clock_pins {}
  foreach pin $pins {
    if {[get_name $pin] eq "CLK" && [string match {SDF*} [get_property [get_cells -of $pin] ref_name]]} {
      lappend clock_pins [get_full_name $pin]
    }
  }
  return [get_pins [lsort -unique $clock_pins]]
}

foreach {port clock forwarded patterns} {fc_clk clk_h clk_h_fwd {fc_*} dsc_clk clk_q clk_q_fwd {dsc_*}} {
  set offset [dict get $forwarded_clock_offset $port]
  set registers [port_registers $patterns $port]
  set port_buffer [[[$block findBTerm $port] getNet] getFirstOutput]
  set loads [get_pins [[$port_buffer getInst] getName]/A]
  # a long way to the port needs a buffer every 110 um or so before any
  # added buffer can make it later
  lassign [location_um [$port_buffer getInst]] x0 y0
  lassign [location_um [[[[[$port_buffer getInst] findITerm A] getNet] getFirstOutput] getInst]] x1 y1
  set shortest [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / 110.0)}]
  set count [tune_chain ${port}_chain $loads BUFx12_ASAP7_75t_SL [expr {[mean_arrival $registers $clock slow] + $offset}] \
    [list clock_arrival [get_ports $port] $forwarded slow] $shortest]
  set report {}
  foreach scene {slow fast} {
    lappend report [clock_arrival [get_ports $port] $forwarded $scene] [mean_arrival $registers $clock $scene]
  }
  puts [format "cts: %s through %d buffers at %.1f ps against %.1f ps (slow), %.1f against %.1f (fast), %d registers" \
    $port $count {*}$report [llength $registers]]
}

# shift path of the ring tree
# In shift mode the ring registers take clk_f through the ring bypass mux.
# A chain ahead of its bypass input brings them 15 ps ahead of the clk_f
# registers at the fast corner: the flow cannot time these shift paths,
# and the crossings from the core into the ring have less to spare than
# those out of it.
set ring_mux_output [clock_arrival [get_pins u_ring_clk_mux.u_cell/Y] clk_ring fast]
set ring_tree [expr {[mean_arrival [register_sample clk_ring] clk_ring fast] - $ring_mux_output}]
set ring_mux [expr {$ring_mux_output - [clock_arrival [get_pins u_ring_clk_mux.u_cell/A1] clk_ring_pin fast]}]
set target [expr {[mean_arrival [dict get $samples clk_f] clk_f fast] - 15 - $ring_tree - $ring_mux}]
set count [tune_chain ring_bypass_delay [get_pins u_ring_clk_mux.u_cell/B1] BUFx4_ASAP7_75t_SL $target \
  {clock_arrival [get_pins u_ring_clk_mux.u_cell/B1] clk_f fast} 0 40]
puts [format "cts: %d buffers ahead of the ring bypass input, %.1f ps against %.1f ps (fast)" $count \
  [clock_arrival [get_pins u_ring_clk_mux.u_cell/B1] clk_f fast] $target]

if {$scan_reorder_after_tree} {
  source flow/scan_reorder.tcl
}

# report in functional mode
set_dont_use $clock_buffers
report_cts
foreach scene {slow fast} {
  foreach clock {clk_f clk_h clk_q clk_ring} {
    puts [format "cts: %s mean arrival %.1f ps (%s)" $clock [mean_arrival [register_sample $clock] $clock $scene] $scene]
  }
  report_clock_latency -scene $scene
  report_clock_skew -scene $scene
}
unset_case_analysis [get_ports test_mode]

save_stage 4_1_cts
