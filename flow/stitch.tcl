source flow/common.tcl

open_stage 3_1_place
set block [ord::get_db_block]
set db [ord::get_db]

# clock gate slices by location
# The slices of one gate share its clock, enable and scan enable, so any
# flop of the group may hang on any of them. The group's flops are cut into
# compact clusters by recursive bisection, one cluster a slice, and each
# slice's gate moves to the middle of its cluster, where it stands in for
# the cluster's leaf buffer.
proc bisect {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $flops]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [bisect [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set groups {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![is_spare $inst]} {
    if {![regexp {^(.*)\.g_slice} [$inst getName] -> group]} {
      error "clock gate [$inst getName] is not a slice of a gate group"
    }
    dict lappend groups $group $inst
  }
}
set moved 0
dict for {group gates} $groups {
  set flops {}
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![string match SDF* [[$load getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        error "clock gate [$gate getName] drives [$load getName], which is no scan flop"
      }
      lassign [$load getLocation] x y
      lappend flops [list $x $y $iterm]
    }
  }
  set clusters [bisect $flops [llength $gates]]
  foreach gate $gates cluster $clusters {
    set net [[$gate findITerm GCLK] getNet]
    set x 0
    set y 0
    foreach flop $cluster {
      lassign $flop fx fy iterm
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
      incr x $fx
      incr y $fy
    }
    set count [llength $cluster]
    $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
    $gate setPlacementStatus PLACED
  }
}
puts "stitch: [dict size $groups] gate groups, [llength [concat {*}[dict values $groups]]] gates, $moved flops moved to another slice"

# The clock tree of a flop is named by the cell or port at its root: the
# clock pin is followed back through buffers, inverters and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
}

proc location {inst} {
  return [[$inst getBBox] xMin]
}

