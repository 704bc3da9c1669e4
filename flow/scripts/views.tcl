source flow/scripts/setup.tcl

# Timing view of this corner, from the SDC without its driving cell, and the
# abstract once, in the slow session.
estimate_parasitics -placement
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_$role -cell_name $level $build/${level}_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
