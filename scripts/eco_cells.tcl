proc stop {message} {
  puts "FAIL: $message"
  puts FAIL
  exit 1
}

# INPUTS
# START is the routed database that the ECO began from, INPUT the ECO's own.
foreach name {START INPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not given"
  }
}
foreach name {START INPUT LIMITS} {
  if {[info exists ::env($name)] && ![file readable $::env($name)]} {
    stop "$name: no file $::env($name)"
  }
}

# LIMITS
# The requirements allow 250 cells added or moved at each level. A limits
# file may tighten the budget, never loosen it.
set eco_cell_budget 250
if {[info exists ::env(LIMITS)]} {
  source $::env(LIMITS)
  if {$eco_cell_budget > 250} {
    stop "$::env(LIMITS) loosens the budget to $eco_cell_budget cells"
  }
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START)
set start_block [[$start_db getChip] getBlock]
read_db $::env(INPUT)
set eco_block [ord::get_db_block]
if {[$start_block getName] ne [$eco_block getName]} {
  stop "the ECO database holds [$eco_block getName], its start [$start_block getName]"
}

# CELLS
# Fill and decap cells are left out, because every ECO removes them and
# fills again. Taps are counted, since nothing inserts them again.
proc counted {inst} {
  return [expr {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]}]
}

# A clock-tree cell drives a clock net or is a clock gate. Registers and
# blocks are the tree's sinks, and their clock nets are compared instead.
proc clock_cell {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return 1
  }
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc clock_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

proc describe {inst} {
  return "[$inst getName] ([[$inst getMaster] getName])"
}

set start_cells [dict create]
foreach inst [$start_block getInsts] {
  if {[counted $inst]} {
    dict set start_cells [$inst getName] $inst
  }
}

set added {}
set removed {}
set resized {}
set moved {}
set clock_changes {}
set sinks_reclocked {}
foreach inst [$eco_block getInsts] {
  if {![counted $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $inst
    if {[clock_cell $inst]} {
      lappend clock_changes "added [describe $inst]"
    }
    continue
  }
  set old [dict get $start_cells $name]
  dict unset start_cells $name
  set is_clock_cell [expr {[clock_cell $old] || [clock_cell $inst]}]
  if {[[$old getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    if {$is_clock_cell} {
      lappend clock_changes "resized [describe $old] to [[$inst getMaster] getName]"
    }
  }
  if {[$old getLocation] ne [$inst getLocation] || [$old getOrient] ne [$inst getOrient]} {
    lappend moved $inst
    if {$is_clock_cell} {
      lappend clock_changes "moved [describe $inst] from [$old getLocation] to [$inst getLocation]"
    }
  }
  if {!$is_clock_cell && [clock_pins $old] ne [clock_pins $inst]} {
    lappend sinks_reclocked "[describe $inst]: [clock_pins $old] became [clock_pins $inst]"
  }
}
# A register that the revision renames keeps its flop: a removed and an
# added cell of one master in one place count as renamed.
set places [dict create]
dict for {name inst} $start_cells {
  dict lappend places [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] $name
}
set renamed 0
set still_added {}
foreach inst $added {
  set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set old_names [expr {[dict exists $places $place] ? [dict get $places $place] : {}}]
  set old_names [lmap name $old_names {expr {[dict exists $start_cells $name] ? $name : [continue]}}]
  if {[llength $old_names] == 1} {
    dict unset start_cells [lindex $old_names 0]
    incr renamed
  } else {
    lappend still_added $inst
  }
}
set added $still_added
dict for {name inst} $start_cells {
  lappend removed $inst
  if {[clock_cell $inst]} {
    lappend clock_changes "removed [describe $inst]"
  }
}

# CLOCK NETS
# A new register may join a leaf net, so leaf wires may change. A clock net
# that appears or disappears means a changed tree.
set start_clock_nets {}
foreach net [$start_block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend start_clock_nets [$net getName]
  }
}
set eco_clock_nets {}
foreach net [$eco_block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend eco_clock_nets [$net getName]
  }
}
foreach name [lsort $start_clock_nets] {
  if {[$eco_block findNet $name] eq "NULL" || [[$eco_block findNet $name] getSigType] ne "CLOCK"} {
    lappend clock_changes "clock net $name is gone"
  }
}
foreach name [lsort $eco_clock_nets] {
  if {[$start_block findNet $name] eq "NULL" || [[$start_block findNet $name] getSigType] ne "CLOCK"} {
    lappend clock_changes "clock net $name is new"
  }
}

# FIGURES
set changed [expr {[llength $added] + [llength $moved]}]
puts "FIGURE eco_cells_added [llength $added]"
puts "FIGURE eco_cells_removed [llength $removed]"
puts "FIGURE eco_cells_renamed $renamed"
puts "FIGURE eco_cells_resized [llength $resized]"
puts "FIGURE eco_cells_moved [llength $moved]"
puts "FIGURE eco_cells_added_or_moved $changed"
puts "FIGURE eco_cell_budget $eco_cell_budget"
puts "FIGURE eco_clock_tree_changes [llength $clock_changes]"
puts "FIGURE eco_sinks_reclocked [llength $sinks_reclocked]"
# Every removed and moved cell is listed, since the [frozen] tables name them
foreach {label cells shown} [list added $added 20 removed $removed 1000 resized $resized 20 moved $moved 1000] {
  foreach inst [lrange $cells 0 [expr {$shown - 1}]] {
    puts "$label: [describe $inst]"
  }
  if {[llength $cells] > $shown} {
    puts "$label: [expr {[llength $cells] - $shown}] more"
  }
}

# VERDICT
set failures 0
if {$changed > $eco_cell_budget} {
  puts "FAIL: $changed cells added or moved, over the budget of $eco_cell_budget"
  incr failures
}
foreach change $clock_changes {
  puts "FAIL: clock tree: $change"
  incr failures
}
foreach change $sinks_reclocked {
  puts "FAIL: clock sink: $change"
  incr failures
}
if {$failures} {
  puts FAIL
  exit 1
}
puts PASS
