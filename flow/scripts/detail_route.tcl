set ::env(CORNERS) "SS FF"
source flow/scripts/setup.tcl
source flow/scripts/query.tcl

set block [ord::get_db_block]

# DETAILED ROUTE
# ASAP7 has no antenna rules, so no diodes are inserted. The router stops
# after 30 iterations, and what it leaves is reported and judged at sign-off.
detailed_route -output_drc $build/9_route_drc.rpt -droute_end_iter 30 -verbose 1
write_db $build/9_route_unfilled.odb

# FILL
# The filler needs a cell of each threshold voltage, to match the implant of
# its neighbours.
set fillers {}
foreach master $filler_masters {
  foreach flavour {L R SL} {
    set name [regsub {_R$} $master _$flavour]
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend fillers $name
    }
  }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose

write_db $build/9_route.odb
