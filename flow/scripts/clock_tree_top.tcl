set ::env(CORNERS) "SS FF"
source flow/scripts/setup.tcl
source flow/scripts/query.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

# SCAN OUTPUTS
# The RTL ties scan_out low outside shift. The chains end on flops without a
# reset, so an ungated scan_out was unknown after reset in the netlist's
# four-state run (T9). Each scan_out is gated by scan_en ahead of its output
# buffer, which keeps the buffer at the port and the port's net name (T10 had
# the gate behind the buffer, on a new net, and its netlist then drove each
# scan_out twice).
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm Y] getNet]
    break
  }
}
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_gates 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "[$bterm getName] is driven by [$port_buffer getName], not by a port buffer"
  }
  set input [$port_buffer findITerm A]
  set net [$input getNet]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$scan_gates]
  $gate setLocation {*}[location $port_buffer]
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block scan_out_gated_$scan_gates]
  $input disconnect
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  $input connect $gated
  incr scan_gates
}
puts "FIGURE scan_out_gates $scan_gates"

# LEGALISATION
# The chains pile up where the west column is full. With the default reach
# of 100 rows one repair buffer of the pilot store found no site (DPL-0036),
# so cells may move further.
set legal_reach {1000 400}
detailed_placement -max_displacement $legal_reach

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far from the registers. Their clock pins are taken off the net here and
# hung on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] eq $clock_net} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "FIGURE sram_clock_pins [llength $sram_clock_pins]"

# PARTITION CLOCK PINS
# The partitions carry their own trees, so they are taken off the net too.
# They get a branch of their own from the clock port after the top's tree
# is built.
set partitions [instances_of_master $block ulc_pair]
set partition_clock_pins {}
foreach partition $partitions {
  set pin [$partition findITerm clk]
  $pin disconnect
  lappend partition_clock_pins $pin
}

# TREE
# LVT buffers, like the flops. The tree is estimated on M5, where its long
# wires go, and routed on M4 and above.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree builder puts the clock gates on a tree of their own and delays it
# to match the plain registers, but it counts the gate as the sink, so the
# gated registers came a gate and two buffers late (120 ps). Without that
# balancing the gated tree starts early and lands close to the plain one.
# Its repair of long clock wires would take SLVT buffers, whose delay follows
# the corner otherwise than the LVT chains that balance the leaves (run T8:
# BUFx16f SLVT buffers on the west branch, the port registers late at FF).
set slvt_buffers [get_lib_cells {BUF*_SL INV*_SL}]
set_dont_use $slvt_buffers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels -apply_ndr none -repair_clock_nets -no_insertion_delay
unset_dont_use $slvt_buffers
set_dont_use $::env(DONT_USE)

