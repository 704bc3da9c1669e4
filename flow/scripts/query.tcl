proc instances_of_master {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc macro_width {inst} {
  set box [$inst getBBox]
  return [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
}

# Bits of a port bus in index order, or the port itself.
proc bus_bits {block bus} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      return [list $name]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $bus} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "no port $bus"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# The first pin of an instance of a master reached forward from the named
# ports, breadth first through cells and registers alike.
proc first_pin_of_master {block port_names master_name} {
  set frontier {}
  foreach name $port_names {
    lappend frontier [[$block findBTerm $name] getNet]
  }
  set seen [dict create]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $master_name} {
          return $iterm
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

proc first_macro_from_ports {block port_names master_name} {
  set iterm [first_pin_of_master $block $port_names $master_name]
  return [expr {$iterm eq "" ? "" : [$iterm getInst]}]
}

# Spread pins evenly along one edge from one coordinate to the other.
proc place_edge_pins {names edge from to {layer ""}} {
  global signal_pin_layer
  if {$layer eq ""} {
    set layer $signal_pin_layer
  }
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  if {$count > 1 && abs($step) < 0.096} {
    error "$count pins do not fit on the $edge edge between $from and $to"
  }
  set index 0
  foreach name $names {
    place_pin_at $name $edge [expr {$from + $index * $step}] $layer
    incr index
  }
}

# One pin on an edge, on the nearest track of its layer.
proc place_pin_at {name edge along layer} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  lassign [dict get {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}} $layer] offset pitch width
  set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
  switch $edge {
    north {set location [list $along $die_height]}
    south {set location [list $along 0]}
    west {set location [list 0 $along]}
    east {set location [list $die_width $along]}
  }
  set size [expr {$edge in {north south} ? [list $width 0.096] : [list 0.096 $width]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Move a pin onto a net. The old net, once it has no load and no port, goes
# with the tie cells and buffers that drove only it, back to the first cell
# that still drives something else.
proc reconnect {sink net} {
  set old [$sink getNet]
  if {$old eq $net} {
    return
  }
  $sink disconnect
  $sink connect $net
  remove_dead_net $old
}

proc remove_dead_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

# The net that a pin drives, made when it has none.
proc driven_net {block driver name} {
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $driver connect $net
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cell counts, threshold voltage shares and areas, as FIGURE lines.
proc report_cells {block} {
  set counts [dict create cells 0 buffers 0 inverters 0 ties 0 taps 0 flops 0 scan_flops 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
  set area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      set tap_area [expr {$tap_area + $size}]
      continue
    }
    dict incr counts cells
    set area [expr {$area + $size}]
    switch -glob $name {
      BUF* {dict incr counts buffers}
      HB* {dict incr counts buffers}
      INV* {dict incr counts inverters}
      TIE* {dict incr counts ties}
      SDF* {dict incr counts scan_flops}
      DFF* {dict incr counts flops}
      ICG* {dict incr counts clock_gates}
    }
    switch -glob $name {
      *_ASAP7_75t_L {dict incr counts LVT}
      *_ASAP7_75t_R {dict incr counts RVT}
      *_ASAP7_75t_SL {dict incr counts SLVT}
    }
  }

  set cells [dict get $counts cells]
  set logic [expr {$cells - [dict get $counts buffers] - [dict get $counts ties]}]
  puts "FIGURE cells $cells"
  puts "FIGURE cells_without_buffers_ties $logic"
  foreach key {buffers inverters ties flops scan_flops clock_gates taps macros} {
    puts "FIGURE $key [dict get $counts $key]"
  }
  foreach vt {LVT RVT SLVT} {
    puts [format "FIGURE %s_share_pct %.1f" $vt [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
  }
  puts [format "FIGURE cell_area_um2 %.1f" $area]
  puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  if {$core_area > 0} {
    puts [format "FIGURE core_area_um2 %.1f" $core_area]
    puts [format "FIGURE utilisation_pct %.2f" [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]]
  }
}

# The worst setup endpoints with their start point and the cells between, for
# the RTL owners.
proc report_long_paths {file count} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set out [open $file w]
  puts $out [format "%-10s %-6s %-60s %s" slack depth start end]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set pins [lreverse [$path pins]]
    set cells {}
    foreach pin $pins {
      set inst [$pin instance]
      if {$inst ne "NULL"} {
        dict set cells [get_full_name $inst] 1
      }
    }
    if {[get_full_name [lindex $pins 0]] in $clock_sources && [llength $pins] > 1} {
      set pins [lrange $pins 1 end]
    }
    set start [get_full_name [lindex $pins 0]]
    set end [get_full_name [lindex $pins end]]
    set depth [expr {max([dict size $cells] - 2, 0)}]
    puts $out [format "%-10.1f %-6d %-60s %s" [sta::time_sta_ui [$path_end slack]] $depth $start $end]
  }
  close $out
}

# Worst setup and hold slack at each corner, and the total over all.
proc report_corner_slacks {corners label} {
  foreach corner $corners {
    puts "CORNER $corner $label"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns
}
