source flow/common.tcl

open_stage 2_3_taps

set_voltage_domain -power VDD -ground VSS

# core grid
# Rails on M1 and M2 feed M5 and M6 straps. M7 to M9 carry the supply from
# the parent, which joins the block on its M8 and M9 straps. M7 has the
# pitch of M6, since each M6 strap carries the current of a 10.8 um band
# and would drop about 15 mV over the half pitch of a sparser M7.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.544 -pitch $m7_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing 1.6 -pitch $top_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing 1.6 -pitch $top_strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V7 cuts need 45 nm of spacing, more than the array's default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
# V8 cuts likewise, or the merged layout fails its wire checks
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The memories have supply pins on M4 across their whole width. A finer M5
# mesh over each one joins them to the core's M6 straps, so that the
# narrow ones get straps of both nets.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# pins clear of the straps
# The core's straps also run in the strip between the last row and the
# notch, beside the ib_ pins there. A pin that comes within 0.1 um of a
# strap on its own layer moves along its edge to the nearest clear track.
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu 0.1]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc near_strap {boxes x0 y0 x1 y1 clearance} {
  foreach box $boxes {
    lassign $box sx0 sy0 sx1 sy1
    if {$x0 - $clearance < $sx1 && $sx0 < $x1 + $clearance && $y0 - $clearance < $sy1 && $sy0 < $y1 + $clearance} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  if {![dict exists $straps [$layer getName]]} {
    continue
  }
  set boxes [dict get $straps [$layer getName]]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {![near_strap $boxes $x0 $y0 $x1 $y1 $clearance]} {
    continue
  }
  # vertical layers sit on horizontal edges and move in x, and so on
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set pitch [expr {$vertical ? [$layer getPitchX] : [$layer getPitchY]}]
  set cleared 0
  foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
    set dx [expr {$vertical ? $step * $pitch : 0}]
    set dy [expr {$vertical ? 0 : $step * $pitch}]
    if {![near_strap $boxes [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}] $clearance]} {
      set location [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2 + $dx}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2 + $dy}]]]
      place_pin -pin_name [$bterm getName] -layer [$layer getName] -location $location
      incr moved
      set cleared 1
      break
    }
  }
  if {!$cleared} {
    error "pin [$bterm getName] finds no track clear of the straps"
  }
}
puts "pdn: $moved pins moved clear of the straps"

save_stage 2_4_pdn
