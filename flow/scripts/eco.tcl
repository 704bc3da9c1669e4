set ::env(CORNERS) "SS FF"
source flow/scripts/setup.tcl
source flow/scripts/query.tcl
source flow/scripts/closure_views.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
# The ECO judges the sign-off's main mode, whose input budgets are the
# specification's, not the flow's own mode with its early inputs.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# EXTRACTION
# Extraction drops the router's patches from the database, so it runs in a
# session of its own, and the repair reads its SPEF.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/10_eco_start.spef
  write_logic_netlist $build/10_eco_start.v
  exit
}

# ROUTE
# Each detailed route runs in a session of its own. A second detailed_route
# in one session kept the first one's result: T10's two M3 violations came
# back at the same coordinates after the cell under them had moved, and the
# same move routed clean in a new session. A clean route is filled and
# written as the stage's result. A route that leaves violations is written
# for the next session (ECO_STEP=retry, at most three routes in all); a
# route that stops on a pin without an access point (DRT-1231) is retried
# from the database before it. What stays unrouted or in violation after
# the third route leaves the routed input to go on (the Makefile's rule).
#
# The router can stop on a pin that lost its access point, on a net that the
# ECO did not touch: the scan enable of an SDFHx1, whose pin has an M2 strap
# along the cell's edge, each time at the same flop (P12, T9). Rerouting that
# net alone stopped again at the same pin, since the wires around it block
# every access point. Every net with a pin within a micron of the flop then
# loses its wires. A violation that the router leaves is cleared the same
# way, and a violation against a supply via stack moves the cells whose pin
# of the net lies within a micron of it out from under the stack.
proc pin_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {![llength $box]} {
      set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
  }
  return $box
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

proc fill_and_write {} {
  global filler_masters build
  set fillers {}
  foreach master $filler_masters {
    foreach flavour {L R SL} {
      set name [regsub {_R$} $master _$flavour]
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        lappend fillers $name
      }
    }
  }
  filler_placement [lsort -unique $fillers]
  global_connect
  check_placement -verbose
  write_db $build/10_eco.odb
}

proc route_and_judge {attempt} {
  global build
  file delete -force $build/10_eco_retry.odb $build/10_eco_route_state.txt
  write_db $build/10_eco_before_route.odb
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/10_eco_drc.rpt -droute_end_iter 15 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  puts "FIGURE eco_route_attempts $attempt"
  if {$failed} {
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {set pin}]
    if {![llength $pins]} {
      puts "route attempt $attempt stopped: $message"
      return
    }
    file rename -force $build/10_eco_before_route.odb $build/10_eco_retry.odb
    set state [open $build/10_eco_route_state.txt w]
    puts $state [list failed $attempt $pins]
    close $state
    puts "route attempt $attempt stopped on [llength $pins] pins without an access point"
    return
  }
  file delete -force $build/10_eco_before_route.odb
  set report [open $build/10_eco_drc.rpt]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type} $text]
  puts "FIGURE eco_router_violations $violations"
  if {!$violations} {
    fill_and_write
    return
  }
  write_db $build/10_eco_retry.odb
  set state [open $build/10_eco_route_state.txt w]
  puts $state [list violations $attempt {}]
  close $state
  puts "route attempt $attempt left $violations violations"
}

