set ::env(CORNERS) "SS FF"
source flow/scripts/setup.tcl
source flow/scripts/query.tcl

set block [ord::get_db_block]

# DETAILED ROUTE
# ASAP7 has no antenna rules, so no diodes are inserted.
detailed_route -output_drc $build/9_route_drc.rpt -verbose 1

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $build/9_route.odb
