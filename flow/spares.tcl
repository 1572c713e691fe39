source flow/common.tcl

open_stage 2_5_scan
set block [ord::get_db_block]
set db [ord::get_db]

# free row spans
# Rows are already cut around the macros and the notch, and the taps
# stand in them.
set spans {}
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [$box dy]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The span of row y that holds x0 to x1 with no cell in the way, as its
# left end and orientation, or nothing.
proc free_span {y x0 x1} {
  global spans taken
  if {![dict exists $spans $y]} {
    return {}
  }
  foreach span [dict get $spans $y] {
    lassign $span left right orient
    if {$x0 < $left || $x1 > $right} {
      continue
    }
    if {[dict exists $taken $y]} {
      foreach cell [dict get $taken $y] {
        lassign $cell from to
        if {$x0 < $to && $from < $x1} {
          return {}
        }
      }
    }
    return [list $left $orient]
  }
  return {}
}

# island cells in rows
# The tie cell leads the first row, and the cells are dealt into rows of
# about equal width in the order of the mix.
set cells [list [list tie $spare_tie]]
foreach {kind master count} $spare_mix {
  for {set i 0} {$i < $count} {incr i} {
    lappend cells [list $kind$i $master]
  }
}
set total 0
foreach cell $cells {
  set master [$db findMaster [lindex $cell 1]]
  if {$master eq "NULL"} {
    error "spare master [lindex $cell 1] is not in the libraries"
  }
  incr total [$master getWidth]
}
set chunks {}
set chunk {}
set width 0
set share [expr {double($total) / $spare_rows}]
foreach cell $cells {
  lappend chunk $cell
  incr width [[$db findMaster [lindex $cell 1]] getWidth]
  if {$width >= $share * ([llength $chunks] + 1) && [llength $chunks] < $spare_rows - 1} {
    lappend chunks $chunk
    set chunk {}
  }
}
lappend chunks $chunk
set chunk_widths [lmap chunk $chunks {
  set width 0
  foreach cell $chunk {
    incr width [[$db findMaster [lindex $cell 1]] getWidth]
  }
  set width
}]

# grid over the core's bounding box
# The squares divide the box evenly, at the settings' pitch or less.
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $spare_pitch]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_pitch [expr {[$core dx] / $columns}]
set y_pitch [expr {[$core dy] / $lines}]
set x_origin [$core xMin]
set y_origin [$core yMin]
set step [expr {4 * $site_width}]

# pin-escape areas of the masters named in the settings: the strip in front
# of each one's pin edge, west in R0 and east when mirrored
set keepouts {}
set clearance [ord::microns_to_dbu $spare_pin_clearance]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $spare_clear_masters} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    lappend keepouts [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]]
  }
}
set island_width [tcl::mathfunc::max {*}$chunk_widths]
set island_height [expr {$spare_rows * $row_height}]

proc in_keepout {x y} {
  global keepouts island_width island_height
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x < $x1 && $x0 < $x + $island_width && $y < $y1 && $y0 < $y + $island_height} {
      return 1
    }
  }
  return 0
}

# Each island goes to the free place nearest its grid point within the
# point's own grid square. A square with no such place (all macro or
# notch) holds no logic and gets no island.
set islands 0
set spare_count 0
set tie_loads 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x_centre [expr {$x_origin + $column * $x_pitch + $x_pitch / 2}]
    set y_centre [expr {$y_origin + $line * $y_pitch + $y_pitch / 2}]
    set candidates {}
    foreach y [dict keys $spans] {
      set dy [expr {$y + $row_height * $spare_rows / 2 - $y_centre}]
      if {abs($dy) > $y_pitch / 2} {
        continue
      }
      for {set x [expr {$x_centre - $x_pitch / 2}]} {$x < $x_centre + $x_pitch / 2} {incr x $step} {
        set dx [expr {$x - $x_centre}]
        lappend candidates [list [expr {$dx * $dx + $dy * $dy}] $x $y]
      }
    }
    set found {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y
      if {[llength $keepouts] && [in_keepout $x $y]} {
        continue
      }
      set places {}
      foreach width $chunk_widths {
        set row_y [expr {$y + [llength $places] * $row_height}]
        set span [free_span $row_y $x [expr {$x + $width + $site_width}]]
        if {$span eq ""} {
          break
        }
        lassign $span left orient
        set row_x [expr {$left + (($x - $left + $site_width - 1) / $site_width) * $site_width}]
        if {[free_span $row_y $row_x [expr {$row_x + $width}]] eq ""} {
          break
        }
        lappend places [list $row_x $row_y $orient]
      }
      if {[llength $places] == [llength $chunk_widths]} {
        set found $places
        break
      }
    }
    if {$found eq ""} {
      puts "spares: no island in grid square c${column}r${line}"
      continue
    }

    set island ${spare_prefix}c${column}r${line}
    set tie_net [odb::dbNet_create $block ${island}_low]
    foreach chunk $chunks place $found {
      lassign $place x y orient
      foreach cell $chunk {
        lassign $cell kind master_name
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${island}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          if {$kind eq "tie"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          } elseif {[$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
            incr tie_loads
          }
        }
        $inst setDoNotTouch 1
        dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
        set x [expr {$x + [$master getWidth]}]
        incr spare_count
      }
    }
    $tie_net setDoNotTouch 1
    incr islands
    lassign [lindex $found 0] x y
    puts [format "spares: %s at %.3f %.3f" $island [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
puts "spares: [llength $keepouts] pin-escape areas kept clear"
puts "spares: $islands islands of [llength $cells] cells, $spare_count cells, $tie_loads tied inputs"

save_stage 2_6_spares
