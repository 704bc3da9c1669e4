set ::env(CORNERS) "SS FF"
source flow/scripts/setup.tcl
source flow/scripts/query.tcl
source flow/scripts/useful_skew.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set routing_layers [lrange $metals [lsearch $metals $min_routing_layer] [lsearch $metals $max_routing_layer]]
foreach {layer adjustment} $layer_adjustments {
  if {$layer in $routing_layers} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_iterations 50 -congestion_report_file $build/8_congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_corner_slacks $corners "global route"

# REPAIR
# Repairs on the global routes, then the changed nets are routed again.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Leaves that capture a remaining miss are delayed by one buffer where the
# paths they launch keep 25 ps and 10 to spare. A level's clock rules can
# spare leaves.
set spared {}
if {[info exists clock_rules_script]} {
  source $clock_rules_script
  set spared [level_spared_leaves global_route]
}
set skew_buffers [delay_capture_leaves $block 25 10 grtskew $spared]
puts "FIGURE skew_buffers $skew_buffers"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/8_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slacks $corners "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/8_global_route.odb
