proc stop {message} {
  puts "FAIL: $message"
  puts FAIL
  exit 1
}

foreach name {LEVEL INPUT SPEF SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not given"
  }
}
foreach name {INPUT SPEF SETTINGS LIMITS} {
  if {[info exists ::env($name)] && ![file readable $::env($name)]} {
    stop "$name: no file $::env($name)"
  }
}

# LIMITS
# A revision meets setup and hold with no margin. A limits file may ask for
# more slack, never less.
set eco_required_slack 0.0
if {[info exists ::env(LIMITS)]} {
  source $::env(LIMITS)
  if {$eco_required_slack < 0.0} {
    stop "$::env(LIMITS) allows a negative slack of $eco_required_slack ps"
  }
}

# DESIGN
set ::env(CORNERS) "SS FF"
set ::env(SIGNOFF_MODE) func
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) [file dirname $::env(INPUT)]
}
source flow/scripts/setup.tcl
source flow/scripts/query.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
foreach report_corner $corners {
  read_spef -corner $report_corner $::env(SPEF)
}

# A loaded driver without parasitics would time as an ideal wire.
set missing 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr missing
  }
}
if {$missing} {
  stop "$missing nets have no routed wire"
}

# SLACK
set failures 0
foreach report_corner $corners {
  foreach {delay check} {max setup min hold} {
    set path_ends [find_timing_paths -path_delay $delay -scenes $report_corner -group_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
      stop "no $check path at $report_corner"
    }
    set worst [lindex $path_ends 0]
    foreach path_end $path_ends {
      if {[$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    set slack [sta::time_sta_ui [$worst slack]]
    set endpoint [get_full_name [[$worst path] pin]]
    puts [format "FIGURE eco_%s_%s_ps %.1f" $check $report_corner $slack]
    if {$slack < $eco_required_slack} {
      puts [format "FAIL: %s at %s: %.1f ps at %s, %.1f ps required" $check $report_corner $slack $endpoint $eco_required_slack]
      incr failures
    }
  }
}
report_corner_slacks $corners "func"

if {$failures} {
  puts FAIL
  exit 1
}
puts PASS
