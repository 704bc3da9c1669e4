package require json

set failures 0

proc row {target level value limit result} {
  global failures
  if {[string match fail* $result]} {
    incr failures
  }
  puts [format "%-30s %-9s %9s %7s  %s" $target $level $value $limit $result]
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not given"
  }
  if {![file readable $::env($name)]} {
    error "no file $::env($name)"
  }
  return $::env($name)
}

proc open_database {name} {
  if {[catch {input_file $name} path]} {
    puts "FAIL: $path"
    return ""
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Areas and threshold voltage counts of one level. Fill and decap cells are
# left out, and the SRAMs and partitions count as macros.
proc census {block} {
  set counts [dict create cells 0 LVT 0 RVT 0 SLVT 0 other 0]
  set areas [dict create cell_area 0.0 tap_area 0.0 macro_area 0.0]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $scale}]
    if {[$master isBlock]} {
      dict set areas macro_area [expr {[dict get $areas macro_area] + $area}]
      continue
    }
    switch [$master getType] {
      CORE_SPACER {
        continue
      }
      CORE_WELLTAP {
        dict set areas tap_area [expr {[dict get $areas tap_area] + $area}]
        continue
      }
    }
    dict set areas cell_area [expr {[dict get $areas cell_area] + $area}]
    dict incr counts cells
    switch -regexp [$master getName] {
      {_ASAP7_75t_SL$} {dict incr counts SLVT}
      {_ASAP7_75t_L$} {dict incr counts LVT}
      {_ASAP7_75t_R$} {dict incr counts RVT}
      default {dict incr counts other}
    }
  }
  return [dict merge $counts $areas]
}

set pair [open_database PAIR_DATABASE]
set top [open_database TOP_DATABASE]
puts [format "%-30s %-9s %9s %7s  %s" target level value limit result]

# PARTITION UTILISATION
# Cells, taps and macros over the core, at most the specification's 48%. The
# outline is fixed at RTL freeze for a base between 47 and 48%, which is
# reported but not judged.
set utilisation_limit 48.0
if {$pair eq ""} {
  row utilisation_pct ulc_pair - $utilisation_limit "fail, no partition database"
} else {
  set pair_census [census $pair]
  # Core area
  set core [$pair getCoreArea]
  set core_area [expr {[microns $pair [$core dx]] * [microns $pair [$core dy]]}]
  set used [expr {[dict get $pair_census cell_area] + [dict get $pair_census tap_area] + [dict get $pair_census macro_area]}]
  set utilisation [expr {100.0 * $used / $core_area}]
  set result [expr {$utilisation <= $utilisation_limit ? "pass" : "fail"}]
  row utilisation_pct [$pair getName] [format %.2f $utilisation] $utilisation_limit $result
  set band [expr {$utilisation < 47.0 ? "below" : ($utilisation > 48.0 ? "above" : "within")}]
  row "  freeze band 47 to 48" [$pair getName] [format %.2f $utilisation] - $band
}

# CHANNELS
# A channel is the gap between a partition and its nearest neighbour to the
# east or to the north that overlaps it along the other axis.
set channel_limit 8.0
if {$top eq "" || $pair eq ""} {
  row channel_um ulc_top - $channel_limit "fail, no database of a level"
} else {
  # Partition instances
  set partitions {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq [$pair getName]} {
      lappend partitions $inst
    }
  }
  set channels 0
  foreach inst $partitions {
    set box [$inst getBBox]
    foreach axis {east north} {
      set nearest ""
      foreach other $partitions {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {$axis eq "east"} {
          set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
          set gap [expr {[$other_box xMin] - [$box xMax]}]
          set ahead [expr {[$other_box xMin] > [$box xMin]}]
        } else {
          set overlap [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
          set gap [expr {[$other_box yMin] - [$box yMax]}]
          set ahead [expr {[$other_box yMin] > [$box yMin]}]
        }
        if {$overlap <= 0 || !$ahead} continue
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
          set nearest [list $gap $other]
        }
      }
      if {$nearest eq ""} continue
      lassign $nearest gap other
      set width [microns $top $gap]
      set result [expr {$width <= $channel_limit && $width > 0 ? "pass" : "fail"}]
      row "channel_um [$inst getName]-[$other getName]" [$top getName] [format %.3f $width] $channel_limit $result
      incr channels
    }
  }
  if {!$channels} {
    row channel_um [$top getName] - $channel_limit "fail, [llength $partitions] partitions and no channel"
  }
}

