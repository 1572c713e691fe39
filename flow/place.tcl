source flow/common.tcl

open_stage 2_6_spares
set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_routing_layer_min-$routing_layer_max

# register bands
# A wide payload pair's write-data, capture and command registers, with
# their clock gates, stand in the band between the pair's pin edges, clear
# of the halos. Left free, the placer pulls them to the logic in the middle
# of the leg and leaves every memory pin on a long wire.
if {$payload_plan eq "wide"} {
  set halo [ord::microns_to_dbu $macro_row_halo]
  foreach {pair banks} {0 {0 1} 1 {2 3}} {
    lassign $banks west east
    set west_box [[$block findInst "u_stg.g_bank\\\[$west\\\].u_ram.u_macro"] getBBox]
    set east_box [[$block findInst "u_stg.g_bank\\\[$east\\\].u_ram.u_macro"] getBBox]
    set region [odb::dbRegion_create $block band$pair]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$west_box xMax] + $halo}] [$west_box yMin] [expr {[$east_box xMin] - $halo}] [$west_box yMax]
    set group [odb::dbGroup_create $region band$pair]
    set members 0
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[regexp "^u_stg\\.g_bank\\\[($west|$east)\\\]\\." $name] && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
      }
    }
    # The registers give QN, so an inverter drives each memory input. It
    # stands in the band too, or the wire runs out to the mouth and back.
    foreach bank [list $west $east] {
      set memory [$block findInst "u_stg.g_bank\\\[$bank\\\].u_ram.u_macro"]
      foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr members
        }
      }
    }
    puts "place: band$pair holds $members cells"
  }
}

global_placement -timing_driven -density $place_density

# The checks that hold every landing: no unconstrained endpoint, no
# illegal macro and no unconnected supply pin. A forwarded clock port is
# no endpoint, since its clock is defined on it.
set faults {}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
foreach line [split $report \n] {
  set name [string trim $line]
  if {[string match "  *" $line] && [lsearch -exact $clock_ports $name] < 0} {
    lappend faults "unconstrained endpoint $name"
  }
}

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "macro [$inst getName] lies outside the die"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend faults "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}

if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "[llength $faults] faults after global placement"
}

save_stage 3_1_place
