set ::env(CORNERS) "SS FF"
source flow/scripts/setup.tcl
source flow/scripts/query.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# HAND-OFF FILES
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build/final.v
write_sdc -no_timestamp $build/final.sdc

# EXTRACTION
# The kit has one set of extraction rules, used at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach report_corner $corners {
  read_spef -corner $report_corner $build/final.spef
}

# REPORTS
report_corner_slacks $corners "extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_long_paths $build/final_paths.txt 40
report_cells $block
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png
