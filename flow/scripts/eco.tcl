set ::env(CORNERS) "SS FF"
source flow/scripts/setup.tcl
source flow/scripts/query.tcl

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
  exit
}
foreach report_corner $corners {
  read_spef -corner $report_corner $build/10_eco_start.spef
}
report_corner_slacks $corners "before the ECO"

# The routed database goes on unchanged when setup and hold are met. A
# repair leaves hold a margin.
set eco_hold_margin 5
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "FIGURE eco_worst_setup_ps [format %.1f $worst_setup]"
puts "FIGURE eco_worst_hold_ps [format %.1f $worst_hold]"
if {$worst_setup >= 0 && $worst_hold >= 0} {
  puts "FIGURE eco_changed_cells 0"
  file copy -force $input $build/10_eco.odb
  exit
}

# REPAIR
# Setup by sizing, threshold and pin swaps, then hold buffers. Setup buffers
# fail here (RSZ-0074: trees from the global routes miss pins). Clock nets
# keep their routes: a skew buffer on a routed leaf (P12) left the router at
# 265 violations, and after a lost pin access at 515, as a full reroute had
# on P11, so useful skew ends at global route. Fillers make
# room, and every cell that the repair leaves alone is locked, so that only
# new and resized cells move in legalisation.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

if {$worst_setup < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets on every new or resized cell lose their old wires and are routed
# again
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted [$net getName] 1
  }
}
puts "FIGURE eco_changed_cells [llength $changed]"
puts "FIGURE eco_nets_rerouted [dict size $rerouted]"
global_route -end_incremental

# The router stopped three times on P12 on a pin that lost its access point
# (DRT-1231), on a net that the ECO had not touched, after two passes that
# left 260 spacing violations on M1 and M2. Rerouting that net too did not
# help. A route that fails or leaves a violation keeps the routed input, and
# the misses stand.
set failed [catch {detailed_route -output_drc $build/10_eco_drc.rpt -droute_end_iter 30 -verbose 1} message]
set violations 0
if {!$failed} {
  set report [open $build/10_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
if {$failed || $violations} {
  puts "FIGURE eco_changed_cells 0"
  puts "the ECO's route failed ([expr {$failed ? $message : "$violations violations"}]), so the routed input goes on"
  file copy -force $input $build/10_eco.odb
  exit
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

write_db $build/10_eco.odb