# SLVT SHARE
# At each level and over the whole design with every partition copy
set slvt_limit 35.0
if {$top eq "" || $pair eq ""} {
  row slvt_share_pct - - $slvt_limit "fail, no database of a level"
} else {
  set top_census [census $top]
  set copies [llength $partitions]
  set whole_cells [expr {[dict get $top_census cells] + $copies * [dict get $pair_census cells]}]
  set whole_slvt [expr {[dict get $top_census SLVT] + $copies * [dict get $pair_census SLVT]}]
  foreach {level cells slvt other} [list \
    [$pair getName] [dict get $pair_census cells] [dict get $pair_census SLVT] [dict get $pair_census other] \
    [$top getName] [dict get $top_census cells] [dict get $top_census SLVT] [dict get $top_census other] \
    "design" $whole_cells $whole_slvt 0] {
    if {!$cells || $other} {
      row slvt_share_pct $level - $slvt_limit "fail, $cells cells, $other of no known flavour"
      continue
    }
    set share [expr {100.0 * $slvt / $cells}]
    row slvt_share_pct $level [format %.1f $share] $slvt_limit [expr {$share <= $slvt_limit ? "pass" : "fail"}]
  }
}

# STATIC IR DROP
# The drops of the two levels add on each rail. Each report gives its worst
# rail as the figure ir_drop_pct and each rail as the item drop/NET of the
# check ir, whose text begins with the drop in percent.
proc ir_drops {name} {
  set path [input_file $name]
  set file [open $path]
  set text [read $file]
  close $file
  if {[catch {::json::json2dict $text} report]} {
    error "$path is no JSON"
  }
  if {![dict exists $report figures ir_drop_pct]} {
    error "$path has no figure ir_drop_pct"
  }
  set worst [dict get $report figures ir_drop_pct]
  if {![string is double -strict $worst]} {
    error "$path: ir_drop_pct is '$worst'"
  }
  set rails [dict create]
  if {[dict exists $report checks ir items]} {
    foreach item [dict get $report checks ir items] {
      if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} continue
      if {![regexp {^([-+0-9.eE]+) %} [dict get $item text] -> drop] || ![string is double -strict $drop]} {
        error "$path: item drop/$net reads '[dict get $item text]'"
      }
      dict set rails $net $drop
    }
  }
  return [list $worst $rails]
}

# Both reports, then each rail
set ir_limit 3.0
set readable 1
foreach name {PAIR_REPORT TOP_REPORT} {
  if {[catch {ir_drops $name} drops]} {
    row ir_drop_pct both - $ir_limit "fail, $drops"
    set readable 0
  } else {
    set level_drops($name) $drops
  }
}
if {$readable} {
  lassign $level_drops(PAIR_REPORT) pair_worst pair_rails
  lassign $level_drops(TOP_REPORT) top_worst top_rails
  set nets [lsort -unique [concat [dict keys $pair_rails] [dict keys $top_rails]]]
  set complete [expr {[llength $nets] > 0}]
  foreach net $nets {
    if {![dict exists $pair_rails $net] || ![dict exists $top_rails $net]} {
      set complete 0
    }
  }
  if {$complete} {
    foreach net $nets {
      set sum [expr {[dict get $pair_rails $net] + [dict get $top_rails $net]}]
      row "ir_drop_pct $net" both [format %.3f $sum] $ir_limit [expr {$sum <= $ir_limit ? "pass" : "fail"}]
    }
  } else {
    # Without the same rails at both levels the two worst rails are added,
    # which can only overstate the drop.
    set sum [expr {$pair_worst + $top_worst}]
    row "ir_drop_pct worst rails" both [format %.3f $sum] $ir_limit [expr {$sum <= $ir_limit ? "pass" : "fail"}]
  }
}

if {$failures} {
  puts FAIL
  exit 1
}
puts PASS
