set level $::env(LEVEL)
set settings $::env(SETTINGS)
source $settings
read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# TARGETS
# Partition utilisation and chain count are the specification's; the top has
# no utilisation target of its own beyond its settings. Pin sides follow the
# specification's floorplan: the first pattern that matches a port gives its
# edge.
set utilisation_target [dict get {ulc_pair 48.0 ulc_top 100.0} $level]
set chain_target 8
set spec_sides [dict get {
  ulc_pair {{str_*} south {*} north}
  ulc_top {{sa_*} south {layer*} north {clk} north {cfg_*} west {rst_n} west {scan_*} west}
} $level]

# The routing layers are the locked limits'. The supply layer limit holds
# only where they give one.
set limits [open signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
regexp {\[routing\][^\[]*\mtop_layer\s*=\s*"(M[0-9]+)"} $limits_text -> limit_layer
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set supply_limit_level 99
if {[regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(M[0-9]+)"} $limits_text -> supply_limit_layer]} {
  set supply_limit_level [[$tech findLayer $supply_limit_layer] getRoutingLevel]
}

set settings_sides {}
foreach {side patterns} $pin_sides {
  foreach pattern $patterns {
    lappend settings_sides $pattern $side
  }
}

proc side_of {name sides} {
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return none
}

# ROUTING LAYERS
if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > $limit_level} {
  fail "settings route up to $max_routing_layer, above the limit $limit_layer"
}
if {[[$tech findLayer $signal_pin_layer] getRoutingLevel] > $limit_level} {
  fail "settings put signal pins on $signal_pin_layer, above the limit $limit_layer"
}
if {[[$tech findLayer $supply_pin_layer] getRoutingLevel] > $supply_limit_level} {
  fail "settings put supply pins on $supply_pin_layer, above the limit $supply_limit_layer"
}
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
if {$highest > $supply_limit_level} {
  fail "the power grid reaches routing level $highest, above the limit $supply_limit_layer"
}

# PINS
set die [$block getDieArea]
set checked_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set spec_side [side_of $name $spec_sides]
  set want_layer [expr {$supply ? $supply_pin_layer : $signal_pin_layer}]
  if {!$supply && $spec_side in {west east} && [info exists west_pin_layer]} {
    set want_layer $west_pin_layer
  }
  if {!$supply && [side_of $name $settings_sides] ne $spec_side} {
    fail "settings put $name on the [side_of $name $settings_sides] edge, the specification on the $spec_side edge"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $want_layer} {
        fail "pin $name is on $layer, not $want_layer"
      }
      if {$supply} continue
      incr checked_pins
      set distances [dict create \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      if {$side ne $spec_side || [dict get $distances $side] > 0} {
        fail "pin $name is on the $side edge, the specification puts it on the $spec_side edge"
      }
    }
  }
}
puts "pins checked: $checked_pins"

# UTILISATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set used [expr {$used + [microns [$box getDX]] * [microns [$box getDY]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilisation [expr {100.0 * $used / $core_area}]
puts [format "utilisation: %.2f%%" $utilisation]
if {$utilisation_limit > $utilisation_target} {
  fail "settings allow $utilisation_limit% utilisation, above the specification's $utilisation_target%"
}

if {$utilisation > $utilisation_limit} {
  fail [format "utilisation %.2f%% is above %.1f%%" $utilisation $utilisation_limit]
}

# MACROS
# No standard cell lies within the halo of a macro, no two macros come closer
# than twice the halo, and every SRAM faces its pins towards the middle.
set halo [ord::microns_to_dbu $macro_halo]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      fail "[$cell getName] lies within the keep-out of [$macro getName]"
      break
    }
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      fail "[$other getName] lies within the keep-out of [$macro getName]"
    }
  }

  set master [[$macro getMaster] getName]
  if {$master eq "ulc_pair"} continue
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lappend pin_x [[$iterm getBBox] xMin]
  }
  set pin_x [lsort -integer $pin_x]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set facing [expr {[lindex $pin_x 0] > $centre ? "east" : "west"}]
  set wanted [expr {$centre < $core_middle ? "east" : "west"}]
  if {$facing ne $wanted} {
    fail "$master [$macro getName] in [$macro getOrient] faces its pins $facing, not $wanted"
  }
  if {[$macro getOrient] ni {R0 MY}} {
    fail "$master [$macro getName] is turned to [$macro getOrient]"
  }
  set flush [expr {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax]}]
  if {!$flush} {
    fail "$master [$macro getName] is not flush with the west or east edge of the core"
  }
  if {$master eq "fakeregfile_128x64" && [$box yMin] != [$core yMin]} {
    fail "delay-line SRAM [$macro getName] is not flush with the south edge of the core"
  }
}

