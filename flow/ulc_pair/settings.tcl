# VIEWS
set sram_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}
set block_lefs {}
set block_libs {SS {} TT {} FF {}}

# OUTLINE
# Core of 1,952 sites by 689 rows (105.408 by 186.03 um), fixed at RTL
# freeze. The routed trial on 2,000 sites used 9,266 um2 of cells, taps and
# SRAM (46.12%), and this core puts that at 47.25%, half a point below the
# limit for the late changes. The margins keep the edge rails inside the die.
# The south one is a multiple of both the row and the M4 track pitch, so the
# pins of an SRAM flush with the core lie on tracks.
set core_width 105.408
set core_height 186.03
set core_margin_x 0.432
set core_margin_south 2.16
set core_margin_north 0.54
set utilisation_limit 48.0

# MACROS
# Delay lines in the south corners, weights at mid-height on the side edges,
# all with their pins towards the middle. A row halo keeps cells off every
# free side. In front of the pins a soft keep-out, which only the global
# placer obeys, leaves room for their wires and later for hold buffers.
set delay_master fakeregfile_128x64
set weight_west_master fakeram_256x64
set weight_east_master fakeram7_256x32
set macro_halo 2.16
set pin_keepout 4.32
set row_min_width 14.0

# PINS
# Streams enter in the south, everything else leaves in the north, partial
# sums at the east end so that a mirrored neighbour meets them at the shared
# channel.
set signal_pin_layer M5
set supply_pin_layer M6
set pin_sides {
  south {str_*}
  north {psum* err_* upd_* tb_* pcfg_* clk rst_n scan_*}
}
set north_order_from_east {psum0_i psum0_q psum1_i psum1_q err_valid err_a err_b
  upd_valid upd_stream upd_delay upd_phasor_re upd_phasor_im
  tb_symbol_start tb_weight_load tb_weight_index tb_pilot_window tb_pilot_last tb_chips
  pcfg_valid pcfg_word pcfg_entry pcfg_data clk rst_n scan_en scan_in scan_out}
set south_order_from_west {str_i str_q str_valid str_ovr}

# POWER
set rail_pitch 0.54
set strap_pitch 5.4
set sram_strap_pitch 1.08

# PLACEMENT
set asynchronous_inputs {}
set place_density 0.62
# The delay updates run 150 um from the north pins to the delay lines in the
# south corners, so long wires get repeaters as at the top.
set max_wire_length 80
set scan_chains 8

# CLOCK TREE
# Leaf clusters of at most 20 registers within 30 um. Hold is repaired with
# 10 ps to spare for the flat timing of the whole design. Setup is repaired
# with 20 ps to spare: the frozen core ended 9.5 ps short at SS with 5 (run
# P10), and sizing on the routed database recovered only 3.4 ps of it.
set clock_cluster_size 20
set clock_cluster_diameter 30
set setup_margin 20
set hold_margin 10

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
# Adjustments by layer for the global router: M2 and M3 carry the cells' pin
# access, so they keep the most room.
set layer_adjustments {M2 0.4 M3 0.3 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set filler_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
