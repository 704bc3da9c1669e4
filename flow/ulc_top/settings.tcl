# VIEWS
# The partition is read as its abstract and its timing views.
set sram_masters {fakeram7_256x32}
set partition_build build/ulc_pair
set block_lefs [list $partition_build/ulc_pair.lef]
set block_libs [dict create \
  SS $partition_build/ulc_pair_slow.lib \
  TT $partition_build/ulc_pair_typical.lib \
  FF $partition_build/ulc_pair_fast.lib]

# OUTLINE
# A 14 um column on the west, the partitions in a row 6 um above the south
# edge with 6 um channels, and a 22 um strip along the north. The east margin
# keeps rows from the south strip to the north strip, where repeaters can
# stand.
set west_column 14.0
set partition_above_south 6.0
set channel 6.0
set north_strip 22.0
set east_margin 8.0
set core_margin_x 0.432
set core_margin_y 0.54
set utilisation_limit 90.0

# MACROS
# Pilot SRAMs flush with the west edge, pins facing east, stacked below the
# configuration decoder. The slivers of row left in the channels are dropped.
# The west column's rows, 11 um long, stay and get a tap at each end.
set pilot_master fakeram7_256x32
set pilot_bottom 8.64
set macro_halo 2.16
set pin_keepout 4.32
set row_min_width 5.0

# PINS
# Streams enter under their partitions, layers leave in the north on either
# side of the clock, and packets, reset and scan arrive in the west.
set signal_pin_layer M5
set west_pin_layer M4
set supply_pin_layer M9
set pin_sides {
  south {sa_*}
  north {layer* clk}
  west {cfg_* rst_n scan_*}
}
set west_order_from_north {cfg_valid cfg_last cfg_data rst_n scan_en scan_in scan_out}
set layer_pins {
  0 {layer0_valid layer0_ready layer0_i layer0_q}
  1 {layer1_valid layer1_ready layer1_i layer1_q}
}
set layer_span 48.0

# POWER
# The M9 pitch sets the bump array. M8 runs at a quarter of it, and the west
# column's extra M7 pair ends this far inside the column's rows.
set rail_pitch 0.54
set strap_pitch 10.8
set mesh_pitch 21.6
set m8_pitch 5.4
set column_strap_inset 0.21

# PLACEMENT
# The reset is asserted asynchronously and bounded by a maximum delay
set asynchronous_inputs {rst_n}
set place_density 0.55
# The configuration broadcast runs from the west column to all four
# partitions. Without a length limit it kept one driver and no repeaters,
# 648 ps of wire at SS in run T7.
set max_wire_length 80
set scan_chains 8

# CLOCK TREE
# Leaf clusters of at most 20 registers within 30 um. Hold is repaired with
# 20 ps to spare, and setup with 10, so that the routed top keeps the ECO
# stage's margins without a repair: a repair there reroutes the whole top
# whenever the router loses a pin, which took 53 minutes in run T7.
set clock_cluster_size 20
set clock_cluster_diameter 30
set setup_margin 10
set hold_margin 20
# Mean latency of the partition's port registers at SS, from the clock report
# of the routed partition (290.9 ps midway, P12), counted late with the 5%
# derate, as the tree step reads the top's own arrivals
set partition_port_latency 305.4
# The ECO stage moves a leaf whose registers lie further than this from the
# mean of all registers on the extraction, by whole delay buffers
set leaf_window 20.0
# Leaves of port registers against the mean of the port registers
set port_leaf_window 20.0
set clock_rules_script flow/ulc_top/clock_rules.tcl
# Estimated clock slew above which a load gets a buffer midway. The estimate
# read 471 ps where the routed net gave 348 ps.
set clock_slew_threshold 250.0

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
# Adjustments by layer for the global router: M2 and M3 carry the cells' pin
# access, so they keep the most room.
set layer_adjustments {M2 0.4 M3 0.3 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set filler_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
