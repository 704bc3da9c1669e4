source flow/scripts/setup.tcl
source flow/scripts/query.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# In the partition the scan flops are cut into equal strips from west to east,
# one a chain. Each chain runs down the west half of its strip and back up
# the east half, so that it starts and ends near the north edge.
#
# At the top no row crosses the partitions, so a link between the south strip
# and the north strip would be a long wire with no room for a repeater. The
# flops are therefore ordered along one path, east along the south strip, up
# the east margin and back west along the north strip to the west column, and
# the path is cut into the chains. Every chain then passes through its chain
# in each partition in turn.
#
# Each scan flop inverts the shifted data, so the report gives each segment's
# parity for the shift test.
set partitions [instances_of_master $block ulc_pair]
set flops {}
foreach flop [instances_of_master $block SDFH*] {
  lappend flops [list {*}[location $flop] $flop]
}
set chains {}
if {![llength $partitions]} {
  set flops [lsort -integer -index 0 $flops]
  set per_chain [expr {double([llength $flops]) / $scan_chains}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $strip $half end]]
    lappend chains [lmap entry [concat $down $up] {lindex $entry 2}]
  }
} else {
  set partition_bottom [tcl::mathfunc::min {*}[lmap partition $partitions {[$partition getBBox] yMin}]]
  set south {}
  set rest {}
  foreach entry $flops {
    if {[lindex $entry 1] < $partition_bottom} {
      lappend south $entry
    } else {
      lappend rest $entry
    }
  }
  set path [concat [lsort -integer -index 0 $south] [lsort -integer -decreasing -index 0 $rest]]

  # Terminal flops
  # Each chain ends on the flop nearest its scan_out pin, after the
  # partitions, since the last partition is 400 um east of the pins and its
  # chain end missed the output budget in func mode by 22 ps (run T8).
  set terminals {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest 0
    set nearest_distance -1
    for {set index 0} {$index < [llength $path]} {incr index} {
      lassign [lindex $path $index] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    lappend terminals [lindex $path $nearest 2]
    set path [lreplace $path $nearest $nearest]
  }

  set per_chain [expr {double([llength $path]) / $scan_chains}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set piece [lrange $path [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
    lappend chains [lmap entry $piece {lindex $entry 2}]
  }
}

set report [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set driver [$block findBTerm "scan_in\[$chain\]"]
  foreach flop $order {
    reconnect [$flop findITerm SI] [driven_net $block $driver "scan_in\[$chain\]"]
    set driver [$flop findITerm QN]
  }
  foreach partition $partitions {
    reconnect [$partition findITerm "scan_in\[$chain\]"] [driven_net $block $driver "scan_link_${chain}_[$partition getName]"]
    set driver [$partition findITerm "scan_out\[$chain\]"]
  }
  if {[llength $partitions]} {
    set terminal [lindex $terminals $chain]
    reconnect [$terminal findITerm SI] [driven_net $block $driver "scan_terminal_${chain}"]
    set driver [$terminal findITerm QN]
    lappend order $terminal
  }
  reconnect [$block findBTerm "scan_out\[$chain\]"] [driven_net $block $driver "scan_out\[$chain\]"]

  set first [expr {[llength $order] ? [[lindex $order 0] getName] : "-"}]
  set last [expr {[llength $order] ? [[lindex $order end] getName] : "-"}]
  puts $report "chain $chain flops [llength $order] inverting [expr {[llength $order] % 2}] first $first last $last partitions [llength $partitions]"
}
close $report
puts "FIGURE scan_chains $scan_chains"
puts "FIGURE scan_chain_flops [llength $flops]"

# PORT BUFFERS
# After stitching, so that the scan ports get theirs too. The clock is left
# to the tree. buffer_ports skips an input whose only load is a buffer
# already, and the timing-driven placer had put such a repeater 145 um from
# upd_delay[0] in the partition (372 ps of slew at SS, run P11). Every input
# without a buffer at its pin therefore gets one there. The buffers are not
# marked dont_touch, since repair then cannot buffer the nets around them
# (RSZ-3006 at an output buffer, run P12).
buffer_ports
set port_reach [ord::microns_to_dbu 10.0]
set port_buffers 0
set added_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "clk" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set beside {}
  set loads {}
  set first_load NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [location $inst] x y
    if {[string match BUF* [[$inst getMaster] getName]] && abs($x - $pin_x) + abs($y - $pin_y) < $port_reach} {
      lappend beside $inst
    }
    if {[$iterm isInputSignal]} {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      set first_load $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT" && ![llength $beside] && [llength $loads]} {
    set name port_buffer_$added_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $loads] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name $name -net_name ${name}_out
    lappend beside [[[$first_load getNet] getFirstOutput] getInst]
    puts "$name at [$bterm getName]"
    incr added_buffers
  }
  incr port_buffers [llength $beside]
}
puts "FIGURE port_buffers $port_buffers"
puts "FIGURE port_buffers_added $added_buffers"

# LEGALISATION
# The database that CI checks is legal, so no cell overlaps a keep-out that
# the global placer only approaches.
detailed_placement

# CONSTRAINTS
# Every endpoint is constrained and every register clocked, with the scan
# ports in place. Only the settings' asynchronous inputs, bounded by a
# maximum delay instead, may lack an input delay.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay]} {
  error "the constraints leave paths unconstrained"
}
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set missing [lrange [split [string trim [sta::redirect_string_end]] "\n"] 1 end]
foreach port $missing {
  if {[string trim $port] ni $asynchronous_inputs} {
    error "input [string trim $port] has no input delay"
  }
}

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/5_global_place.odb
