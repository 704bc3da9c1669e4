proc stop {message} {
  puts "FAIL: $message"
  puts FAIL
  exit 1
}

# INPUTS
# The flow's environment names the level, its database and one corner.
# Without SPEF the wires are estimated from the placement.
foreach name {LEVEL INPUT SETTINGS CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not given"
  }
}
foreach name {INPUT SETTINGS SPEF LIMITS} {
  if {[info exists ::env($name)] && ![file readable $::env($name)]} {
    stop "$name: no file $::env($name)"
  }
}
if {$::env(CORNER) ni {SS TT FF}} {
  stop "CORNER is $::env(CORNER), not SS, TT or FF"
}
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 4
}
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) [file dirname $::env(INPUT)]
}
source flow/scripts/setup.tcl

set block [ord::get_db_block]

# LIMITS
# A limits file may tighten the rule, never loosen it.
set port_limit 30.0
if {[info exists ::env(LIMITS)]} {
  source $::env(LIMITS)
  if {$port_limit > 30.0} {
    stop "$::env(LIMITS) loosens the port register spread to $port_limit ps"
  }
}

# TREE
# Clock port and its first buffer
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  stop "$level has no clk port"
}
set root_loads [lmap iterm [[$clock_port getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
if {![llength [lsearch -all -inline -regexp $root_loads {^(BUF|INV|HB)}]]} {
  stop "clk drives no buffer: the database has no clock tree"
}
set_propagated_clock [all_clocks]

# PARASITICS
# Every driver with a load must have parasitics. A driver of no load has no
# wire.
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

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted, [file tail $::env(SPEF)]"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> \
    count unannotated partial]} {
    stop "the parasitic annotation report cannot be read: [string range $annotation 0 200]"
  }
  set missing 0
  foreach line [split $unannotated \n] {
    set name [string trim $line]
    if {$name ne "" && [has_load $name]} {
      incr missing
    }
  }
  if {$missing || $partial} {
    stop "$::env(SPEF) leaves $missing loaded drivers without parasitics and $partial in part"
  }
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# LATENCIES
# A pin's latency lies midway between the early and the late arrival of the
# rising edge, as the port budgets count it.
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

# Edge-triggered cells, macros aside
set register_latency [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  dict set register_latency [$inst getName] [latency $pin]
}
if {![dict size $register_latency]} {
  stop "no register clock pin"
}

# Clock pins of SRAMs and partitions
set macro_latency [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    if {![get_property $pin is_clock]} continue
    dict set macro_latency $name [list [[$inst getMaster] getName] [latency $pin]]
  }
}

# PORT REGISTERS
source flow/scripts/port_registers.tcl
set register_port [find_port_registers $block $register_latency]
set port_registers [dict create]
dict for {register name} $register_port {
  dict set port_registers $register [dict get $register_latency $register]
}
if {![dict size $port_registers]} {
  stop "no port register found"
}

# TABLE
# Skew is the largest difference of latency within a group, off_mean the
# largest distance from the group's own mean, and to_regs the group's mean
# less that of all registers. Port registers are judged by off_mean.
proc statistics {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $min $mean $max [expr {$max - $min}] [expr {max($max - $mean, $mean - $min)}]]
}

proc table_row {group values limit result} {
  global register_mean
  lassign [statistics $values] count min mean max skew off_mean
  puts [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6s  %s" \
    $group $count $min $mean $max $skew $off_mean [expr {$mean - $register_mean}] $limit $result]
}

# All registers, then port registers against their limit
set failures 0
set register_mean [lindex [statistics [dict values $register_latency]] 2]
puts "clock tree of $level at $corner, parasitics $parasitics"
puts [format "%-24s %6s %8s %8s %8s %8s %8s %8s %6s  %s" \
  group pins min_ps mean_ps max_ps skew_ps off_mean to_regs limit result]
table_row registers [dict values $register_latency] - -

lassign [statistics [dict values $port_registers]] count min port_mean max skew off_mean
set result [expr {$off_mean <= $port_limit ? "pass" : "fail"}]
if {$result eq "fail"} {
  incr failures
}
table_row "port registers" [dict values $port_registers] $port_limit $result

# The port registers farthest from their mean, for the tree's owner
set distances [lmap {register value} $port_registers {list [expr {abs($value - $port_mean)}] $value $register}]
foreach entry [lrange [lsort -real -decreasing -index 0 $distances] 0 4] {
  lassign $entry distance value register
  puts [format "  %+8.1f ps  %-32s %s" [expr {$value - $port_mean}] [dict get $register_port $register] $register]
}

# Every port register with its leaf net and place, when a list is asked for
if {[info exists ::env(PORT_LIST)]} {
  set list_file [open $::env(PORT_LIST) w]
  foreach entry [lsort -real -index 1 [lmap {register value} $port_registers {list $register $value}]] {
    lassign $entry register value
    set inst [$block findInst $register]
    lassign [$inst getLocation] x y
    puts $list_file [format "%8.1f %8.1f %8.1f  %-40s %-24s %s" $value [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [[[$inst findITerm CLK] getNet] getName] [dict get $register_port $register] $register]
  }
  close $list_file
}

# SRAM clock pins by master, then each partition's clock pin
foreach master $sram_masters {
  set values [lmap {name entry} $macro_latency {
    if {[lindex $entry 0] ne $master} continue
    lindex $entry 1
  }]
  if {[llength $values]} {
    table_row $master $values - -
  }
}
foreach name [lsort [dict keys $macro_latency]] {
  lassign [dict get $macro_latency $name] master value
  if {$master ni $sram_masters} {
    table_row $name $value - -
  }
}

if {$failures} {
  puts FAIL
  exit 1
}
puts PASS
