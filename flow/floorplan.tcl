source flow/common.tcl

read_physical
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints

# outline
set geometry [floorplan_geometry]
dict with geometry {}
initialize_floorplan -site $site -die_area $die -core_area $core
source $platform_dir/openRoad/make_tracks.tcl

# supplies, joined again as each stage adds cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Pins of one group go in bit order along one edge, evenly spaced between
# two points, on two layers in turn, each on the nearest track of its
# layer. Edges run west to east or south to north. Each pin is then pulled
# inward by half its depth and the inset, so that its shape ends on the
# edge of the die instead of straddling it.
proc place_pin_row {ports edge_x edge_y from to layers inward {inset 0}} {
  set block [ord::get_db_block]
  set count [llength $ports]
  set step [expr {($to - $from) / max($count - 1, 1)}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
    if {$edge_x eq ""} {
      lassign [$grid getGridPatternX 0] origin tracks pitch
    } else {
      lassign [$grid getGridPatternY 0] origin tracks pitch
    }
    set along [ord::microns_to_dbu [expr {$from + $index * $step}]]
    set along [ord::dbu_to_microns [expr {$origin + round(double($along - $origin) / $pitch) * $pitch}]]
    if {$edge_x eq ""} {
      set location [list $along $edge_y]
    } else {
      set location [list $edge_x $along]
    }
    place_pin -pin_name $port -layer $layer -location $location
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    if {$edge_x eq ""} {
      set depth [ord::dbu_to_microns [$box getDY]]
      set location [list $along [expr {$edge_y + $inward * ($depth / 2.0 + $inset)}]]
    } else {
      set depth [ord::dbu_to_microns [$box getDX]]
      set location [list [expr {$edge_x + $inward * ($depth / 2.0 + $inset)}] $along]
    }
    place_pin -pin_name $port -layer $layer -location $location
    incr index
  }
}

proc port_list {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

set pin_clearance 3.0

# fc_ on the west edge, controls between the two halves of the data
set fc_pins [concat [port_list fc_data\[*\]] ]
set fc_controls [port_list fc_clk fc_ready fc_valid fc_sof fc_eof fc_err fc_bytes* fc_port*]
set fc_pins [concat [lrange $fc_pins 0 255] $fc_controls [lrange $fc_pins 256 end]]
place_pin_row $fc_pins 0 "" [expr {$margin + $pin_clearance}] [expr {$height - $margin - $pin_clearance}] $pin_layers_vertical_edge 1

# ib_ on the two notch edges, controls at the inner corner
# The router takes the notch for an obstruction, and a pin that ends on its
# edge breaks the end-of-line spacing to it, so these pins stand 0.1 um in.
set ib_data [port_list ib_data\[*\]]
set ib_controls [port_list ib_valid ib_sop ib_eop ib_bytes* ib_up ib_crd_inc*]
place_pin_row [lrange $ib_data 0 127] $notch_x "" [expr {$notch_y + $pin_clearance}] [expr {$height - $margin - $pin_clearance}] $pin_layers_vertical_edge -1 0.1
place_pin_row [concat $ib_controls [lrange $ib_data 128 end]] "" $notch_y [expr {$notch_x + $pin_clearance}] [expr {$width - $margin - $pin_clearance}] $pin_layers_horizontal_edge -1 0.1

# south edge: clocks, resets, test and ring between the south payload group
# and the engine, with clk_f nearest the middle of the L
set misc_pins [port_list clk_f rst_n test_mode scan_en scan_in* scan_out* rst_ring_n clk_ring ring_in_valid ring_in_data* ring_out_valid ring_out_data*]
set misc_from [expr {$payload_right + 1.0}]
set misc_to [expr {$misc_from + 0.25 * [llength $misc_pins]}]
place_pin_row $misc_pins "" 0 $misc_from $misc_to $pin_layers_horizontal_edge 1

# dsc_ on the south edge beside the engine
set dsc_pins [port_list dsc_clk dsc_in_valid dsc_in_ready dsc_out_valid dsc_out_ready dsc_in_data* dsc_out_data*]
place_pin_row $dsc_pins "" 0 [expr {$misc_to + 1.0}] [expr {$engine_left - 1.0}] $pin_layers_horizontal_edge 1

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

save_stage 2_1_floorplan
