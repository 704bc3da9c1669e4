sta::set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

proc stop {message} {
  puts "FAIL: $message"
  puts FAIL
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not given"
  }
  if {![file readable $::env($name)]} {
    stop "$name: no file $::env($name)"
  }
  return $::env($name)
}

# INPUTS
# One corner and mode a session, setup at SS, hold at SS and FF
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set sides [dict create SS {max min} FF {min}]
if {![dict exists $sides $corner]} {
  stop "CORNER is '$corner', not SS or FF"
}
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
if {$mode ni {func shift}} {
  stop "SIGNOFF_MODE is '$mode', not func or shift"
}

# ESTIMATE=1 times placed netlists with ideal clocks and no parasitics, which
# gives no sign-off figure.
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set top_netlist [input_file TOP_NETLIST]
set pair_netlist [input_file PAIR_NETLIST]
if {!$estimate} {
  set top_spef [input_file TOP_SPEF]
  set pair_spef [input_file PAIR_SPEF]
}

# LIBERTY
# The kit's suppression file is written for OpenROAD, so its one message is
# named here.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  foreach {group release} $releases {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
# SRAMs of both levels, typical view only
source flow/ulc_top/settings.tcl
set srams $sram_masters
source flow/ulc_pair/settings.tcl
set srams [lsort -unique [concat $srams $sram_masters]]
foreach macro $srams {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_verilog $pair_netlist
read_verilog $top_netlist
if {[catch {link_design ulc_top} message]} {
  stop "ulc_top does not link: $message"
}
set partitions [get_cells -quiet -filter "ref_name == ulc_pair" *]
if {![llength $partitions]} {
  stop "$top_netlist holds no ulc_pair instance"
}
set partition_names [lsort [lmap partition $partitions {get_full_name $partition}]]

# PARASITICS
if {!$estimate} {
  read_spef $top_spef
  # One extraction for every copy
  foreach name $partition_names {
    read_spef -path $name $pair_spef
  }
  set ::clock_tree_built 1
}

# LEVELS
# A path crosses a partition boundary when its pins lie in more than one
# level: the top and a partition, or two partitions.
proc owner {pin_name partition_names} {
  foreach name $partition_names {
    if {[string match $name/* $pin_name]} {
      return $name
    }
  }
  return top
}

# PORT REFERENCE
# The top's port budgets count from the mean clock arrival at its own
# registers, as its sign-off reads them with the partitions as macros. Read
# flat, the partitions' registers would move that mean (they are nine in ten),
# so the SDC's reference register is chosen among the top's registers alone.
proc top_reference {clock} {
  global partition_names
  set_propagated_clock [all_clocks]
  set all [::clock_arrival::latencies]
  if {![dict exists $all $clock]} {
    stop "no register latency of $clock"
  }
  set top_pins {}
  set sums [dict create]
  set all_sums [dict create]
  dict for {pin corners} [dict get $all $clock] {
    set own [expr {[owner [get_full_name $pin] $partition_names] eq "top"}]
    dict for {corner time} $corners {
      dict set all_sums $corner [expr {([dict exists $all_sums $corner] ? [dict get $all_sums $corner] : 0.0) + $time}]
      if {$own} {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
      }
    }
    if {$own} {
      lappend top_pins $pin $corners
    }
  }
  set count [expr {[llength $top_pins] / 2}]
  if {!$count} {
    stop "no top register is clocked by $clock"
  }
  set total [dict size [dict get $all $clock]]
  set ranked {}
  foreach {pin corners} $top_pins {
    set off 0
    dict for {corner time} $corners {
      set off [expr {max($off, abs($time - [dict get $sums $corner] / $count))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
  dict for {corner sum} $sums {
    puts [format "port reference: mean clock arrival %.1f ps at %d top registers, %.1f ps at all %d, corner %s; reference %s" \
      [sta::time_sta_ui [expr {$sum / $count}]] $count [sta::time_sta_ui [expr {[dict get $all_sums $corner] / $total}]] $total $corner $name]
  }
  return [list -clock $clock -reference_pin $pin]
}

# CONSTRAINTS
# The top SDC derates only its own SRAM. The partitions' SRAMs get the 10% of
# their own SDC here.
set sdc_file [open constraints/ulc_top.sdc]
set sdc [read $sdc_file]
close $sdc_file
set reference_line {set outside [at_mean_arrival clk]}
if {!$estimate} {
  set count [llength [lsearch -all -exact [lmap sdc_line [split $sdc \n] {string trim $sdc_line}] $reference_line]]
  if {$count != 1} {
    stop "constraints/ulc_top.sdc sets its port reference $count times by '$reference_line', not once"
  }
  set sdc [string map [list $reference_line {set outside [top_reference clk]}] $sdc]
}
set flat_sdc [file tempfile flat_sdc_name flat_timing.sdc]
puts -nonewline $flat_sdc $sdc
close $flat_sdc
read_sdc $flat_sdc_name
file delete $flat_sdc_name
if {!$estimate} {
  set_propagated_clock [all_clocks]
}
set sram_cells [get_lib_cells [lmap macro $srams {format */%s $macro}]]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Every driver with a load must have parasitics, from its own level's
# extraction up to the loads in every level. A driver of no load has no wire.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

if {!$estimate} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation -> \
    count unannotated partial_count partial]} {
    stop "the parasitic annotation report cannot be read: [string range $annotation 0 200]"
  }
  set missing {}
  foreach line [split $unannotated \n] {
    set name [string trim $line]
    if {$name ne "" && [has_load $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    stop "[llength $missing] loaded drivers have no parasitics: [join [lrange $missing 0 4]]"
  }
  if {$partial_count > 0} {
    set partial [split [regsub -all {\s+} [string trim $partial] " "]]
    stop "$partial_count drivers reach some loads without parasitics: [join [lrange $partial 0 5]]"
  }
}

# TABLE
# Worst slack and total negative slack
set failures 0
set kinds {max setup min hold}
if {$estimate} {
  puts "estimate: placed netlists, ideal clocks, no parasitics"
}
puts "flat timing of ulc_top with [llength $partition_names] partitions, mode $mode, corner $corner"
puts [format "%-6s %10s %12s %8s  %s" check slack_ps tns_ps limit result]
foreach side [dict get $sides $corner] {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set result pass
  if {abs($worst) > 1e6} {
    set result "fail, no path"
    incr failures
  } elseif {$worst < 0} {
    set result fail
    incr failures
  }
  puts [format "%-6s %10.1f %12.1f %8s  %s" [dict get $kinds $side] $worst $total ">= 0" $result]
}


# Five worst paths of each side, anywhere, and five through partition pins
proc path_levels {path_end partition_names} {
  # The path's pins run from the endpoint back through the launching clock
  # tree, which is cut off at the startpoint.
  set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
  set start [get_full_name [get_property $path_end startpoint]]
  set pins [lrange $pins 0 [lsearch -exact $pins $start]]
  set levels {}
  foreach pin [lreverse $pins] {
    set level [owner $pin $partition_names]
    if {[lindex $levels end] ne $level} {
      lappend levels $level
    }
  }
  return [list $levels [lindex $pins end] [lindex $pins 0]]
}

foreach side [dict get $sides $corner] {
  puts ""
  puts "worst paths, [dict get $kinds $side]"
  puts [format "%10s  %-24s  %-60s  %s" slack_ps levels start end]
  set path_ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 4] {
    lassign [path_levels $path_end $partition_names] levels start end
    set slack [sta::time_sta_ui [$path_end slack]]
    puts [format "%10.1f  %-24s  %-60s  %s" $slack [join $levels >] $start $end]
  }
}

set boundary [get_pins -of_objects $partitions]
foreach side [dict get $sides $corner] {
  puts ""
  puts "worst paths across a partition boundary, [dict get $kinds $side]"
  puts [format "%10s  %-24s  %-60s  %s" slack_ps levels start end]
  set path_ends [find_timing_paths -path_delay $side -through $boundary \
    -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    puts "FAIL: no [dict get $kinds $side] path crosses a partition boundary"
    incr failures
    continue
  }
  foreach path_end [lrange $path_ends 0 4] {
    lassign [path_levels $path_end $partition_names] levels start end
    if {[llength $levels] < 2} {
      puts "FAIL: the path to $end stays in [lindex $levels 0]"
      incr failures
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    puts [format "%10.1f  %-24s  %-60s  %s" $slack [join $levels >] $start $end]
  }
}

puts ""
if {$failures} {
  puts FAIL
  exit 1
}
puts PASS
