source flow/common.tcl

set clock_tree_built 1
set base_db $::env(ECO_BASE_DB)
set eco_dir $::env(ECO_DIR)
set_thread_count $::env(FLOW_THREADS)
read_libraries
read_db $base_db
read_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_routing_layer_min-$routing_layer_max

# lookups in the base
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the base"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[instance $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return $net
}

# A register's QN holds the complement of its value.
proc inverted {register} {
  return [pin_net $register QN]
}

# the net that an input port's buffer drives
proc port_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "eco: port $port has [llength $loads] loads, not its one buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# the port behind a net, through buffers and inverters, if any
proc port_behind {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The ring's reset, as the ring node reads it: the output of the one cell
# that reads the rst_ring_n and test_mode ports and the ring reset
# synchroniser. It is 1 while the ring runs.
proc ring_running {} {
  set sync_output [inverted {u_ring.u_rst_ring_sync.stage\[1\]$_DFF_P_}]
  foreach iterm [$sync_output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inverter [[$iterm getInst] findITerm Y]
    if {$inverter eq "NULL"} {
      continue
    }
    foreach load [[$inverter getNet] getITerms] {
      set cell [$load getInst]
      set ports [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? [port_behind [$pin getNet]] : [continue]}}]
      if {"rst_ring_n" in $ports && "test_mode" in $ports} {
        return [[$cell findITerm Y] getNet]
      }
    }
  }
  error "eco: no cell joins rst_ring_n, test_mode and the ring reset synchroniser"
}

# own_push: the one net that both own entries' gate enables read, besides
# the write pointer
proc own_push {} {
  set drivers {}
  foreach entry {0 1} {
    set enable [pin_net "u_xqe.u_dsc_out.g_own_entry\\\[$entry\\\].u_cg_own_entry.g_slice\\\[0\\\].u_icg" ENA]
    set cell [[$enable getFirstOutput] getInst]
    lappend drivers [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : [continue]}}]
  }
  set common [lmap net [lindex $drivers 0] {expr {$net in [lindex $drivers 1] ? $net : [continue]}}]
  if {[llength $common] != 1} {
    error "eco: the own entries' enables share [llength $common] nets"
  }
  return [lindex $common 0]
}

# spares
# A spare is free while every input is still on its island's tie net.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_free {inst} {
  set tie [[[ord::get_db_block] findInst [regsub {_[a-z0-9]+$} [$inst getName] _tie]] findITerm L]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne [$tie getNet]} {
      return 0
    }
  }
  return 1
}

set free_spares {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && ![string match *_tie [$inst getName]] && [is_free $inst]} {
    regexp {_([a-z]+[0-9]*[a-z]*)[0-9]$} [$inst getName] -> kind
    dict lappend free_spares $kind $inst
  }
}

