# scan chains reordered by clock leaf
# Stitching comes before the tree, so neighbours on a chain often hang on
# leaves of distant branches, and shift hold then needs delay on their SI
# hop (t11: 378 of 394 scan SI ends). Once the tree stands, the flops
# between two fixed ends of each run of direct hops follow the tree: those
# of one leaf together, and leaves in the order of their branches.
proc clock_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# the cells from a flop's leaf up to the root of its tree, root first
proc branch_of {inst} {
  set branch {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $branch] < 40} {
    set cell [clock_driver $net]
    if {$cell eq ""} {
      break
    }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input A
    } else {
      lappend branch [$cell getName]
      break
    }
    lappend branch [$cell getName]
    set net [[$cell findITerm $input] getNet]
  }
  return [lreverse $branch]
}

# the scan element that a net feeds: a flop's SI, a lockup latch or the
# scan_out buffer, found through buffers
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      return [list $inst [expr {$depth == 0}]]
    }
    if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
      return [list $inst 0]
    }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

set block [ord::get_db_block]
set reordered 0
set runs 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  # the chain's elements in order, with whether each hop into a flop is direct
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set found [scan_successor $net 0]
  set elements {}
  while {[llength $found]} {
    lassign $found inst direct
    lappend elements [list $inst $direct]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set found [scan_successor [output_net $inst] 0]
    } else {
      set found [scan_successor [[$inst findITerm Q] getNet] 0]
    }
    if {[llength $elements] > 100000} {
      error "scan chain $chain does not end"
    }
  }

  # runs of flops joined by direct hops
  set run_list {}
  set run {}
  foreach element $elements {
    lassign $element inst direct
    if {[string match SDFH* [[$inst getMaster] getName]] && $direct && [llength $run]} {
      lappend run $inst
    } else {
      if {[llength $run] > 3} {
        lappend run_list $run
      }
      set run [expr {[string match SDFH* [[$inst getMaster] getName]] ? [list $inst] : {}}]
    }
  }
  if {[llength $run] > 3} {
    lappend run_list $run
  }

  foreach run $run_list {
    set first [lindex $run 0]
    set last [lindex $run end]
    # leaves in branch order; within a leaf, by rows and then columns
    set keyed {}
    foreach inst [lrange $run 1 end-1] {
      lassign [$inst getLocation] x y
      lappend keyed [list [join [branch_of $inst] /] $y $x $inst]
    }
    set order [list $first]
    foreach item [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]] {
      lappend order [lindex $item 3]
    }
    lappend order $last
    for {set index 1} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      set source [output_net [lindex $order [expr {$index - 1}]]]
      set si [$inst findITerm SI]
      if {[$si getNet] ne $source} {
        $si disconnect
        $si connect $source
        incr reordered
      }
    }
    incr runs
  }
}
puts "cts: $reordered SI hops changed in $runs runs of the scan chains"
