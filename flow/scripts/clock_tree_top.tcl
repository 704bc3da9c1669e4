set ::env(CORNERS) "SS FF"
source flow/scripts/setup.tcl
source flow/scripts/query.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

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
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels -apply_ndr none -repair_clock_nets -no_insertion_delay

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

detailed_placement
estimate_parasitics -placement
set leaves [leaf_latencies $block]
set partition_mean [partition_latency $partitions $partition_port_latency]
set target [tcl::mathfunc::max $partition_mean {*}[dict values $leaves]]
puts "FIGURE partition_port_latency_ps [format %.1f $partition_mean]"
puts "FIGURE clock_target_ps [format %.1f $target]"

# Drivers of the nets above a net, up to the clock port
proc upstream_nets {block name} {
  set found {}
  set net [$block findNet $name]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $found
    }
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $found
    }
    set net [$input getNet]
    lappend found [$net getName]
  }
}

# Each early net gets as many buffers as its distance to the target holds,
# about 25 ps each, in up to three passes. A net that lies below another
# early net waits for a later pass, since the buffers above delay it too.
set buffer_delay 25.0
set delay_buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
  set added 0
  set count [expr {round(($target - $partition_mean) / $buffer_delay)}]
  for {set index 0} {$index < $count} {incr index} {
    delay_driver $block $branch_root $delay_buffers
    incr delay_buffers
    incr added
  }
  set early [dict filter $leaves script {name latency} {expr {$target - $latency > $buffer_delay / 2}}]
  dict for {name latency} $early {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL" || [clock_input [$driver getInst]] eq "NULL"} {
      continue
    }
    set nested 0
    foreach upstream [upstream_nets $block $name] {
      if {[dict exists $early $upstream]} {
        set nested 1
        break
      }
    }
    if {$nested} {
      continue
    }
    set count [expr {round(($target - $latency) / $buffer_delay)}]
    for {set index 0} {$index < $count} {incr index} {
      delay_driver $block [$driver getInst] $delay_buffers
      incr delay_buffers
      incr added
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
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
puts "FIGURE clock_leaf_latency_ps [format %.1f [tcl::mathfunc::min {*}$latencies]] [format %.1f [tcl::mathfunc::max {*}$latencies]]"
puts "FIGURE partition_port_latency_ps [format %.1f $partition_mean]"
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
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/7_cts.odb

# REPORTS
estimate_parasitics -placement
report_corner_slacks $corners ""
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_long_paths $build/7_cts_paths.txt 40
report_cells $block

