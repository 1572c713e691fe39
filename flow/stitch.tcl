source flow/common.tcl

open_stage 3_1_place
set block [ord::get_db_block]
set db [ord::get_db]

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

# scan flops by tree, each tree in bands of rows, snaking east and west
set band_height [ord::microns_to_dbu $scan_band_height]
set trees {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    dict lappend trees [clock_root $inst] [list $band $along $inst]
  }
}
set order {}
foreach root [lsort [dict keys $trees]] {
  set flops [lsort -integer -index 1 [dict get $trees $root]]
  foreach flop [lsort -integer -index 0 $flops] {
    lappend order [list $root [lindex $flop 2]]
  }
  puts "stitch: tree $root has [llength $flops] scan flops"
}

# Chains take equal shares of that order. Where a chain passes from one
# tree to the next, a lockup latch on the launching clock holds the bit
# through its high phase.
set lockup_master [$db findMaster $scan_lockup_cell]
set total [llength $order]
set latches 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $total / $scan_chain_count}]
  set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
  set source [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous ""
  foreach entry [lrange $order $first $last] {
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
  puts "stitch: chain $chain has [expr {$last - $first + 1}] flops"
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
