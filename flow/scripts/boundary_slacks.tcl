sta::set_thread_count $::env(NUM_CORES)

# The worst late and early slack at each partition pin of the routed top, read
# either through the partition's timing view (KIND=view, as the top's sign-off
# reads it) or flat, through the partition's own netlist and extraction
# (KIND=flat, as scripts/flat_timing.tcl reads it). One corner a session.
set kind $::env(KIND)
set corner $::env(CORNER)
if {$kind ni {view flat}} {
  error "KIND is '$kind', not view or flat"
}

# LIBERTY
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  foreach {group release} $releases {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
source flow/ulc_top/settings.tcl
set srams $sram_masters
source flow/ulc_pair/settings.tcl
set srams [lsort -unique [concat $srams $sram_masters]]
foreach macro $srams {
  read_liberty $platform/lib/NLDM/$macro.lib
}
# A closure view comes as a late and an early library.
if {$kind eq "view"} {
  read_liberty $::env(PAIR_VIEW)
}
if {[info exists ::env(PAIR_VIEW_LATE)]} {
  read_liberty -max $::env(PAIR_VIEW_LATE)
  read_liberty -min $::env(PAIR_VIEW_EARLY)
}

# DESIGN
if {$kind eq "flat"} {
  read_verilog $::env(PAIR_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design ulc_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == ulc_pair" *] {get_full_name $cell}]]
if {![llength $partitions]} {
  error "$::env(TOP_NETLIST) holds no ulc_pair instance"
}
read_spef $::env(TOP_SPEF)
if {$kind eq "flat"} {
  foreach name $partitions {
    read_spef -path $name $::env(PAIR_SPEF)
  }
}
set ::clock_tree_built 1

# CONSTRAINTS
# Read flat, the partitions' registers would move the mean clock arrival that
# the top's port budgets count from, so the reference register is chosen among
# the top's own registers, as flat timing does. The partitions' SRAMs get the
# derate of their own SDC.
set ::env(SIGNOFF_MODE) func
set sdc_file [open constraints/ulc_top.sdc]
set sdc [read $sdc_file]
close $sdc_file
if {$kind eq "flat"} {
  proc top_reference {clock} {
    global partitions
    set_propagated_clock [all_clocks]
    set latencies [dict get [::clock_arrival::latencies] $clock]
    set sums [dict create]
    set own {}
    dict for {pin corners} $latencies {
      set name [get_full_name $pin]
      if {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0} {
        continue
      }
      lappend own $pin $corners
      dict for {latency_corner time} $corners {
        dict set sums $latency_corner [expr {([dict exists $sums $latency_corner] ? [dict get $sums $latency_corner] : 0.0) + $time}]
      }
    }
    set count [expr {[llength $own] / 2}]
    set ranked {}
    foreach {pin corners} $own {
      set offset 0
      dict for {latency_corner time} $corners {
        set offset [expr {max($offset, abs($time - [dict get $sums $latency_corner] / $count))}]
      }
      lappend ranked [list $offset [get_full_name $pin] $pin]
    }
    return [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
  }
  set reference_line {set outside [at_mean_arrival clk]}
  if {[llength [lsearch -all -exact [lmap line [split $sdc \n] {string trim $line}] $reference_line]] != 1} {
    error "constraints/ulc_top.sdc does not set its port reference once by '$reference_line'"
  }
  set sdc [string map [list $reference_line {set outside [top_reference clk]}] $sdc]
}
set sdc_copy [file tempfile sdc_name boundary_slacks.sdc]
puts -nonewline $sdc_copy $sdc
close $sdc_copy
read_sdc $sdc_name
file delete $sdc_name
set_propagated_clock [all_clocks]
if {$kind eq "flat"} {
  set sram_cells [get_lib_cells [lmap macro $srams {format */%s $macro}]]
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# SLACKS
# Flat, an input's slack is the worst at the partition's own loads of the pin's
# net, and an output's is its driver's. A pin with no path gets '-'.
proc pin_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
}

set out [open $::env(OUTPUT) w]
puts $out "# instance pin direction late_slack_ps early_slack_ps ($kind, $corner)"
set unmatched {}
set pin_count 0
foreach partition $partitions {
  foreach port [get_pins $partition/*] {
    set direction [get_property $port direction]
    set pin_name [string range [get_full_name $port] [string length $partition/] end]
    if {$pin_name in {clk VDD VSS} || $direction ni {input output}} {
      continue
    }
    if {$kind eq "view"} {
      set pins [list $port]
    } else {
      set net [get_nets -quiet $partition/$pin_name]
      if {$net eq ""} {
        lappend unmatched $partition/$pin_name
        continue
      }
      set side [expr {$direction eq "input" ? "input" : "output"}]
      set pins [get_pins -quiet -of_objects $net -filter "direction == $side"]
      set pins [lsearch -all -inline -not -exact [lmap pin $pins {expr {[get_property $pin is_hierarchical] ? "" : $pin}}] ""]
    }
    puts $out "$partition $pin_name $direction [pin_slack $pins slack_max] [pin_slack $pins slack_min]"
    incr pin_count
  }
}
close $out
if {[llength $unmatched]} {
  error "[llength $unmatched] partition pins have no net inside: [join [lrange $unmatched 0 4]]"
}
puts "boundary slacks: $pin_count pins of [llength $partitions] partitions, $kind, $corner"