# SRAMs ON THE TREE
# An SRAM clock pin loads as much as fifty flops, so each SRAM gets a clock
# buffer of its own beside its pins. The buffer is fed from the net three
# levels above the nearest leaf buffer, which clocks the SRAM a buffer delay
# or two ahead of the registers, so that its hold at the inputs needs fewer
# buffers. Only buffers reached from the clock pin through buffers alone
# qualify, never one behind a clock gate.
set free_nets [list $clock_net]
set leaves {}
for {set index 0} {$index < [llength $free_nets]} {incr index} {
  set net [lindex $free_nets $index]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match *BUF* [[$inst getMaster] getName]]} {
      continue
    }
    # Dummy loads that balance the tree drive nothing
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend free_nets $output
    foreach load [$output getITerms] {
      if {[string match *DF* [[[$load getInst] getMaster] getName]]} {
        lappend leaves [list {*}[location $inst] $inst]
        break
      }
    }
  }
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_pins [dict create]
foreach iterm $sram_clock_pins {
  dict lappend sram_pins [$iterm getInst] $iterm
}
set sram_buffers 0
dict for {sram pins} $sram_pins {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set nearest_distance 0
  foreach entry $leaves {
    lassign $entry leaf_x leaf_y leaf
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  for {set step 0} {$step < 2} {incr step} {
    set parent [$feed getFirstOutput]
    if {$parent ne "NULL" && [string match *BUF* [[[$parent getInst] getMaster] getName]]} {
      set feed [[[$parent getInst] findITerm A] getNet]
    }
  }

  # Beside the macro edge that holds the pins, for the legaliser to finish
  set name "clkbuf_sram_$sram_buffers"
  incr sram_buffers
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set outline [$sram getBBox]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set buffer_x [expr {[$outline xMin] - [ord::microns_to_dbu 4.0]}]
  } else {
    set buffer_x [expr {[$outline xMax] + [ord::microns_to_dbu 3.0]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts "[$sram getName] on $name from [$feed getName], nearest leaf [format %.1f [ord::dbu_to_microns $nearest_distance]] um away"
}

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival, which the SDC can take
# only once the tree is built, so it is read again.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# LONG CLOCK WIRES
# Trunk nets that reach both strips left some far loads over the clock slew
# limit (348 ps at SS against 320 in run T7). Each load whose estimated slew
# is over the threshold gets a buffer midway between it and its driver. This
# comes before the latencies are measured, since a buffer takes the long
# wire's load off the nets above it and moves every leaf below them.
set slow_loads {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max_rise]
    if {$slew > $clock_slew_threshold} {
      lappend slow_loads [list $driver $load $name $slew]
    }
  }
}
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set slew_buffers 0
foreach entry $slow_loads {
  lassign $entry driver load name slew
  lassign [pin_location $driver] driver_x driver_y
  lassign [pin_location $load] load_x load_y
  set x [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]]
  set y [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name clkslew_$slew_buffers -net_name clkslew_${slew_buffers}_clk
  puts "clkslew_$slew_buffers for $name ([format %.0f $slew] ps)"
  incr slew_buffers
}
puts "FIGURE clock_slew_buffers $slew_buffers"
if {$slew_buffers} {
  detailed_placement -max_displacement $legal_reach
  estimate_parasitics -placement
}

# PARTITION BRANCH
# The partitions' port registers lie a full partition tree behind their
# clock pins, so the pins are fed early: a root buffer beside the clock
# port, and one buffer between each two partitions.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set port_box [[$block findBTerm clk] getBBox]
set branch_root [odb::dbInst_create $block $buffer_master clkbuf_partitions]
$branch_root setLocation [$port_box xMin] [expr {[$port_box yMin] - [ord::microns_to_dbu 6.0]}]
$branch_root setPlacementStatus PLACED
[$branch_root findITerm A] connect $clock_net
set branch_net [odb::dbNet_create $block clk_partitions]
$branch_net setSigType CLOCK
[$branch_root findITerm Y] connect $branch_net
foreach {first second} $partition_clock_pins side {west east} {
  set first_box [$first getBBox]
  set second_box [$second getBBox]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_partitions_$side]
  $buffer setLocation [expr {([$first_box xMin] + [$second_box xMax]) / 2}] \
    [expr {[$first_box yMax] + [ord::microns_to_dbu 3.0]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $branch_net
  set net [odb::dbNet_create $block clk_partitions_$side]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $first connect $net
  $second connect $net
}

# TRUNK RULE
# Nets that drive only clock buffers form the trunk. They get twice the
# spacing, which lowers their coupling, and the default width, since wide M5
# wires broke its rect-only rule in the partition. The rule is set before
# the latencies are measured, since the estimate follows it. The delay chains
# added below are short hops and keep the default rule.
create_ndr -name clock_trunk -spacing *2
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set buffer_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match *BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffer_loads
      }
    }
  }
  if {$loads && $loads == $buffer_loads} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "FIGURE clock_trunk_nets $trunk_nets"

# LATENCY TARGET
# Every top register is aimed at one latency, equal to that of the
# partitions' port registers: the arrival at a partition's clock pin plus its
# own insertion delay, which the settings give as measured on the routed
# partition at SS. The top's registers sit in strips around the partitions,
# so the tree's leaves land far apart (290 ps of skew at placement). The
# target is the latest leaf or the partitions, whichever is later, and the
# rest are delayed to it by buffers ahead of their drivers. The partition
# trees and these buffers are the same LVT cells, so the match holds at the
# other corners.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Mean latency of the registers on each net that clocks registers. An SRAM
# counts 40 ps later than it is, so that it is aimed early for its hold.
proc leaf_latencies {block} {
  global sram_masters
  set sums [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *DF* $master]} {
      set net [[$inst findITerm CLK] getNet]
      dict lappend sums [$net getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    } elseif {$master in $sram_masters} {
      set net [[$inst findITerm clk] getNet]
      dict lappend sums [$net getName] [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + 40.0}]
    }
  }
  set means [dict create]
  dict for {name values} $sums {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc partition_latency {partitions port_latency} {
  set latencies [lmap partition $partitions {
    expr {[get_property [get_pins [$partition getName]/clk] arrival_max_rise] + $port_latency}
  }]
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# One buffer between a driver's clock input and its net
proc delay_driver {block inst index} {
  set input [clock_input $inst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkdelay_$index]
  lassign [location $inst] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clkdelay_${index}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm Y] connect $net
}

detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement
set leaves [leaf_latencies $block]
set partition_mean [partition_latency $partitions $partition_port_latency]
set target [tcl::mathfunc::max $partition_mean {*}[dict values $leaves]]
puts "FIGURE partition_port_latency_ps [format %.1f $partition_mean]"
puts "FIGURE clock_target_ps [format %.1f $target]"

# Registers of a net move behind a chain of buffers fed from it. The chain
# follows the registers alone: clock gates and buffers on the same net keep
# their place. Delaying the net's driver instead (run T7) delayed every gated
# branch below it as well, which landed a gate and two buffers late.
proc delay_loads {block net count first_index} {
  set sinks {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match *DF* [$master getName]] || [$master isBlock]} {
      lappend sinks $iterm
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $sinks]} {
    return 0
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set feed $net
  for {set step 0} {$step < $count} {incr step} {
    set index [expr {$first_index + $step}]
    set buffer [odb::dbInst_create $block $master clkdelay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clkdelay_${index}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    set feed $output
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $feed
  }
  return $count
}

# Each early net gets as many buffers as its distance to the target holds,
# in up to four passes. A buffer is counted at 30 ps and the count rounded
# down, so that chains fall short and the next pass tops them up. At 25 ps and
# rounded, the last buffer of a chain, which drives the registers, overshot
# the target by up to 35 ps.
#
# In the first pass each buffer or clock gate of the tree gets, ahead of its
# clock input, the delay that every leaf below it still needs, so that a
# delay shared by a branch is built once. Chains on every leaf (run T8, up to
# eight buffers each, 996 in all) filled the west column, and legalisation
# then moved port registers and chain buffers far from their places.
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match ICG* $master])} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [list $inst [$output getNet]]
      }
    }
  }
  return $children
}
proc subtree_need {net} {
  global leaves target needs
  set name [$net getName]
  if {[dict exists $needs $name]} {
    return [dict get $needs $name]
  }
  set need Inf
  if {[dict exists $leaves $name]} {
    set need [expr {max(0.0, $target - [dict get $leaves $name])}]
  }
  foreach child [clock_children $net] {
    set need [expr {min($need, [subtree_need [lindex $child 1]])}]
  }
  dict set needs $name $need
  return $need
}
proc share_delay {block net above} {
  global buffer_delay delay_buffers shared_buffers
  foreach child [clock_children $net] {
    lassign $child inst output
    set need [subtree_need $output]
    set count 0
    if {$need ne "Inf" && $need - $above > 1.5 * $buffer_delay} {
      set count [expr {int(($need - $above) / $buffer_delay)}]
    }
    for {set index 0} {$index < $count} {incr index} {
      delay_driver $block $inst $delay_buffers
      incr delay_buffers
      incr shared_buffers
    }
    share_delay $block $output [expr {$above + $count * $buffer_delay}]
  }
}

