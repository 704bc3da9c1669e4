source flow/scripts/setup.tcl
source flow/scripts/query.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set partitions [instances_of_master $block ulc_pair]
set partition_master [$db findMaster ulc_pair]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# OUTLINE
# Partition origins lie on the M5 track pitch (0.048 um), so their pins meet
# the top's tracks in both orientations. The core is a whole number of sites
# and rows.
set grid 0.048
set first_x [expr {$grid * ceil($west_column / $grid)}]
set partition_pitch [expr {$grid * ceil(($partition_width + $channel) / $grid)}]
set raw_width [expr {$first_x + 4 * $partition_pitch - ($partition_pitch - $partition_width) + $east_margin}]
set raw_height [expr {$partition_above_south + $partition_height + $north_strip}]
set die_width [expr {2 * $core_margin_x + 0.054 * ceil(($raw_width - 2 * $core_margin_x) / 0.054)}]
set die_height [expr {2 * $core_margin_y + 0.27 * ceil(($raw_height - 2 * $core_margin_y) / 0.27)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
suppress_message PPL 70
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# PARTITIONS
# Odd partitions are mirrored, so that each pair of neighbours has its
# partial sums at the shared channel, where the first adder stage sits.
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
# A mirrored copy's pins land half a track off the grid (the router found no
# access point on u_pair1/clk), so mirrored copies move by what puts their
# clock pin where the unmirrored copies' pins lie.
set clock_box [[$partition_master findMTerm clk] getBBox]
set clock_x [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set mirror_shift [expr {fmod(fmod(2 * $clock_x - $partition_width, $grid) + $grid, $grid)}]
puts "FIGURE mirror_shift_um [format %.3f $mirror_shift]"
set index 0
foreach partition $partitions {
  set x [expr {$first_x + $index * $partition_pitch}]
  set orientation [expr {$index % 2 ? "MY" : "R0"}]
  if {$orientation eq "MY"} {
    set x [expr {$x + $mirror_shift}]
  }
  place_macro -macro_name [$partition getName] -location [list $x $partition_above_south] -orientation $orientation -exact
  incr index
}

# PILOT SRAMS
# Stacked on a 2.16 um grid, a row and M4 track multiple, so their pins lie on
# tracks, with a soft keep-out in front of the pins.
set y $pilot_bottom
foreach sram [instances_of_master $block $pilot_master] {
  set width [macro_width $sram]
  set height [ord::dbu_to_microns [[$sram getMaster] getHeight]]
  place_macro -macro_name [$sram getName] -location [list $core_margin_x $y] -orientation MY -exact
  set right [expr {$core_margin_x + $width}]
  create_blockage -region [list $right $y [expr {$right + $pin_keepout}] [expr {$y + $height}]] -soft
  set y [expr {2.16 * ceil(($y + $height + 2 * $macro_halo) / 2.16)}]
}
set pilot_top $y

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# STREAM PINS
# Each stream pin stands right under the partition pin that its port register
# feeds.
foreach bus {sa_i sa_q sa_valid sa_ovr} {
  foreach name [bus_bits $block $bus] {
    set iterm [first_pin_of_master $block [list $name] ulc_pair]
    if {$iterm eq ""} {
      error "$name reaches no partition"
    }
    set box [$iterm getBBox]
    place_pin_at $name south [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $signal_pin_layer
  }
}

# LAYER PINS
# The clock stands at the centre of the north edge, layer 0 west of it and
# layer 1 east of it, each group read outwards from the clock.
set centre [expr {$die_width / 2}]
place_pin_at clk north $centre $signal_pin_layer
foreach {layer buses} $layer_pins {
  set names {}
  foreach bus $buses {
    lappend names {*}[bus_bits $block $bus]
  }
  lappend names "layer_overflow\[$layer\]"
  if {$layer == 0} {
    place_edge_pins $names north [expr {$centre - 2.0}] [expr {$centre - 2.0 - $layer_span}]
  } else {
    place_edge_pins $names north [expr {$centre + 2.0}] [expr {$centre + 2.0 + $layer_span}]
  }
}

# WEST PINS
# Packets, reset and scan from the north end of the west edge down to the
# pilot SRAMs.
set names {}
foreach bus $west_order_from_north {
  lappend names {*}[bus_bits $block $bus]
}
place_edge_pins $names west [expr {$die_height - 2.0}] [expr {$pilot_top + 2.0}] $west_pin_layer

report_cells $block

write_db $build/2_floorplan.odb
