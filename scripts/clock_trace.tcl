# Clock paths of named registers, stage by stage, for comparing two layouts
# of one level at one corner: for each register, every net from the clock
# port to its clock pin with the net's driver, fanout, wire and pin
# capacitance, and the rising arrival at the driver's output and at the
# path's next pin. A report, not a check: scripts/clock_trace_diff.py sets
# two of them side by side.
#
# LEVEL, INPUT (a routed database), SETTINGS, CORNER and SPEF as for the
# clock report; REGISTERS names the registers, PORT_WORST=N takes the N
# port registers farthest from their mean, or PORT_CHANGED=N with
# OTHER_PORTS (the clock report's PORT_LIST of the other layout) the N port
# registers whose latency differs most from that list. OUTPUT is the report
# file.
proc stop {message} {
  puts "FAIL: $message"
  puts FAIL
  exit 1
}

foreach name {LEVEL INPUT SETTINGS CORNER SPEF OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not given"
  }
}
foreach name {INPUT SETTINGS SPEF} {
  if {![file readable $::env($name)]} {
    stop "$name: no file $::env($name)"
  }
}
if {$::env(CORNER) ni {SS TT FF}} {
  stop "CORNER is $::env(CORNER), not SS, TT or FF"
}
if {![info exists ::env(REGISTERS)] && ![info exists ::env(PORT_WORST)] && ![info exists ::env(PORT_CHANGED)]} {
  stop "none of REGISTERS, PORT_WORST and PORT_CHANGED is given"
}
if {[info exists ::env(PORT_CHANGED)] && !([info exists ::env(OTHER_PORTS)] && [file readable $::env(OTHER_PORTS)])} {
  stop "PORT_CHANGED needs OTHER_PORTS, a port list of the other layout"
}
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 4
}
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) [file dirname $::env(OUTPUT)]
}
source flow/scripts/setup.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

read_spef $::env(SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "the parasitic annotation report cannot be read: [string range $annotation 0 200]"
}

proc arrival {pin} {
  set late [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    stop "no clock arrival at $pin"
  }
  return $late
}

# Capacitances of a net as the timer reads them, in its units (fF)
proc net_caps {name} {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  # A range (min-max) gives its upper end.
  set number {[0-9.]+(?:e[+-]?[0-9]+)?}
  foreach {label key} {pin "Pin capacitance" wire "Wire capacitance"} {
    if {![regexp "$key: ($number)(?:-($number))?" $text -> value upper]} {
      stop "report_net of $name has no $key: [string range $text 0 200]"
    }
    set $label [expr {$upper ne "" ? $upper : $value}]
  }
  return [list $pin $wire]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# REGISTERS
if {[info exists ::env(REGISTERS)]} {
  # Split on blanks alone, since names hold escaped brackets.
  set registers [regexp -all -inline {\S+} $::env(REGISTERS)]
  if {![llength $registers]} {
    stop "REGISTERS is empty"
  }
} else {
  set latency [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    dict set latency [$inst getName] [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  source flow/scripts/port_registers.tcl
  set ports [find_port_registers $block $latency]
  if {![dict size $ports]} {
    stop "no port register found"
  }
  if {[info exists ::env(PORT_CHANGED)]} {
    # The clock report's list: latency, x, y, leaf net, port, register
    set other [dict create]
    set handle [open $::env(OTHER_PORTS)]
    foreach line [split [read $handle] \n] {
      if {[string trim $line] eq ""} continue
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 0]]} {
        stop "$::env(OTHER_PORTS): cannot read the line '$line'"
      }
      dict set other [lindex $fields 5] [lindex $fields 0]
    }
    close $handle
    set ranked {}
    foreach register [dict keys $ports] {
      if {[dict exists $other $register]} {
        lappend ranked [list [expr {abs([dict get $latency $register] - [dict get $other $register])}] $register]
      }
    }
    if {![llength $ranked]} {
      stop "no port register is in both layouts"
    }
    set count $::env(PORT_CHANGED)
  } else {
    set values [lmap register [dict keys $ports] {dict get $latency $register}]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set ranked [lmap register [dict keys $ports] {
      list [expr {abs([dict get $latency $register] - $mean)}] $register
    }]
    set count $::env(PORT_WORST)
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set registers [lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# PATHS
set out [open $::env(OUTPUT) w]
puts $out "# clock paths of $level at $::env(CORNER), [file tail $::env(INPUT)], parasitics [file tail $::env(SPEF)]"
puts $out "# register stage driver master net fanout pin_cap wire_cap driver_arrival_ps next_pin next_arrival_ps"
foreach register $registers {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    stop "no register $register"
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    stop "$register has no CLK pin"
  }
  # Walk back from the clock pin to the clock port.
  set stages {}
  set load $iterm
  while {1} {
    set net [$load getNet]
    if {$net eq "NULL"} {
      stop "[pin_name $load] is not connected"
    }
    set driver [$net getFirstOutput]
    set fanout [llength [lmap i [$net getITerms] {if {![$i isInputSignal]} continue; set i}]]
    lassign [net_caps [$net getName]] pin_cap wire_cap
    if {$driver eq "NULL"} {
      set port ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set port [$bterm getName]
        }
      }
      if {$port eq ""} {
        stop "net [$net getName] has no driver"
      }
      lappend stages [list $port port [$net getName] $fanout $pin_cap $wire_cap 0.0 [pin_name $load] [arrival [pin_name $load]]]
      break
    }
    set driver_inst [$driver getInst]
    lappend stages [list [$driver_inst getName] [[$driver_inst getMaster] getName] [$net getName] $fanout $pin_cap $wire_cap \
      [arrival [pin_name $driver]] [pin_name $load] [arrival [pin_name $load]]]
    # The driver's clock input
    set next NULL
    foreach input [$driver_inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq "NULL"} {
      stop "no clock input on [$driver_inst getName]"
    }
    set load $next
  }
  set index 0
  foreach stage [lreverse $stages] {
    lassign $stage driver master net fanout pin_cap wire_cap driver_arrival next_pin next_arrival
    puts $out [format "%s %d %s %s %s %d %.3f %.3f %.2f %s %.2f" $register $index $driver $master $net $fanout \
      $pin_cap $wire_cap $driver_arrival $next_pin $next_arrival]
    incr index
  }
}
close $out
puts "clock trace: [llength $registers] registers written to $::env(OUTPUT)"
puts PASS
