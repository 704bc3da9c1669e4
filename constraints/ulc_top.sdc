# MODE
# func and shift are the sign-off modes. Without SIGNOFF_MODE the flow leaves
# scan_en free at the functional period, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

set period 889
if {$mode eq "shift"} {
  set period 10000
}

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
# scan_en selects the mode: capture paths in func, chains in shift
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The pilot SRAMs have a typical view only, so their delays get 10% either way
# to cover the slow and fast corners.
set sram_cells [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# DRIVERS AND LOADS
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Subarray streams, south edge
set stream_inputs [get_ports {sa_i* sa_q* sa_valid* sa_ovr*}]
set_input_delay {*}$outside -max 356 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

# Configuration packets, west edge
set packet_inputs [get_ports {cfg_valid cfg_last cfg_data*}]
set_input_delay {*}$outside -max 445 $packet_inputs
set_input_delay {*}$outside -min 0 $packet_inputs

# Layer streams, north edge
# The sink drives ready from its own register with the same share of the
# cycle as it gives our outputs.
set ready_inputs [get_ports {layer0_ready layer1_ready}]
set_input_delay {*}$outside -max 400 $ready_inputs
set_input_delay {*}$outside -min 0 $ready_inputs
set layer_outputs [get_ports {layer0_i* layer0_q* layer1_i* layer1_q* layer0_valid layer1_valid layer_overflow*}]
set_output_delay {*}$outside -max 400 $layer_outputs
set_output_delay {*}$outside -min 0 $layer_outputs

# Scan, west edge
# The chains have no budget of their own and get 40% of the period outside,
# like the partition's edges.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 356 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 356 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# SCAN ENABLE
# scan_en changes only between shift and capture, at the tester's pace, and
# each sign-off mode holds it constant. In the flow's own mode it is free for
# hold repair of the shift paths, and its fan-out to every scan flop is kept
# out of setup repair.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# RESET
# rst_n clears the two synchroniser stages asynchronously and is released
# through them. Their output is sampled by reset_sample_n alone, which feeds
# every reset pipeline. The pin keeps a bound of one period to both stages and
# through their clear to reset_sample_n, instead of a clocked budget, and no
# hold check.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
