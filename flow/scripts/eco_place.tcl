# IN-PLACE SIZING
# A revision keeps every base cell where it is. A cell that the repair gives
# a wider master keeps its origin and orientation, so the wider master must
# fit the free sites to its right: legalising it would move it or a
# neighbour, and a rebuild would then move other cells than the last one
# did. Where it does not fit, the cell takes the widest master of its kind
# and threshold that does, at worst its old size with the new threshold,
# which always fits since the three thresholds share each footprint.

proc cell_kind {master_name} {
  return [regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master_name {}]
}

proc cell_threshold {master_name} {
  regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> threshold
  return $threshold
}

proc usable_master {master_name} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $master_name]} {
      return 0
    }
  }
  return 1
}

# Location and orientation of each cell that the revision must keep
proc place_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Every cell of the snapshot is still where it was
proc check_in_place {block snapshot} {
  set moved {}
  dict for {name place} $snapshot {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved "$name from $place to [$inst getLocation] [$inst getOrient]"
    }
  }
  puts "FIGURE eco_base_cells_moved [llength $moved]"
  if {[llength $moved]} {
    error "base cells moved: [join [lrange $moved 0 9] {, }]"
  }
}

# Cells of the snapshot that now overlap a neighbour, a macro, a blockage or
# a row end get a master that fits; the list of those cells is returned.
proc fit_in_place {block snapshot before} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

  # Neighbours by row, and what spans several rows
  set cells [dict create]
  set large {}
  foreach inst [$block getInsts] {
    if {![dict exists $snapshot [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] - [$box yMin] > $row_height} {
      lappend large [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend large [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set refitted {}
  foreach name [lsort [dict keys $before]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $snapshot $name]} {
      continue
    }
    set old_master [lindex [dict get $before $name] 0]
    set master [$inst getMaster]
    if {[$master getName] eq $old_master} {
      continue
    }
    lassign [dict get $snapshot $name] x y orient
    if {[$inst getLocation] ne [list $x $y]} {
      $inst setLocation $x $y
    }
    set fits [expr {[fits_at $rows $cells $large $name $x $y [$master getWidth] $row_height]}]
    if {$fits} {
      continue
    }

    # Widest master of the kind and threshold that fits, no wider than the
    # repair's choice
    set threshold [cell_threshold [$master getName]]
    set old_width [[[ord::get_db] findMaster $old_master] getWidth]
    set choice [regsub {_(L|R|SL)$} $old_master _$threshold]
    set choice_width $old_width
    foreach library [[ord::get_db] getLibs] {
      foreach candidate [$library getMasters] {
        set candidate_name [$candidate getName]
        set width [$candidate getWidth]
        if {[cell_kind $candidate_name] ne [cell_kind [$master getName]]
            || [cell_threshold $candidate_name] ne $threshold
            || ![usable_master $candidate_name]
            || $width > [$master getWidth] || $width <= $choice_width} {
          continue
        }
        if {[fits_at $rows $cells $large $name $x $y $width $row_height]} {
          set choice $candidate_name
          set choice_width $width
        }
      }
    }
    puts "in place: $name takes $choice, not [$master getName] ([$inst getOrient] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y])"
    $inst swapMaster [[ord::get_db] findMaster $choice]
    if {[$inst getLocation] ne [list $x $y]} {
      $inst setLocation $x $y
    }
    set entries [dict get $cells $y]
    set index [lsearch -index 2 -exact $entries $name]
    dict set cells $y [lreplace $entries $index $index [list $x [expr {$x + $choice_width}] $name]]
    lappend refitted $inst
  }
  return $refitted
}

# Setup repair with the given options, three passes at most: each size that
# does not fit is cut back and its cell held for the next pass. Returns the
# held cells, whose hold the caller lifts.
proc repair_setup_in_place {block snapshot before args} {
  set held {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    repair_timing -setup {*}$args
    set refitted [fit_in_place $block $snapshot $before]
    if {![llength $refitted]} {
      break
    }
    foreach inst $refitted {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

proc fits_at {rows cells large name x y width row_height} {
  set right [expr {$x + $width}]
  set inside 0
  foreach span [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
    if {[lindex $span 0] <= $x && $right <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach entry [expr {[dict exists $cells $y] ? [dict get $cells $y] : {}}] {
    lassign $entry left end other
    if {$other ne $name && $left < $right && $end > $x} {
      return 0
    }
  }
  set top [expr {$y + $row_height}]
  foreach box $large {
    lassign $box left bottom end upper
    if {$left < $right && $end > $x && $bottom < $top && $upper > $y} {
      return 0
    }
  }
  return 1
}

# CLEARANCE OF THE NETS THAT A REVISION ROUTES AGAIN
# The base routes its clock trunks with twice each layer's spacing, and the
# ECO steps take that rule off, since the routed trunks then read as
# spacing violations against the rails on M1 and M2. A net that a
# revision's patch or repair routes again could then take the track next to
# a trunk. On R14's revision B top two nets of the patch step did so beside
# the M4 trunk clknet_3_0_1_clk (its coupling 6.8 to 11.5 fF) and made
# every register below it 8.5 ps later at FF, port registers included; R12's
# revision B top, whose patch step chose the same leaves, spread its port
# registers to 32.1 ps at FF against the clock report's 30. Each such net therefore keeps twice the spacing on M4 and above, where the
# trunks run, and the default spacing on M1 to M3, where its pins are. The
# rule stays on the net in the routed database; the next repair round takes
# it off with the trunks' rule before it routes its own nets. Returns the
# number of nets that take it.
proc keep_trunk_clearance {block} {
  set rule [$block findNonDefaultRule eco_clearance]
  if {$rule eq "NULL"} {
    create_ndr -name eco_clearance -spacing {M4:M9 *2}
    set rule [$block findNonDefaultRule eco_clearance]
  }
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      $net setNonDefaultRule $rule
      incr nets
    }
  }
  return $nets
}
