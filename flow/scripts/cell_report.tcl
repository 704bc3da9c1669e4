source flow/scripts/setup.tcl
source flow/scripts/query.tcl

report_cells [ord::get_db_block]
