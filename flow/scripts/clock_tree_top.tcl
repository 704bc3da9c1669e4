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

# TOP REGISTER DELAY
# Top registers are aimed at the partitions' port registers: the arrival at
# a partition's clock pin plus its own insertion delay, which the settings
# give as measured on the routed partition at SS. Buffers go between the
# clock port and the root of the top's tree, one at a time, until the two
# means lie within 10 ps at SS. The partition tree and the delay chain are
# made of the same LVT buffers, so the match holds at the other corners.
proc mean_register_latency {block} {
  set latencies {}
  foreach inst [$block getInsts] {
    if {[string match *DF* [[$inst getMaster] getName]]} {
      lappend latencies [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

proc mean_partition_latency {partitions port_latency} {
  set latencies [lmap partition $partitions {
    expr {[get_property [get_pins [$partition getName]/clk] arrival_max_rise] + $port_latency}
  }]
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

detailed_placement
estimate_parasitics -placement
set register_mean [mean_register_latency $block]
set partition_mean [mean_partition_latency $partitions $partition_port_latency]
puts "FIGURE top_register_latency_ps [format %.1f $register_mean]"
puts "FIGURE partition_port_latency_ps [format %.1f $partition_mean]"

# The tree builder leaves two trees on the port's net, one for plain
# registers and one for those behind clock gates, so the chain is put
# between the port and every load except the partition branch.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
lassign [location $branch_root] root_x root_y
set delay_buffers 0
while {$partition_mean - $register_mean > 10.0 && $delay_buffers < 40} {
  set buffer [odb::dbInst_create $block $delay_master clkdelay_$delay_buffers]
  $buffer setLocation $root_x [expr {$root_y - [ord::microns_to_dbu 2.0]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clkdelay_${delay_buffers}_clk]
  $net setSigType CLOCK
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $branch_root} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  incr delay_buffers
  detailed_placement
  estimate_parasitics -placement
  set register_mean [mean_register_latency $block]
  set partition_mean [mean_partition_latency $partitions $partition_port_latency]
}
puts "FIGURE clock_delay_buffers $delay_buffers"
puts "FIGURE top_register_latency_ps [format %.1f $register_mean]"
puts "FIGURE partition_port_latency_ps [format %.1f $partition_mean]"
foreach partition $partitions {
  puts "[$partition getName]: port registers at [format %.1f [mean_partition_latency [list $partition] $partition_port_latency]] ps"
}

# TRUNK RULE
# Nets that drive only clock buffers form the trunk. They get twice the width
# and spacing, which lowers their resistance and coupling.
create_ndr -name clock_trunk -width *2 -spacing *2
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

report_worst_slack -max
report_worst_slack -min
write_db $build/7_cts_tree.odb

# REPAIR
# Hold is repaired at SS and FF together, with a margin for the flat timing
# of the whole design, which reads hold inside a partition a few ps worse.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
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