proc nearest_free {kind x y} {
  global free_spares
  set best ""
  set best_distance 0
  if {![dict exists $free_spares $kind]} {
    return {}
  }
  foreach inst [dict get $free_spares $kind] {
    lassign [location $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Each function names the spare kinds that can make it, with the pins that
# take each input; a pin left out stays on the tie.
set implementations {
  inv   {{inv {A 0}} {nand2 {A 0 B 0}} {nor2 {A 0 B 0}} {aoi21 {A1 0 A2 0 B 0}}}
  buf   {{buf {A 0}} {ao21 {A1 0 A2 0 B 0}}}
  and2  {{ao21 {A1 0 A2 1}} {and4 {A 0 B 1 C 0 D 1}}}
  and4  {{and4 {A 0 B 1 C 2 D 3}}}
  nor2  {{nor2 {A 0 B 1}} {aoi21 {A1 0 A2 0 B 1}}}
  nand2 {{nand2 {A 0 B 1}} {aoi21 {A1 0 A2 1}}}
  or2   {{ao21 {A1 0 A2 0 B 1}}}
  ao21  {{ao21 {A1 0 A2 1 B 2}}}
  icg   {{icg {CLK 0 ENA 1}}}
  dff   {{dff {CLK 0 D 1}}}
}
set spare_outputs {inv Y buf Y ao21 Y and4 Y nor2 Y nand2 Y aoi21 Y icg GCLK dff QN xor2 Y}

set nets {}
set touched {}
set used {}

proc touch {net} {
  global touched
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [location [$driver getInst]]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# One new term: the spare nearest to the term's inputs and loads that can
# make it, connected in place of its ties. The output goes to a new net,
# or takes over a register's D pin or every load of an existing net.
proc term {name function inputs {output new}} {
  global implementations spare_outputs nets used block free_spares
  set input_nets [lmap input $inputs {expr {[dict exists $nets $input] ? [dict get $nets $input] : $input}}]
  set points {}
  foreach net $input_nets {
    if {[$net getSigType] ne "CLOCK"} {
      lappend points [driver_location $net]
    }
  }
  lassign $output how target
  if {$how eq "d"} {
    lappend points [location [instance $target]]
  } elseif {$how eq "pin"} {
    lappend points [location [$target getInst]]
  } elseif {$how eq "loads"} {
    foreach load [[dict get $nets $target] getITerms] {
      if {[$load isInputSignal]} {
        lappend points [location [$load getInst]]
      }
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  set choice {}
  foreach implementation [dict get $implementations $function] {
    lassign $implementation kind pins
    lassign [nearest_free $kind $x $y] inst distance
    if {$inst ne "" && (![llength $choice] || $distance < [lindex $choice 2])} {
      set choice [list $kind $pins $distance $inst]
    }
  }
  if {![llength $choice]} {
    error "eco: no free spare makes $function for $name"
  }
  lassign $choice kind pins distance inst
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $inst]

  # spares and their ties are held against the flow's repairs, and free
  # again only while they are rewired
  set tie_net [[[$block findInst [regsub {_[a-z0-9]+$} [$inst getName] _tie]] findITerm L] getNet]
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  foreach {pin index} $pins {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [lindex $input_nets $index]
    touch [lindex $input_nets $index]
  }
  set output_pin [$inst findITerm [dict get $spare_outputs $kind]]
  switch $how {
    new {
      set net [odb::dbNet_create $block eco_$name]
    }
    d {
      set net [odb::dbNet_create $block eco_$name]
      set load [[instance $target] findITerm D]
      touch [$load getNet]
      $load disconnect
      $load connect $net
    }
    pin {
      set net [odb::dbNet_create $block eco_$name]
      set load_inst [$target getInst]
      set held [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      touch [$target getNet]
      $target disconnect
      $target connect $net
      $load_inst setDoNotTouch $held
    }
    loads {
      set net [odb::dbNet_create $block eco_$name]
      set old [dict get $nets $target]
      touch $old
      foreach load [$old getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          $load disconnect
          $load connect $net
        }
      }
    }
  }
  $output_pin connect $net
  $inst setDoNotTouch 1
  $tie_net setDoNotTouch 1
  touch $net
  dict set nets $name $net
  lassign [location $inst] sx sy
  lappend used [list $name $function [$inst getName] $kind [format %.1f [ord::dbu_to_microns [expr {round($distance)}]]] \
    [format %.1f [ord::dbu_to_microns $sx]] [format %.1f [ord::dbu_to_microns $sy]]]
  return $net
}

# base nets
set node u_ring.u_node
set address_n [lmap bit {0 1 2 3 4 5 6 7} {inverted "$node.serve_address\\\[$bit\\\]\$_DFF_P_"}]
dict set nets request_n [inverted "$node.serve_request\$_SDFF_PP0_"]
dict set nets write_n [inverted "$node.serve_write\$_DFF_P_"]
dict set nets pending_n [inverted "$node.config_pending\$_DFFE_PP_"]
dict set nets open_n [inverted "$node.config_request\$_DFFE_PP_"]
dict set nets ack_n [inverted "$node.u_config_ack_sync.stage\\\[1\\\]\$_DFF_P_"]
dict set nets running [ring_running]
dict set nets data0 [port_input {ring_in_data[0]}]
dict set nets ring_clock [pin_net "$node.control_enable\$_DFFE_PP_" CLK]
dict set nets hold_clock [pin_net "$node.config_hold_enable\$_DFFE_PP_" CLK]
dict set nets engine_reset_n [inverted {u_clkrst.rst_q$_DFFE_PP_}]
dict set nets config_clock [pin_net {u_ring.u_engine.u_cg_cfg.g_slice\[0\].u_icg} GCLK]
dict set nets own_push [own_push]
foreach bit {0 1 2 3} {
  dict set nets code${bit}_n [inverted "u_xqe.frame_code\\\[$bit\\\]\$_DFFE_PP_"]
}
foreach bit {0 1} {
  dict set nets class${bit}_n [inverted "u_xqe.op_class\\\[$bit\\\]\$_DFFE_PP_"]
}

# The router follows the edits from here on.
global_route -start_incremental

# QUIET in the ring node
# Address 0x06: bits 7:3 and 0 low, bits 2:1 high.
term address_high and4 [lrange $address_n 4 7]
term address_21 nor2 [lrange $address_n 1 2]
term address_quiet and4 [list address_high [lindex $address_n 3] [lindex $address_n 0] address_21]
term request_write nor2 {request_n write_n}
term ring_reset inv {running}

# QUIET loads on a ring reset or a write to 0x06, through a gate of its own
term quiet_enable ao21 {address_quiet request_write ring_reset}
term quiet_clock icg {ring_clock quiet_enable}
term quiet_data and2 {running data0}
term quiet_n dff {quiet_clock quiet_data}

# a write to QUIET owes a copy, like the other three
term config_pending or2 [list quiet_enable [pin_net "$node.config_pending\$_DFFE_PP_" D]] [list d "$node.config_pending\$_DFFE_PP_"]

# a read of 0x06 returns QUIET in bit 0 of the data word
term request_quiet nor2 {request_n quiet_n}
term read_quiet and4 {address_quiet write_n request_quiet request_quiet}
term ring_out_data0 or2 [list read_quiet [pin_net "$node.ring_out_data\\\[0\\\]\$_DFF_P_" D]] [list d "$node.ring_out_data\\\[0\\\]\$_DFF_P_"]

# the held copy loads with the other held values
term pending inv {pending_n}
term config_load and4 {pending open_n ack_n running}
term hold_clock_gated icg {hold_clock config_load}
term quiet inv {quiet_n}
term config_hold_quiet_n dff {hold_clock_gated quiet}

# the engine's copy, on the configuration group's gated clock
term engine_reset inv {engine_reset_n}
term fc_err_data nor2 {engine_reset config_hold_quiet_n}
term cfg_fc_err_n dff {config_clock fc_err_data}

# FC_ERR drops stay quiet while the copy is 1: no own descriptor is pushed
# for a frame step (op_class 0) whose code is 5 (0101)
term code_20 nor2 {code2_n code0_n}
term frame_code_31 and4 {class1_n class0_n code3_n code1_n}
term frame_fc_err_n nand2 {code_20 frame_code_31}
term push_allowed or2 {cfg_fc_err_n frame_fc_err_n}
term own_push_quiet and2 {own_push push_allowed} {loads own_push}

proc destroy_wires {} {
  global touched
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set touched {}
}

# routing
# The touched nets lose their wires and are routed again, the rest keep
# theirs.
destroy_wires
global_route -end_incremental

# hold of the new ends
# On global-route wires at both corners, each new end short of twice the
# flow's hold margin gets a spare buffer ahead of its pin, and the round
# repeats. The margin is doubled because the flow's margin was measured on
# the flow's own repairs, and these ends have nanoseconds of setup to spare.
# The flow's constraints come first. The shift constraints follow, because
# only they time the paths between clk_ring and the core (QUIET's held copy
# into the engine's copy), all on the clk_f pin.
proc repair_new_hold {label} {
  global hold_margin used nets
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -global_routing
    set short {}
    foreach scene {slow fast} {
      foreach path [find_timing_paths -path_delay min -scene $scene -through [get_nets eco_*] \
          -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {2 * $hold_margin}]] {
        set pin [get_full_name [get_property $path endpoint]]
        if {[lsearch -exact $short $pin] < 0} {
          lappend short $pin
          puts [format "eco: %s round %d, %s hold %.1f ps at %s" $label $round $scene [sta::time_sta_ui [$path slack]] $pin]
        }
      }
    }
    if {![llength $short]} {
      return
    }
    global_route -start_incremental
    foreach pin $short {
      regexp {^(.*)/([^/]+)$} $pin -> name pin_name
      set iterm [[instance $name] findITerm $pin_name]
      set delayed "hold_[llength $used]"
      dict set nets $delayed.old [$iterm getNet]
      term $delayed buf [list $delayed.old] [list pin $iterm]
    }
    destroy_wires
    global_route -end_incremental
  }
}

repair_new_hold func

# The first mode named replaces the constraints read so far.
set_mode shift
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
repair_new_hold shift

foreach entry $used {
  puts "eco: [join $entry { }]"
}
puts "eco: [llength $used] spares used"

detailed_route -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
  -output_drc $eco_dir/eco_route.drc.rpt -verbose 1

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

detailed_route -check_only -output_drc $eco_dir/eco_route.check.rpt
check_route_markers $eco_dir/eco_route.check.rpt

# timing of the new terms on extracted wires, in shift mode
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set eco_nets [get_nets eco_*]
foreach scene {slow fast} {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -scene $scene -through $eco_nets -group_path_count 1000 -endpoint_path_count 1]
    set worst [lindex [lsort -real [lmap path $paths {sta::time_sta_ui [$path slack]}]] 0]
    puts [format "eco: %s %s slack through the new terms %.1f ps over %d ends" $scene $side $worst [llength $paths]]
    report_checks -path_delay $side -scene $scene -through $eco_nets -group_path_count 3 -format end
  }
}

