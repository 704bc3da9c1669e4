source flow/scripts/setup.tcl
source flow/scripts/query.tcl

set block [ord::get_db_block]

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_margin_south + $core_height + $core_margin_north}]
set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set core_bottom $core_margin_south
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right [expr {$core_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl
suppress_message PPL 70
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# MACROS
# Each delay line goes to the corner under its own stream's pins, found by
# following the stream inputs forward to the first delay-line SRAM.
set delay_west [first_macro_from_ports $block {str_i[0]} $delay_master]
set delay_east [first_macro_from_ports $block {str_i[8]} $delay_master]
if {$delay_west eq "" || $delay_east eq "" || $delay_west eq $delay_east} {
  error "the stream inputs do not lead to two separate delay-line SRAMs"
}

# Macro rows sit on a 2.16 um grid, which is both a row and an M4 track
# multiple, so every SRAM pin lies on a track.
set weight_y [expr {$core_bottom + 2.16 * round(($core_height / 2 - 21.0) / 2.16)}]
set weight_west [lindex [instances_of_master $block $weight_west_master] 0]
set weight_east [lindex [instances_of_master $block $weight_east_master] 0]

set placements [list \
  $delay_west west $core_bottom MY \
  $delay_east east $core_bottom R0 \
  $weight_west west $weight_y MY \
  $weight_east east $weight_y R0]
foreach {inst side y orientation} $placements {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$side eq "west"} {
    set x $core_left
    set keepout [list [expr {$x + $width}] $y [expr {$x + $width + $pin_keepout}] [expr {$y + $height}]]
  } else {
    set x [expr {$core_right - $width}]
    set keepout [list [expr {$x - $pin_keepout}] $y $x [expr {$y + $height}]]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  create_blockage -region $keepout -soft
}

# TAPS
# The row halo is the keep-out on the free sides of every SRAM.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
# Stream a takes the west half of the south edge and stream b the east half,
# each between its delay-line SRAM's keep-out and the middle.
set south_west_start [expr {$core_left + [macro_width $delay_west] + $macro_halo + $pin_keepout}]
set south_east_end [expr {$core_right - [macro_width $delay_east] - $macro_halo - $pin_keepout}]
foreach stream {0 1} {
  set names {}
  foreach bus $south_order_from_west {
    set bits [bus_bits $block $bus]
    set half [expr {[llength $bits] / 2}]
    lappend names {*}[lrange $bits [expr {$stream * $half}] [expr {$stream * $half + $half - 1}]]
  }
  if {$stream == 0} {
    place_edge_pins $names south $south_west_start [expr {$die_width / 2 - 0.5}]
  } else {
    place_edge_pins $names south [expr {$die_width / 2 + 0.5}] $south_east_end
  }
}

set names {}
foreach bus $north_order_from_east {
  lappend names {*}[bus_bits $block $bus]
}
place_edge_pins $names north [expr {$core_right - 1.0}] [expr {$core_left + 1.0}]

report_cells $block

write_db $build/2_floorplan.odb
