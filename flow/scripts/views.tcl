source flow/scripts/setup.tcl

# Timing view of this corner, from the SDC without its driving cell, with the
# routed partition's extracted parasitics, and the abstract once, in the slow
# session.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$role -cell_name $level $build/${level}_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
