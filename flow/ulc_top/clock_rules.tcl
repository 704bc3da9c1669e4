# Port registers keep out of useful skew, since a skew buffer ahead of one
# moves it out of the port-register window (the configuration input
# registers, +34.9 ps at SS in R6). In the ECO rounds a leaf that clocks port
# registers is judged against the mean of the port registers, whose spread
# the specification limits, and within port_leaf_window.
source flow/scripts/port_registers.tcl

proc level_port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[string match *DF* [[$inst getMaster] getName]]} {
      dict set registers [$inst getName] 1
    }
  }
  return [find_port_registers $block $registers]
}

proc port_leaves {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach register [dict keys [level_port_registers]] {
    set net [[[$block findInst $register] findITerm CLK] getNet]
    dict lappend leaves [$net getName] $register
  }
  return $leaves
}

proc level_spared_leaves {stage} {
  set leaves [dict keys [port_leaves]]
  puts "FIGURE ${stage}_spared_port_leaves [llength $leaves]"
  return $leaves
}

proc level_leaf_moves {moves} {
  global leaf_means buffer_delays corners port_leaf_window
  set leaves [port_leaves]
  set columns [lrepeat [llength $corners] {}]
  dict for {leaf registers} $leaves {
    foreach register $registers {
      set index 0
      foreach arrival [corner_arrivals $register/CLK] {
        lset columns $index [concat [lindex $columns $index] $arrival]
        incr index
      }
    }
  }
  set port_means [lmap column $columns {mean $column}]
  foreach report_corner $corners port_mean $port_means index [lsearch -all $corners *] {
    set offsets {}
    dict for {leaf registers} $leaves {
      lappend offsets [expr {[lindex [dict get $leaf_means $leaf] $index] - $port_mean}]
    }
    puts "FIGURE eco_port_register_mean_ps_$report_corner [format %.1f $port_mean]"
    puts "FIGURE eco_port_leaf_spread_ps_$report_corner [format %.1f [tcl::mathfunc::min {*}$offsets]] [format %+.1f [tcl::mathfunc::max {*}$offsets]]"
  }
  set result {}
  foreach move $moves {
    if {![dict exists $leaves [lindex $move 0]]} {
      lappend result $move
    }
  }
  dict for {leaf registers} $leaves {
    set offsets [lmap value [dict get $leaf_means $leaf] port_mean $port_means {expr {$value - $port_mean}}]
    if {[leaf_score $offsets $buffer_delays 0] > $port_leaf_window} {
      lappend result [list $leaf $offsets]
    }
  }
  return $result
}