if {$scan_chain_plan eq "bands"} {
  # scan flops by tree, each tree in bands of rows, snaking east and west
  # Flops behind one gate follow each other, and the gate takes the place
  # of its middle in the snake, so that neighbours on a chain share a gate.
  set band_height [ord::microns_to_dbu $scan_band_height]
  proc snake {x y} {
    global band_height
    set band [expr {$y / $band_height}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
  }

  set trees {}
  set gated {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict lappend gated [[$driver getInst] getName] [list {*}[snake $x $y] $inst]
      } else {
        dict lappend trees [clock_root $inst] [list {*}[snake $x $y] [list $inst]]
      }
    }
  }
  dict for {gate flops} $gated {
    set inst [$block findInst $gate]
    lassign [$inst getLocation] x y
    set members {}
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
      lappend members [lindex $flop 2]
    }
    dict lappend trees [clock_root [lindex $members 0]] [list {*}[snake $x $y] $members]
  }
  set order {}
  foreach root [lsort [dict keys $trees]] {
    set items [lsort -integer -index 0 [lsort -integer -index 1 [dict get $trees $root]]]
    set count 0
    foreach item $items {
      foreach inst [lindex $item 2] {
        lappend order [list $root $inst]
        incr count
      }
    }
    puts "stitch: tree $root has $count scan flops in [llength $items] places"
  }

  # chains take equal shares of that order
  set chains {}
  set total [llength $order]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    lappend chains [lrange $order $first $last]
  }
} elseif {$scan_chain_plan eq "fan"} {
  # scan flops fanned out from the scan pins
  # A place is a flop, or a clock gate with its flops. Every chain starts
  # on one of the places nearest the pins and then takes its share of one
  # tree, cut by bearing from the pins, going each time to the nearest
  # place left and, within a gate, to the nearest flop left.
  set pin_x 0
  set pin_y 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
      set box [[$block findBTerm $port] getBBox]
      incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set pin_x [expr {$pin_x / (2 * $scan_chain_count)}]
  set pin_y [expr {$pin_y / (2 * $scan_chain_count)}]

  proc place {root inst flops} {
    global pin_x pin_y
    lassign [$inst getLocation] x y
    set range [expr {hypot($x - $pin_x, $y - $pin_y)}]
    set bearing [expr {atan2($y - $pin_y, $x - $pin_x)}]
    return [list $root $x $y $flops $range $bearing]
  }

  set places {}
  set gated {}
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict lappend gated [[$driver getInst] getName] $inst
      } else {
        lappend places [place [clock_root $inst] $inst [list $inst]]
      }
      incr total
    }
  }
  dict for {gate flops} $gated {
    lappend places [place [clock_root [lindex $flops 0]] [$block findInst $gate] $flops]
  }

  set places [lsort -real -index 4 $places]
  set stems [lsort -real -decreasing -index 5 [lrange $places 0 [expr {$scan_chain_count - 1}]]]
  set places [lrange $places $scan_chain_count end]
  set entries {}
  foreach root [lsort -unique [lmap place $places {lindex $place 0}]] {
    set count 0
    set tree [lsearch -all -inline -exact -index 0 $places $root]
    foreach place [lsort -real -decreasing -index 5 $tree] {
      foreach inst [lindex $place 3] {
        lappend entries [list $place $inst]
        incr count
      }
    }
    puts "stitch: tree $root has $count scan flops in [llength $tree] places besides the chains' first"
  }

  proc nearest {x y locations} {
    set best 0
    set best_distance inf
    set index 0
    foreach location $locations {
      lassign $location px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    return $best
  }

  # A share that runs from one tree into the next is walked a tree at a
  # time, and a gate cut by the share's end keeps its flops in each part.
  set chains {}
  set next 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set stem [lindex $stems $chain]
    set size [expr {($chain + 1) * $total / $scan_chain_count - $chain * $total / $scan_chain_count - [llength [lindex $stem 3]]}]
    if {$size < 0} {
      error "chain $chain starts on a gate with more flops than the chain holds"
    }
    set parts [list [list $stem]]
    set part {}
    set previous {}
    foreach entry [lrange $entries $next [expr {$next + $size - 1}]] {
      lassign $entry place inst
      if {[llength $part] && [lindex $place 0] ne [lindex $previous 0]} {
        lappend parts $part
        set part {}
      }
      if {$place eq $previous} {
        lset part end 3 [list {*}[lindex $part end 3] $inst]
      } else {
        lappend part [lreplace $place 3 3 [list $inst]]
      }
      set previous $place
    }
    if {[llength $part]} {
      lappend parts $part
    }
    incr next $size

    set box [[$block findBTerm scan_in\[$chain\]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set members {}
    foreach part $parts {
      while {[llength $part]} {
        set index [nearest $x $y [lmap place $part {lrange $place 1 2}]]
        lassign [lindex $part $index] root
        set flops [lindex $part $index 3]
        set part [lreplace $part $index $index]
        while {[llength $flops]} {
          set index [nearest $x $y [lmap flop $flops {$flop getLocation}]]
          set inst [lindex $flops $index]
          set flops [lreplace $flops $index $index]
          lappend members [list $root $inst]
          lassign [$inst getLocation] x y
        }
      }
    }
    lappend chains $members
  }
} else {
  error "scan_chain_plan $scan_chain_plan is neither bands nor fan"
}

# Where a chain passes from one tree to the next, a lockup latch on the
# launching clock holds the bit through its high phase.
set lockup_master [$db findMaster $scan_lockup_cell]
set latches 0
set chain 0
foreach members $chains {
  set source [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous ""
  foreach entry $members {
    lassign $entry root inst
    if {$previous ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$latches]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set source [odb::dbNet_create $block scan_lockup_q_$latches]
      [$latch findITerm Q] connect $source
      incr latches
    }
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    set previous $inst
    set previous_root $root
  }

  # the scan_out port buffer takes the chain's last output in place of its tie
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer to take the chain"
  }
  set tie_net [[[$driver getInst] findITerm A] getNet]
  [[$driver getInst] findITerm A] disconnect
  [[$driver getInst] findITerm A] connect $source
  puts "stitch: chain $chain has [llength $members] flops"
  incr chain
}
puts "stitch: $latches lockup latches"

# ties that drove the scan outputs are left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

save_stage 3_2_stitch
