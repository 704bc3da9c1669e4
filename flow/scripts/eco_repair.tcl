set ::env(CORNERS) "SS FF"
source flow/scripts/setup.tcl
source flow/scripts/query.tcl
source flow/scripts/closure_views.tcl
source flow/scripts/eco_place.tcl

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
  write_logic_netlist $build/repair_start.v
  exit
}
read_closure_views
foreach report_corner $corners {
  read_spef -corner $report_corner $build/repair_start.spef
}
report_corner_slacks $corners "before the repair"

set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "FIGURE eco_repair_start_setup_ps [format %.1f $worst_setup]"
puts "FIGURE eco_repair_start_hold_ps [format %.1f $worst_hold]"

# NAMES
# The patch step names each tie net after its tie cell, and the netlist
# that the final stage writes then declares a wire and a cell of one name,
# which the sign-off's Yosys refuses (revision B's top, run RB-T1). Such
# nets take the suffix _net.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "FIGURE eco_repair_nets_renamed $renamed"

# SLEW
# New flops on an existing scan-enable net can take its far end over the
# slew limit: on revision B's top three new flops' SE pins read 332 ps
# against 320, behind a BUFx16f whose net is long. The pins over the limit
# get a buffer of their own at their centre. New loads can also take a
# small driver over the limit at its own output (build R9, an INVx1 in the
# loop filter at 362 ps with 21 loads). Its loads are then over the limit
# too, and their buffer unloads the driver.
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
    error "slew violator $name is a driver whose loads are within the limit, which this step does not mend"
  }
}
puts "FIGURE eco_repair_slew_drivers [expr {[llength $slew_drivers] / 2}]"
puts "FIGURE eco_repair_slew_pins [llength [concat {*}[dict values $slew_loads]]]"

# HOLD MARGIN
# On revision B's top the sign-off read hold at FF 9 ps below the flow's
# extraction on a scan input path (scan_in[0] to u_pilot_store/chip_word[7],
# -3.4 ps), so hold is repaired to 10 ps.
set hold_margin 10

# SETUP MARGIN
# On RB-T2 this step repaired setup to +1.2 ps on its own extraction, and
# the sign-off then read -0.6 ps on the same path (stage3_step[8] to
# emit_delay[15], the clamp's new stage), after the changed nets had been
# routed again. Setup is repaired to 5 ps.
set setup_margin 5
if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin && ![dict size $slew_loads]} {
  puts "FIGURE eco_repair_cells 0"
  if {$renamed} {
    write_db $build/repair.odb
  } else {
    file copy -force $input $build/repair.odb
  }
  exit
}

# REPAIR
# A revision keeps the base's clock tree, so there are no skew or leaf
# buffers here, unlike the base's own ECO stage. Setup is repaired by sizing
# and threshold voltage, since setup buffers fail on routed nets (RSZ-0074),
# and hold by buffers. Every base cell keeps its place, so a resize that
# does not fit where the cell stands is cut back to one that does, and the
# repair runs again with that cell held.
remove_fillers
set snapshot [place_snapshot $block]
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
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_${slew_buffers}_net
  puts "eco_slew_$slew_buffers drives [llength $pins] pins of $net"
  incr slew_buffers
}
puts "FIGURE eco_repair_slew_buffers $slew_buffers"
set held_in_place {}
if {$worst_setup < $setup_margin} {
  set held_in_place [repair_setup_in_place $block $snapshot $before -setup_margin $setup_margin \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap]
}

# Hold buffers keep the setup margin too. On RB-T4 they took a
# configuration input path into u_pair3 from +5.2 ps of setup to the edge,
# and its rerouted wires then left flat timing at -1.6 ps.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
lappend held_in_place {*}[fit_in_place $block $snapshot $before]
foreach inst [lsort -unique $held_in_place] {
  $inst setDoNotTouch 0
}
puts "FIGURE eco_repair_sizes_cut_back [llength [lsort -unique $held_in_place]]"

# A threshold swap keeps the cell's footprint and pins, so the cell stays
# where it is, but the incremental global route's end takes the wires of its
# nets all the same: in build R2 a repair of revision C's top that only
# swapped one repeater (wire3654) and so routed nothing left both of its
# nets open, which the command's routing, LVS and parasitics checks failed.
# The nets of a swapped cell are routed again like those of any changed
# cell.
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
  set new_size 0
  set swap 0
  if {![dict exists $before $name]} {
    set new_size 1
  } else {
    lassign [dict get $before $name] old_master old_nets
    if {$old_master ne $master && [footprint $old_master] ne [footprint $master]} {
      set new_size 1
    } elseif {$old_master ne $master} {
      incr swapped
      set swap 1
    }
  }
  if {$swap} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  if {$new_size || ([dict exists $before $name] && [lindex [dict get $before $name] 1] ne [pin_nets $inst])} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_in_place $block $snapshot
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
# patch step had routed clean. The route itself is the ECO stage's route
# step (flow/scripts/eco.tcl, ECO_STEP=route), each detailed route in a
# session of its own, at most three, which also fills: in the second build
# of revision B's top (RB-T2), a route here in the repair's own session
# stopped on a scan enable pin left without an access point (DRT-1231,
# u_timebase/g_copy[2].u_copy/tb_pilot_window), which that step clears and
# routes again.
if {[dict size $rerouted]} {
  set trunk_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr trunk_nets
    }
  }
  puts "FIGURE eco_repair_rule_cleared_nets $trunk_nets"
  # The nets to be routed keep their distance from the trunks
  # (keep_trunk_clearance, flow/scripts/eco_place.tcl).
  puts "FIGURE eco_repair_trunk_clearance_nets [keep_trunk_clearance $block]"
  write_db $build/repair_edit.odb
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

write_db $build/repair.odb
