source flow/common.tcl

open_stage 2_1_floorplan
set block [ord::get_db_block]
set geometry [floorplan_geometry]
dict with geometry {}

# Macro origins sit on the M4 track pitch in y, so that their pins, all on
# one side edge in M4, meet tracks.
proc put_macro {inst x y orient} {
  set x [snap $x 0.001]
  set y [snap $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# find the macros by instance name and master
set payload {}
set engine {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_stg\.g_bank\[(\d)\]\.g_col\[(\d)\]\.u_ram\.} $name -> bank column]} {
    dict set payload $bank $column $inst
  } elseif {[regexp {^u_stg\.g_bank\[(\d)\]\.u_ram\.} $name -> bank]} {
    dict set payload $bank wide $inst
  } elseif {[regexp {^u_xqe\.g_ctx\[(\d)\]\.u_ram\.} $name -> column]} {
    dict set engine ctx$column $inst
  } elseif {[regexp {^u_xqe\.u_qps_ram\.} $name]} {
    dict set engine qps $inst
  } elseif {[regexp {^u_xqe\.u_ord_ram\.} $name]} {
    dict set engine ord $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
set payload_count 0
dict for {bank columns} $payload {
  incr payload_count [dict size $columns]
}
set payload_expected [expr {$payload_plan eq "wide" ? 4 : 16}]
if {[dict size $payload] != 4 || $payload_count != $payload_expected || [dict size $engine] != 6} {
  error "expected $payload_expected payload and 6 engine macros in four banks"
}

# Stacked macros stand 0.96 um apart. The lowest pin of the upper one,
# rd_out[0], lies 0.048 um above its edge beside a VSS strip, and the router
# reaches it cleanly only from the gap below.
set stack_gap 0.96

# wide payload banks
# Each bank is one memory with all of its pins on its west edge in R0. The
# west bank of a pair is mirrored (MY), so that both pin edges face the
# register band between them. MX and R180 would put the pin centres 0.024 um
# off the M4 tracks (DR-27). Banks 0 and 1 stand on the north edge of the
# west leg and banks 2 and 3 on its south edge, each pair from the west edge
# of the payload area, so that both bands open towards the middle of the
# leg, where the write staging, rotator 1 and the reader stand.
proc place_wide_payload {payload geometry} {
  global wide_left wide_band wide_mouth_depth
  dict with geometry {}
  set first [dict get $payload 0 wide]
  set wide_width [ord::dbu_to_microns [[$first getMaster] getWidth]]
  set wide_height [ord::dbu_to_microns [[$first getMaster] getHeight]]
  foreach {bank side} {0 north 1 north 2 south 3 south} {
    set inst [dict get $payload $bank wide]
    set y [expr {$side eq "north" ? $height - $margin - $wide_height : $margin}]
    set left [dict get $wide_left $side]
    if {$bank % 2 == 0} {
      put_macro $inst $left $y MY
    } else {
      put_macro $inst [expr {$left + $wide_width + [dict get $wide_band $side]}] $y R0
    }
  }

  # The placer packs the logic that the band's registers serve against the
  # band's mouth, where all of its wires leave, so the mouth gets a soft
  # blockage as the narrow plan's channels do.
  foreach {west east} [expr {$wide_mouth_depth > 0 ? {0 1 2 3} : {}}] {
    set west_box [[dict get $payload $west wide] getBBox]
    set east_box [[dict get $payload $east wide] getBBox]
    set x0 [ord::dbu_to_microns [$west_box xMax]]
    set x1 [ord::dbu_to_microns [$east_box xMin]]
    set edge [ord::dbu_to_microns [expr {$west eq 0 ? [$west_box yMin] : [$west_box yMax]}]]
    create_blockage -soft -region [list $x0 [expr {$edge - $wide_mouth_depth}] $x1 [expr {$edge + $wide_mouth_depth}]]
  }
}

if {$payload_plan eq "wide"} {
  place_wide_payload $payload $geometry
} else {
  # payload banks
  # Banks 0 and 1 stand on the north edge of the west leg and banks 2 and 3 on
  # its south edge, so that the write staging and rotator 1 in the middle of
  # the leg are about as far from both. Column c of every bank is in the same
  # x position, which keeps the bank read mux of one slice in one place. Each
  # column pair is mirrored: the west column is flipped so that the pins of
  # both face the channel between them.
  set bank_y [dict create \
    0 [expr {$height - $margin - $ram_height}] \
    1 [expr {$height - $margin - 2 * $ram_height - $stack_gap}] \
    2 [expr {$margin + $ram_height + $stack_gap}] \
    3 $margin]
  dict for {bank columns} $payload {
    dict for {column inst} $columns {
      set pair [expr {$column / 2}]
      set x [expr {$payload_left + $pair * (2 * $ram_width + $macro_channel)}]
      if {$column % 2 == 0} {
        put_macro $inst $x [dict get $bank_y $bank] MY
      } else {
        put_macro $inst [expr {$x + $ram_width + $macro_channel}] [dict get $bank_y $bank] R0
      }
    }
  }
}

# engine macros
# The context memories stand on the east edge of the southeast, the fourth
# on the south edge with the message order pool and the per-QP table above
# it. Both columns face one channel, as the payload pairs do.
foreach {key row} {ctx0 0 ctx1 1 ctx2 2} {
  put_macro [dict get $engine $key] $engine_x [expr {$margin + $row * ($ram_height + $stack_gap)}] R0
}
foreach {key row} {ctx3 0 ord 1 qps 2} {
  set inst [dict get $engine $key]
  set macro_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  put_macro $inst [expr {$engine_channel_x - $macro_width}] [expr {$margin + $row * ($ram_height + $stack_gap)}] MY
}

# channel mouths
# The placer would fill the open end of each channel with logic, where the
# memory pins need the routing, so the mouths get soft blockages.
set mouth $channel_mouth_depth
for {set pair 0} {$pair < ($payload_plan eq "wide" ? 0 : 2)} {incr pair} {
  set channel_x [expr {$payload_left + $pair * (2 * $ram_width + $macro_channel) + $ram_width}]
  set north_edge [expr {$height - $margin - 2 * $ram_height - $stack_gap}]
  set south_edge [expr {$margin + 2 * $ram_height + $stack_gap}]
  create_blockage -soft -region [list $channel_x [expr {$north_edge - $mouth}] [expr {$channel_x + $macro_channel}] [expr {$north_edge + $mouth}]]
  create_blockage -soft -region [list $channel_x [expr {$south_edge - $mouth}] [expr {$channel_x + $macro_channel}] [expr {$south_edge + $mouth}]]
}
set engine_top [expr {$margin + 3 * $ram_height + 2 * $stack_gap}]
create_blockage -soft -region [list $engine_channel_x [expr {$engine_top - $mouth}] $engine_x [expr {$engine_top + $mouth}]]

save_stage 2_2_macros