set buffer_delay 30.0
set delay_buffers 0
set shared_buffers 0
for {set pass 0} {$pass < 5} {incr pass} {
  set added 0
  set count [expr {round(($target - $partition_mean) / $buffer_delay)}]
  for {set index 0} {$index < $count} {incr index} {
    delay_driver $block $branch_root $delay_buffers
    incr delay_buffers
    incr added
  }
  if {$pass == 0} {
    set needs [dict create]
    set before $delay_buffers
    share_delay $block $clock_net 0.0
    incr added [expr {$delay_buffers - $before}]
  } else {
    set early [dict filter $leaves script {name latency} {expr {$target - $latency > $buffer_delay / 2}}]
    dict for {name latency} $early {
      set count [expr {max(1, int(($target - $latency) / $buffer_delay))}]
      set inserted [delay_loads $block [$block findNet $name] $count $delay_buffers]
      incr delay_buffers $inserted
      incr added $inserted
    }
  }
  if {!$added} {
    break
  }
  detailed_placement -max_displacement $legal_reach
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::delays_invalid
  set leaves [leaf_latencies $block]
  puts "pass $pass: $added buffers, leaves [format %.1f [tcl::mathfunc::min {*}[dict values $leaves]]] to [format %.1f [tcl::mathfunc::max {*}[dict values $leaves]]] ps"
  set partition_mean [partition_latency $partitions $partition_port_latency]
}
set latencies [dict values $leaves]
puts "FIGURE clock_delay_buffers $delay_buffers"
puts "FIGURE clock_shared_delay_buffers $shared_buffers"
puts "FIGURE clock_leaf_latency_ps [format %.1f [tcl::mathfunc::min {*}$latencies]] [format %.1f [tcl::mathfunc::max {*}$latencies]]"
puts "FIGURE partition_port_latency_ps [format %.1f $partition_mean]"
dict for {name latency} $leaves {
  if {$latency - $target > $buffer_delay / 2} {
    puts "late: $name [format %.1f $latency] ps"
  }
}
foreach partition $partitions {
  puts "[$partition getName]: port registers at [format %.1f [partition_latency [list $partition] $partition_port_latency]] ps"
}

report_worst_slack -max
report_worst_slack -min
write_db $build/7_cts_tree.odb

# REPAIR
# Hold is repaired at SS and FF together, with a margin for the flat timing
# of the whole design, which reads hold inside a partition a few ps worse.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Gated branches that land late leave some hold to repair, more than the
# default fifth of the instance count allows.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
repair_design -slew_margin 15 -cap_margin 10
detailed_placement -max_displacement $legal_reach
check_placement -verbose

# NAMES
# Clock cells and nets named after a gated clock keep its hierarchy divider
# (clkbuf_0_u_loop/u_filter/gains_clk). An SPEF reader on the flat database
# takes such a name for a path and left 95 loaded clock nets of run T7
# without parasitics, so the divider becomes an underscore.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk* $name] && [string first / $name] >= 0} {
    $inst rename [string map {/ _} $name]
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clknet_* $name] && [string first / $name] >= 0} {
    $net rename [string map {/ _} $name]
    incr renamed
  }
}
puts "FIGURE clock_names_changed $renamed"
write_db $build/7_cts_unmirrored.odb

# REPORTS
estimate_parasitics -placement
report_corner_slacks $corners ""
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_long_paths $build/7_cts_paths.txt 40
report_cells $block