# Partitions at the top: one row along the south edge, 6 um above it, with
# channels of at most 8 um.
set partitions [lsort -integer -index 0 [lmap macro $macros {
  if {[[$macro getMaster] getName] ne "ulc_pair"} continue
  list [[$macro getBBox] xMin] $macro
}]]
set previous ""
foreach entry $partitions {
  set box [[lindex $entry 1] getBBox]
  set above [microns [expr {[$box yMin] - [$die yMin]}]]
  if {abs($above - 6.0) > 0.5} {
    fail [format "partition [[lindex $entry 1] getName] stands %.2f um above the south edge, not 6" $above]
  }
  if {$previous ne ""} {
    set channel [microns [expr {[$box xMin] - [$previous xMax]}]]
    if {$channel > 8.0} {
      fail [format "channel of %.2f um before [[lindex $entry 1] getName], more than 8" $channel]
    }
  }
  set previous $box
}

# SCAN CHAINS
# Each chain runs from scan_in[k] to scan_out[k] through scan flops and, at the
# top, through chain k of every partition in order. Buffers and inverters that
# repair put on the way are passed through.
proc next_stage {net} {
  set stages {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stages $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend stages $iterm
    } elseif {$master eq "ulc_pair" && [string match scan_in* $pin]} {
      lappend stages $iterm
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend stages {*}[next_stage [$output getNet]]
        }
      }
    }
  }
  return $stages
}

set scan_flops [lmap cell $cells {
  if {![string match SDFH* [[$cell getMaster] getName]]} continue
  set cell
}]
set plain_flops [lmap cell $cells {
  set master [[$cell getMaster] getName]
  if {![string match DFF* $master]} continue
  set cell
}]
foreach flop $plain_flops {
  if {![string match DFFASRHQN* [[$flop getMaster] getName]]} {
    fail "[$flop getName] ([[$flop getMaster] getName]) is no scan flop"
  }
}

set chained [dict create]
set partition_order [lmap entry [lsort -index 0 [lmap entry $partitions {list [[lindex $entry 1] getName] [lindex $entry 1]}]] {lindex $entry 1}]
if {$scan_chains != $chain_target} {
  fail "settings ask for $scan_chains chains, the specification for $chain_target"
}
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    fail "chain $chain has no scan_in"
    continue
  }
  set net [$start getNet]
  set length 0
  set visited {}
  set last "scan_in\[$chain\]"
  set last_master ""
  while 1 {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      fail "chain $chain forks or stops after $last ([llength $stages] next stages)"
      break
    }
    set stage [lindex $stages 0]
    if {[string match *BTerm* $stage]} {
      if {[$stage getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$stage getName]"
      }
      break
    }
    set inst [$stage getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "ulc_pair"} {
      lappend visited [$inst getName]
      if {[[$stage getMTerm] getName] ne "scan_in\[$chain\]"} {
        fail "chain $chain enters [$inst getName] at [[$stage getMTerm] getName]"
      }
      set next [$inst findITerm "scan_out\[$chain\]"]
    } else {
      if {[dict exists $chained [$inst getName]]} {
        fail "chain $chain meets [$inst getName] a second time"
        break
      }
      dict set chained [$inst getName] $chain
      incr length
      set next [$inst findITerm QN]
    }
    set last [$inst getName]
    set last_master $master
    set net [$next getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$inst getName]"
      break
    }
  }
  if {[string match DFFASRHQN* $last_master] || [string match *sync* $last]} {
    fail "chain $chain ends on the synchroniser stage $last"
  }
  if {$visited ne [lmap partition $partition_order {$partition getName}]} {
    fail "chain $chain passes the partitions as {$visited}"
  }
  puts "chain $chain: $length flops of this level, partitions {$visited}, last $last"
}
if {[dict size $chained] != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - [dict size $chained]}] scan flops are in no chain"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