# Clears the wires around what the last route left, and moves cells out
# from under supply via stacks. Returns the number of nets cleared.
proc prepare_retry {kind pins wide} {
  global build
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 1.0]
  set windows {}
  set named {}
  set moves {}
  set stack_boxes {}
  if {$kind eq "failed"} {
    foreach pin $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "no instance for the pin $pin that lost its access point"
      }
      set box [$inst getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  } else {
    set report [open $build/10_eco_drc.rpt]
    set text [read $report]
    close $report
    foreach {match sources x0 y0 x1 y1} [regexp -all -inline -line {srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      set window [list [expr {[ord::microns_to_dbu $x0] - $reach}] [expr {[ord::microns_to_dbu $y0] - $reach}] \
        [expr {[ord::microns_to_dbu $x1] + $reach}] [expr {[ord::microns_to_dbu $y1] + $reach}]]
      lappend windows $window
      set special 0
      set signal {}
      foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend named $name
        set net [find_net $block $name]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
          set special 1
        } elseif {$net ne "NULL"} {
          lappend signal $net
        }
      }
      if {$special} {
        lappend stack_boxes [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
        lassign $window wx0 wy0 wx1 wy1
        foreach net $signal {
          foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set inst [$iterm getInst]
            if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} continue
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
            lappend moves $inst
          }
        }
      }
    }
  }
  set cleared 0
  set moved 0
  if {[llength $moves]} {
    # A placement blockage over the via stack, 0.6 um to either side of the
    # violation and 1.5 um above and below it, so that the legaliser takes
    # the cell out sideways or past the next rails of the same strap. Every
    # other cell is locked; the moved cells' nets are routed again globally
    # and in detail.
    global_route -start_incremental
    set blockages {}
    foreach box $stack_boxes {
      lassign $box bx0 by0 bx1 by1
      lappend blockages [odb::dbBlockage_create $block [expr {$bx0 - [ord::microns_to_dbu 0.6]}] [expr {$by0 - [ord::microns_to_dbu 1.5]}] \
        [expr {$bx1 + [ord::microns_to_dbu 0.6]}] [expr {$by1 + [ord::microns_to_dbu 1.5]}]]
    }
    set candidates [lsort -unique $moves]
    set places [dict create]
    foreach inst $candidates {
      dict set places $inst [$inst getLocation]
      $inst setPlacementStatus PLACED
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $candidates $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst $candidates {
      if {[$inst getLocation] eq [dict get $places $inst]} continue
      incr moved
      lassign [dict get $places $inst] x0 y0
      lassign [$inst getLocation] x1 y1
      puts "[$inst getName] moved from [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] to [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] um, out from under a supply via stack"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    global_route -end_incremental
  }
  puts "FIGURE eco_cells_moved_off_stacks $moved"
  foreach name $named {
    set net [find_net $block $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  # Clock wires near the pin stay, since a revision may not touch the tree.
  # The second route clears only the nets with a pin in a window. On RB-T4
  # the box of all pins took 235 nets, the configuration broadcast among
  # them, whose new wires cost a path into u_pair3 6.8 ps after the repair
  # had read it. The third route clears every net whose pins span a window.
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    if {$wide} {
      set boxes [list [pin_box $net]]
    } else {
      set boxes [lmap iterm [$net getITerms] {
        set pin [$iterm getBBox]
        list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
      }]
    }
    set hit 0
    foreach box $boxes {
      if {![llength $box]} {
        continue
      }
      lassign $box x0 y0 x1 y1
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# A revision's edited database (flow/scripts/eco_revision.tcl), whose
# touched nets have no wires, takes its first route here.
if {$::env(ECO_STEP) eq "route"} {
  file delete -force $build/10_eco.odb
  route_and_judge 1
  exit
}

if {$::env(ECO_STEP) eq "retry"} {
  set state_file $build/10_eco_route_state.txt
  if {[file exists $build/10_eco.odb] || ![file exists $state_file]} {
    puts "no route to retry"
    exit
  }
  set state [open $state_file]
  lassign [read $state] kind attempt pins
  close $state
  set cleared [prepare_retry $kind $pins [expr {$attempt >= 2}]]
  puts "route attempt $attempt: [expr {$kind eq "failed" ? "pins without an access point" : "violations"}], $cleared nets around them cleared"
  route_and_judge [expr {$attempt + 1}]
  exit
}
read_closure_views
foreach report_corner $corners {
  read_spef -corner $report_corner $build/10_eco_start.spef
}
report_corner_slacks $corners "before the ECO"

# The routed database goes on unchanged when setup is met and hold keeps
# the level's hold target. A repair leaves hold the level's margin. The
# partition repairs hold that ends below 8 ps, to 10 ps: the flat timing of
# the whole design reads its paths with the top's clock slew at its pins,
# and R9's partition, +2.4 ps alone, missed hold there by 0.3 ps in u_pair1.
# The two figures sit here, not in the level's settings, which every stage
# reads: a change to them redoes the ECO stages only.
set eco_hold_levels {ulc_pair {8 10} ulc_top {0 5}}
lassign [dict get $eco_hold_levels $level] eco_hold_target eco_hold_margin
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "FIGURE eco_worst_setup_ps [format %.1f $worst_setup]"
puts "FIGURE eco_worst_hold_ps [format %.1f $worst_hold]"

# LEAF LATENCIES
# The tree step balances the top's leaves on estimated wires. Routed, they
# spread over 83 ps at SS (T9): the stream input registers 50 ps before the
# mean, the layer output registers 31 ps after it, so the port skew failed.
# Here each leaf's mean is read on the extraction at SS and at FF, and a leaf
# that lies more than leaf_window from the mean of all registers at either
# corner is moved by whole delay buffers, by the count that brings its worse
# corner nearest the mean. Wire delay does not scale with the cells, so a
# leaf with long wires lies later at FF than at SS: T10 judged the moves at
# SS alone, and its port registers spread to 45.2 ps at FF.
proc register_pins {block} {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[string match *DF* [[$inst getMaster] getName]]} {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [$inst getName]
    }
  }
  return $leaves
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
# The latest rising arrival at a pin at each corner, in ps. A pin with none
# stops the stage.
proc corner_arrivals {pin} {
  set arrivals {}
  foreach scene $::corners {
    utl::redirectStringBegin
    report_arrival -scene $scene [get_pins $pin]
    set text [utl::redirectStringEnd]
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text match arrival]} {
      error "no rising clock arrival at $pin at $scene: $text"
    }
    lappend arrivals $arrival
  }
  return $arrivals
}
# Each round's new cells take a prefix that no earlier round used.
proc fresh_prefix {block prefix} {
  set candidate $prefix
  for {set round 2} {[$block findInst ${candidate}_0] ne "NULL"} {incr round} {
    set candidate $prefix$round
  }
  return $candidate
}
# The worse corner's distance from the mean after a move by a number of
# delay buffers (negative: buffers taken out)
proc leaf_score {offsets delays count} {
  set worst 0.0
  foreach off $offsets delay $delays {
    set worst [expr {max($worst, abs($off + $count * $delay))}]
  }
  return $worst
}
# A level's own clock rules for the rounds come from its settings. A round
# with ECO_CLOCK=0 leaves the clock tree as it is.
set eco_clock [expr {![info exists ::env(ECO_CLOCK)] || $::env(ECO_CLOCK)}]
if {[info exists clock_rules_script]} {
  source $clock_rules_script
}
set leaf_moves {}
if {[info exists leaf_window] && $eco_clock} {
  set leaf_registers [register_pins $block]
  set leaf_means [dict create]
  set all_latencies [lrepeat [llength $corners] {}]
  dict for {name registers} $leaf_registers {
    set columns [lrepeat [llength $corners] {}]
    foreach register $registers {
      set index 0
      foreach arrival [corner_arrivals $register/CLK] {
        lset columns $index [concat [lindex $columns $index] $arrival]
        lset all_latencies $index [concat [lindex $all_latencies $index] $arrival]
        incr index
      }
    }
    dict set leaf_means $name [lmap column $columns {mean $column}]
  }
  set register_means [lmap column $all_latencies {mean $column}]
  set delay_columns [lrepeat [llength $corners] {}]
  foreach inst [$block getInsts] {
    if {[string match clkdelay_* [$inst getName]]} {
      set index 0
      foreach a [corner_arrivals [$inst getName]/A] y [corner_arrivals [$inst getName]/Y] {
        lset delay_columns $index [concat [lindex $delay_columns $index] [expr {$y - $a}]]
        incr index
      }
    }
  }
  set buffer_delays [lmap column $delay_columns {mean $column}]
  set buffer_delay [lindex $buffer_delays 0]
  foreach report_corner $corners register_mean $register_means delay $buffer_delays index [lsearch -all $corners *] {
    set offsets [lmap {name means} $leaf_means {expr {[lindex $means $index] - $register_mean}}]
    puts "FIGURE eco_register_mean_ps_$report_corner [format %.1f $register_mean]"
    puts "FIGURE eco_leaf_spread_ps_$report_corner [format %.1f [tcl::mathfunc::min {*}$offsets]] [format %+.1f [tcl::mathfunc::max {*}$offsets]]"
    puts "FIGURE eco_delay_buffer_ps_$report_corner [format %.1f $delay]"
  }
  dict for {name means} $leaf_means {
    set offsets [lmap value $means register_mean $register_means {expr {$value - $register_mean}}]
    if {[leaf_score $offsets $buffer_delays 0] > $leaf_window} {
      lappend leaf_moves [list $name $offsets]
    }
  }
}

if {$eco_clock && [llength [info commands level_leaf_moves]]} {
  set leaf_moves [level_leaf_moves $leaf_moves]
}

# SLEW
# The stages before the route repair slew on estimated wires. Routed, a
# BUFx10 that a placement repair put ahead of the correlator sums' clear
# (71 loads) left its far loads at 342 ps at SS against the 320 ps limit in
# the partition's sign-off (R11). The pins over the limit on the extraction
# get a buffer of their own at their centre, which also unloads the driver.
# A driver over the limit whose loads are within it is not mended here.
utl::redirectStringBegin
report_check_types -max_slew -violators
set slew_report [utl::redirectStringEnd]
set slew_loads [dict create]
set slew_drivers {}
foreach {match name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    error "slew violator $name is not one pin"
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if {[get_property $pin direction] ne "input"} {
    lappend slew_drivers $net_name $name
    continue
  }
  dict lappend slew_loads $net_name $pin
}
foreach {net_name name} $slew_drivers {
  if {![dict exists $slew_loads $net_name]} {
    error "slew violator $name is a driver whose loads are within the limit, which this stage does not mend"
  }
}
puts "FIGURE eco_slew_pins [llength [concat {*}[dict values $slew_loads]]]"

if {$worst_setup >= 0 && $worst_hold >= $eco_hold_target && ![llength $leaf_moves] && ![dict size $slew_loads]} {
  puts "FIGURE eco_changed_cells 0"
  file copy -force $input $build/10_eco.odb
  exit
}

# REPAIR
# Leaves first, then setup by sizing, threshold and pin swaps, then hold
# buffers. Setup buffers fail here (RSZ-0074: trees from the global routes
# miss pins). Fillers make room, and every cell that the repair leaves alone
# is locked, so that only new and resized cells move in legalisation.
remove_fillers
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set before [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set before_nets [$inst getName] [pin_nets $inst]
}

global_route -start_incremental

set slew_buffers 0
dict for {net pins} $slew_loads {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]
  set prefix [fresh_prefix $block ecoslew]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
    -buffer_name ${prefix}_$slew_buffers -net_name ${prefix}_${slew_buffers}_net
  puts "${prefix}_$slew_buffers drives [llength $pins] pins of $net"
  incr slew_buffers
}
puts "FIGURE eco_slew_buffers $slew_buffers"

# An early leaf gets a chain of buffers at its registers, when the paths
# that they launch keep the delay and a margin. A late leaf loses the last
# buffer of its delay chain, when the paths that its registers capture keep
# the buffer's delay and a margin. The new wires carry no extraction until
# the final stage, so the repair below reads them as pin loads only.
proc worst_slack_at {registers pins} {
  set worst 1e9
  foreach register $registers {
    foreach pin [get_pins -quiet [lmap name $pins {format %s/%s $register $name}]] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}
set leaf_margin 5.0
set balance_buffers 0
set removed_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set balance_prefix [fresh_prefix $block clkbalance]
proc format_offsets {offsets} {
  return [join [lmap off $offsets corner $::corners {format "%+.1f ps at %s" $off $corner}] ", "]
}
foreach move $leaf_moves {
  lassign $move name offsets
  set net [$block findNet $name]
  set registers [dict get $leaf_registers $name]
  set score [leaf_score $offsets $buffer_delays 0]
  # The late option takes out the last delay buffer of the leaf's chain.
  set driver [$net getFirstOutput]
  set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  set removable [expr {$driver_inst ne "NULL" && [regexp {^(clkdelay_|clkbalance)} [$driver_inst getName]]}]
  set best 0
  set best_score $score
  set most [expr {int(ceil([tcl::mathfunc::max {*}[lmap off $offsets delay $buffer_delays {expr {-$off / $delay}}]])) + 1}]
  for {set count 1} {$count <= $most} {incr count} {
    if {[leaf_score $offsets $buffer_delays $count] < $best_score} {
      set best $count
      set best_score [leaf_score $offsets $buffer_delays $count]
    }
  }
  if {$removable && [leaf_score $offsets $buffer_delays -1] < $best_score} {
    set best -1
    set best_score [leaf_score $offsets $buffer_delays -1]
  }
  if {$best > 0} {
    set headroom [worst_slack_at $registers {Q QN}]
    while {$best && $headroom < $best * $buffer_delay + $leaf_margin} {
      incr best -1
    }
    if {!$best || [leaf_score $offsets $buffer_delays $best] >= $score} {
      puts "leaf $name kept at [format_offsets $offsets]: [format %.1f $headroom] ps of setup on the paths it launches"
      continue
    }
    set count $best
    set sinks [lmap register $registers {[$block findInst $register] findITerm CLK}]
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [location [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set feed $net
    for {set step 0} {$step < $count} {incr step} {
      set buffer [odb::dbInst_create $block $buffer_master ${balance_prefix}_$balance_buffers]
      $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${balance_prefix}_${balance_buffers}_clk]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      set feed $output
      incr balance_buffers
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $feed
    }
    puts "leaf $name at [format_offsets $offsets]: $count buffers ahead of [llength $registers] registers, [format %.1f [leaf_score $offsets $buffer_delays $count]] ps from the mean after"
  } elseif {$best < 0} {
    set headroom [worst_slack_at $registers {D}]
    if {$headroom < $buffer_delay + $leaf_margin} {
      puts "leaf $name kept at [format_offsets $offsets]: [format %.1f $headroom] ps of setup on the paths it captures"
      continue
    }
    set feed [[$driver_inst findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set driver_name [$driver_inst getName]
    odb::dbInst_destroy $driver_inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbNet_destroy $net
    incr removed_buffers
    puts "leaf $name at [format_offsets $offsets]: $driver_name taken out, [format %.1f [leaf_score $offsets $buffer_delays -1]] ps from the mean after"
  } else {
    puts "leaf $name kept at [format_offsets $offsets]: no move brings its worse corner nearer the mean"
  }
}
puts "FIGURE eco_balance_buffers_added $balance_buffers"
puts "FIGURE eco_balance_buffers_removed $removed_buffers"

# A leaf that captures a setup miss gets one buffer ahead of its driver
# where the paths that it launches keep 25 ps and 10 to spare, as at global
# route. Pin swaps are left out: on P12 the repair read a swap on the old
# extraction as 7.3 ps gained, and the rerouted nets then lost 9.5 ps (P13).
source flow/scripts/useful_skew.tcl
set skew_buffers 0
if {$eco_clock} {
  set spared {}
  if {[llength [info commands level_spared_leaves]]} {
    set spared [level_spared_leaves eco]
  }
  set skew_buffers [delay_capture_leaves $block 25 10 [fresh_prefix $block ecoskew] $spared]
}
puts "FIGURE eco_skew_buffers $skew_buffers"

# Setup is repaired to 3 ps, since rerouted nets lost 1.8 ps between the
# repair and the sign-off on RB-T2.
repair_timing -setup -setup_margin 3 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0

# A threshold swap keeps the cell's footprint and pin shapes (the kit's
# flavours differ in implant only), so its wires stay. A new or resized cell,
# and a cell whose pins were swapped, has its nets routed again, since a pin
# swap leaves the old wires on the other pin.
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
}
set changed {}
set swapped {}
set rewired {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne $master} {
    if {[footprint [dict get $before $name]] eq [footprint $master] && [dict get $before_nets $name] eq [pin_nets $inst]} {
      lappend swapped $inst
    } else {
      lappend changed $inst
    }
  } elseif {[dict get $before_nets $name] ne [pin_nets $inst]} {
    lappend rewired $inst
  }
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "FIGURE eco_threshold_swaps [llength $swapped]"
puts "FIGURE eco_pin_swapped_cells [llength $rewired]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets on every new or resized cell lose their old wires and are routed
# again. A cell that only changed nets keeps the wires of the nets it stayed
# on, while its old and new nets are routed again.
set rerouted [dict create]
proc reroute {net} {
  upvar rerouted rerouted
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    return
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set rerouted [$net getName] 1
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    reroute [$iterm getNet]
  }
}
foreach inst $rewired {
  foreach iterm [$inst getITerms] old_name [dict get $before_nets [$inst getName]] {
    set net [$iterm getNet]
    if {$net eq "NULL" ? $old_name ne "" : [$net getName] ne $old_name} {
      reroute $net
      if {$old_name ne ""} {
        reroute [$block findNet $old_name]
      }
    }
  }
}
puts "FIGURE eco_changed_cells [expr {[llength $changed] + [llength $swapped] + [llength $rewired]}]"
puts "FIGURE eco_nets_rerouted [dict size $rerouted]"
global_route -end_incremental

# The trunk's double spacing rule reads as 258 spacing violations of the
# routed trunks against the rails on M1 and M2 (P12), which the first route
# had left and which are legal at the default spacing. The router would
# keep ripping up around them, so the rule is taken off for the ECO.
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr trunk_nets
  }
}
puts "FIGURE eco_rule_cleared_nets $trunk_nets"

# With only threshold swaps nothing is routed again.
if {![dict size $rerouted]} {
  puts "FIGURE eco_route_attempts 0"
  fill_and_write
  exit
}
route_and_judge 1
