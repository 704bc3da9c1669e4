set ::env(CORNERS) "SS FF"
source flow/scripts/setup.tcl
source flow/scripts/query.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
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
  write_spef $build/repair_start.spef
  exit
}
foreach report_corner $corners {
  read_spef -corner $report_corner $build/repair_start.spef
}
report_corner_slacks $corners "before the repair"

set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "FIGURE eco_repair_start_setup_ps [format %.1f $worst_setup]"
puts "FIGURE eco_repair_start_hold_ps [format %.1f $worst_hold]"
if {$worst_setup >= 0 && $worst_hold >= 0} {
  puts "FIGURE eco_repair_cells 0"
  file copy -force $input $build/repair.odb
  exit
}

# REPAIR
# A revision keeps the base's clock tree, so there are no skew or leaf
# buffers here, unlike the base's own ECO stage. Setup is repaired by sizing
# and threshold voltage, since setup buffers fail on routed nets (RSZ-0074),
# and hold by buffers. Every cell that the repair leaves alone is locked.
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
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [pin_nets $inst]]
}

global_route -start_incremental
if {$worst_setup < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
}
repair_timing -hold -hold_margin 5 -setup_margin 0

# A threshold swap keeps the cell's footprint and pins, so its wires stay.
# Every other change reroutes the nets of the cell.
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
}
set changed 0
set swapped 0
set rerouted [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set moved 0
  if {![dict exists $before $name]} {
    set moved 1
  } else {
    lassign [dict get $before $name] old_master old_nets
    if {$old_master ne $master && [footprint $old_master] ne [footprint $master]} {
      set moved 1
    } elseif {$old_master ne $master} {
      incr swapped
    }
  }
  if {$moved || ([dict exists $before $name] && [lindex [dict get $before $name] 1] ne [pin_nets $inst])} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  if {!$moved && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "FIGURE eco_repair_threshold_swaps $swapped"
puts "FIGURE eco_repair_cells $changed"
puts "FIGURE eco_repair_nets_rerouted [dict size $rerouted]"
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ROUTING
# The nets of new, resized and rewired cells lose their wires and are routed
# again; the rest keep theirs. The clock trunks' double-spacing rule is taken
# off first, as in the base's ECO stage: reloaded, the trunks read as
# spacing violations against the rails, legal at the default spacing, and
# the router ripped up around them. On revision B's top the route that kept
# the rule and cleared every wire started from 6,472 violations after the
# patch step had routed clean. With threshold swaps alone the wires stay as
# they are.
if {[dict size $rerouted]} {
  set trunk_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr trunk_nets
    }
  }
  puts "FIGURE eco_repair_rule_cleared_nets $trunk_nets"
  detailed_route -output_drc $build/repair_drc.rpt -droute_end_iter 30 -verbose 1
  set report [open $build/repair_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "FIGURE eco_repair_drc_violations $violations"
  if {$violations} {
    error "the route leaves $violations violations"
  }
}

# FILL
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

write_db $build/repair.odb
