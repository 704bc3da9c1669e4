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

# TREE
# LVT buffers, like the flops. The tree is estimated on M5, where its long
# wires go, and routed on M4 and above.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels -apply_ndr none -repair_clock_nets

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

# TRUNK RULE
# Nets that drive only clock buffers form the trunk. They get twice the
# spacing, which lowers their coupling. Twice the width as well left 18
# rect-only violations at the ends of wide M5 wires after 64 router
# iterations, so the width stays at the default.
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

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival, which the SDC can take
# only once the tree is built, so it is read again.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Hold is repaired at SS and FF together, with a margin for the flat timing
# of the whole design, which reads hold inside a partition a few ps worse.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin 15 -cap_margin 10
detailed_placement
check_placement -verbose
write_db $build/7_cts_unmirrored.odb

# REPORTS
estimate_parasitics -placement
report_corner_slacks $corners ""
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_long_paths $build/7_cts_paths.txt 40
report_cells $block

