set ::env(CORNERS) "SS FF"
source flow/scripts/setup.tcl
source flow/scripts/query.tcl
source flow/scripts/eco_place.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tag $::env(ECO_TAG)
set started [clock seconds]

# PATCH NETLIST
# Ports name existing pins (instance/pin) or ports. Cells are new, assigns
# move an existing pin or net onto the patch.
proc patch_tokens {text} {
  regsub -all {//[^\n]*} $text "" text
  set tokens {}
  set position 0
  set length [string length $text]
  while {$position < $length} {
    set char [string index $text $position]
    if {[string is space $char]} {
      incr position
    } elseif {$char eq "\\"} {
      set end [string first " " $text $position]
      lappend tokens [list id [string range $text [expr {$position + 1}] [expr {$end - 1}]] 1]
      set position $end
    } elseif {[regexp {^1'b[01]$} [string range $text $position [expr {$position + 3}]]]} {
      lappend tokens [list const [string range $text $position [expr {$position + 3}]] 0]
      incr position 4
    } elseif {[regexp {[A-Za-z_]} $char]} {
      regexp -start $position -indices {[A-Za-z0-9_$]+} $text range
      lappend tokens [list id [string range $text {*}$range] 0]
      set position [expr {[lindex $range 1] + 1}]
    } else {
      lappend tokens [list punct $char 0]
      incr position
    }
  }
  return $tokens
}

set patch_file [open $::env(PATCH)]
set tokens [patch_tokens [read $patch_file]]
close $patch_file
set patch_cells {}
set patch_assigns {}
set patch_wires {}
set index 0
while {$index < [llength $tokens]} {
  lassign [lindex $tokens $index] type word
  if {$type ne "id"} {
    incr index
    continue
  }
  switch -- $word {
    module - input - output - wire {
      if {$word eq "wire"} {
        lappend patch_wires [lindex $tokens $index+1 1]
      }
      while {[lindex $tokens $index 1] ne ";"} {
        incr index
      }
    }
    assign {
      lappend patch_assigns [lindex $tokens $index+1] [lindex $tokens $index+3]
      incr index 4
    }
    endmodule {
      incr index
    }
    default {
      set cell_name [lindex $tokens $index+1]
      set connections {}
      incr index 3
      while {[lindex $tokens $index 1] ne ")" || [lindex $tokens $index 0] ne "punct"} {
        if {[lindex $tokens $index 1] eq "."} {
          lappend connections [lindex $tokens $index+1 1] [lindex $tokens $index+3]
          incr index 5
        } else {
          incr index
        }
      }
      lappend patch_cells [list $word $cell_name $connections]
    }
  }
}
puts "FIGURE eco_patch_cells [llength $patch_cells]"
puts "FIGURE eco_patch_assigns [expr {[llength $patch_assigns] / 2}]"

# Escaped names of the patch name instances as the database does
proc database_name {token} {
  lassign $token type word escaped
  return [expr {$escaped ? [string map {[ \\[ ] \\]} $word] : $word}]
}

# An empty patch leaves the database as it is.
if {![llength $patch_cells] && ![llength $patch_assigns]} {
  file copy -force $::env(CHAINS) $build/scan_chains.txt
  file copy -force $input $build/eco.odb
  puts "FIGURE eco_cells_added 0"
  exit
}

# START
# Fill goes and comes back at the end. The incremental router records every
# net that the edit touches from here on.
remove_fillers
global_route -start_incremental
set touched [dict create]
# Nets that the edit empties are destroyed only after the incremental
# router has finished, which crashed on a destroyed net that it had marked.
set empty_nets {}
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] $net
  }
}

# SCAN CHAINS
# A chain is traced from its scan_in port through buffers, scan flops and
# partitions to its scan_out port. The trace of the start database must
# give its chain list line for line.
proc scan_next {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin_name]} {
        lappend found [list partition $iterm $parity]
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {$parity ^ [string match INV* [[$inst getMaster] getName]]}]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan path from [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set partitions 0
  set inverted 0
  while 1 {
    lassign [scan_next $net] kind object parity
    set inverted [expr {$inverted ^ $parity}]
    switch $kind {
      port {
        return [list $flops $partitions $inverted]
      }
      flop {
        lappend flops $object
        set inverted [expr {$inverted ^ 1}]
        set net [[$object findITerm QN] getNet]
      }
      partition {
        incr partitions
        set pin_name [string map {scan_in scan_out} [[$object getMTerm] getName]]
        set net [[[$object getInst] findITerm $pin_name] getNet]
      }
    }
  }
}

proc chain_lines {} {
  set lines {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lassign [trace_chain $chain] flops partitions inverted
    set first [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}]
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]
    lappend lines "chain $chain flops [llength $flops] inverting $inverted first $first last $last partitions $partitions"
  }
  return $lines
}

set chain_file [open $::env(CHAINS)]
set start_lines [split [string trim [read $chain_file]] "\n"]
close $chain_file
if {[chain_lines] ne $start_lines} {
  error "the traced scan chains differ from $::env(CHAINS)"
}

# RENAMES
# Registers that the revision renames keep their flops, places and leaves.
set eco_renames {}
if {[info exists ::env(HINTS)] && $::env(HINTS) ne ""} {
  source $::env(HINTS)
}
foreach pair $eco_renames {
  lassign $pair old_name new_name
  set inst [$block findInst $old_name]
  if {$inst eq "NULL"} {
    error "no register $old_name to rename"
  }
  $inst rename $new_name
}
puts "FIGURE eco_registers_renamed [llength $eco_renames]"

# ANCHORS
# A port's net is taken behind its port buffer, as the other loads see it.
proc buffer_cell {inst} {
  return [expr {[regexp {^BUF} [[$inst getMaster] getName]]}]
}

proc anchor_parts {token} {
  lassign $token type word escaped
  set split [string last / $word]
  if {!$escaped || $split < 0} {
    return [list port $word]
  }
  return [list pin [string map {[ \\[ ] \\]} [string range $word 0 [expr {$split - 1}]]] [string range $word [expr {$split + 1}] end]]
}

proc anchor_iterm {token} {
  lassign [anchor_parts $token] kind inst_name pin_name
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  return $iterm
}

proc source_net {token} {
  lassign [anchor_parts $token] kind name
  if {$kind eq "port"} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no port $name in the database"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [buffer_cell [[lindex $loads 0] getInst]]} {
      set net [[[lindex $loads 0] getInst] findITerm Y]
      set net [$net getNet]
    }
    return $net
  }
  set iterm [anchor_iterm $token]
  return [driven_net $::block $iterm "${::tag}_[incr ::net_count]"]
}
set net_count 0

# The driver behind buffers, as repair left them
proc root_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![buffer_cell [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
  }
  return ""
}

# BASE PINS
# The patch names the pins of the base netlist, and the base flow's repair
# may have swapped the inputs of a cell since. Every input pin that the
# patch moves must still read what it read in that netlist.
set pins_checked 0
if {[info exists ::env(BASE_FLAT)] && $::env(BASE_FLAT) ne ""} {
  set renamed [dict create]
  foreach pair $eco_renames {
    dict set renamed {*}$pair
  }
  set flat [open $::env(BASE_FLAT)]
  while {[gets $flat line] >= 0} {
    if {[lindex $line 0] eq "port"} {
      lassign $line - name direction net
      if {$direction eq "INPUT" && $net ne ""} {
        set base_driver($net) "port $name"
      }
      continue
    }
    lassign $line - name cell kind cell_pins
    if {[dict exists $renamed $name]} {
      set name [dict get $renamed $name]
    }
    set base_master($name) $cell
    foreach pin $cell_pins {
      lassign $pin pin_name direction net
      set base_pin_net($name/$pin_name) $net
      if {$direction eq "OUTPUT" && $net ne ""} {
        set base_driver($net) $name/$pin_name
      }
    }
  }
  close $flat
  proc base_root {net} {
    global base_driver base_master base_pin_net
    while {[info exists base_driver($net)]} {
      set driver $base_driver($net)
      set name [string range $driver 0 [expr {[string last / $driver] - 1}]]
      if {[string match "port *" $driver] || ![string match BUF* $base_master($name)]} {
        return $driver
      }
      set net $base_pin_net($name/A)
    }
    return ""
  }
  foreach {sink_token source_token} $patch_assigns {
    lassign [anchor_parts $sink_token] kind name pin_name
    if {$kind ne "pin"} {
      continue
    }
    set iterm [anchor_iterm $sink_token]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {![info exists base_pin_net($name/$pin_name)]} {
      error "$name/$pin_name is not in the base netlist"
    }
    set expected [base_root $base_pin_net($name/$pin_name)]
    set root [root_driver [$iterm getNet]]
    if {[string match *dbBTerm* $root]} {
      set actual "port [$root getName]"
    } elseif {$root ne ""} {
      set actual "[[$root getInst] getName]/[[$root getMTerm] getName]"
    } else {
      set actual ""
    }
    if {$actual ne $expected} {
      error "$name/$pin_name reads '$actual' in the database and '$expected' in the base netlist"
    }
    incr pins_checked
  }
}
puts "FIGURE eco_base_pins_checked $pins_checked"

# NEW CELLS
# Registers become the scan flop of the same drive and threshold voltage, as
# in the scan step. Clock and scan pins are joined once the cells are placed.
set new_insts {}
set new_registers {}
set clock_anchor [dict create]
set constant_pins {}
set wire_nets [dict create]
foreach wire $patch_wires {
  set net [odb::dbNet_create $block "${tag}_$wire"]
  if {$net eq "NULL"} {
    error "net ${tag}_$wire exists already"
  }
  dict set wire_nets $wire $net
  touch $net
}
proc patch_net {token} {
  lassign $token type word
  if {$type eq "id" && [dict exists $::wire_nets $word]} {
    return [dict get $::wire_nets $word]
  }
  return [source_net $token]
}

foreach cell $patch_cells {
  lassign $cell master_name name_token connections
  set name [database_name $name_token]
  set register [regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} $master_name -> drive vt]
  if {$register} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  if {$register} {
    lappend new_registers $inst
  }
  foreach {pin_name token} $connections {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin_name"
    }
    if {[lindex $token 0] eq "const"} {
      lappend constant_pins $iterm [string index [lindex $token 1] end]
    } elseif {$register && $pin_name eq "CLK"} {
      dict set clock_anchor [$inst getName] $token
    } else {
      set net [patch_net $token]
      $iterm connect $net
      touch $net
    }
  }
}

# CONNECTIONS
# A sink pin already driven by the same cell through buffers keeps its
# buffers. A takeover gives the patch the whole net of an old driver.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

set old_nets {}
set dead_insts {}
set moved_pins 0
set taken_nets 0
foreach {sink_token source_token} $patch_assigns {
  if {[lindex $source_token 0] eq "const"} {
    set source ""
  } else {
    set source [patch_net $source_token]
  }
  lassign [anchor_parts $sink_token] kind name pin_name
  if {$kind eq "port"} {
    set driver [net_driver [[$block findBTerm $name] getNet]]
    if {$driver eq "" || ![buffer_cell [$driver getInst]]} {
      error "output port $name has no port buffer"
    }
    set sink [[$driver getInst] findITerm A]
  } else {
    set sink [anchor_iterm $sink_token]
  }

  # Takeover
  if {[$sink getIoType] eq "OUTPUT"} {
    set net [$sink getNet]
    if {$net eq "NULL"} {
      error "[[$sink getInst] getName] drives no net to take over"
    }
    $sink disconnect
    lappend dead_insts [[$sink getInst] getName]
    touch $net
    if {$source eq ""} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        lappend constant_pins $iterm [string index [lindex $source_token 1] end]
      }
    } elseif {[lsearch -exact [dict values $wire_nets] $source] >= 0} {
      foreach iterm [$source getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      dict for {wire wire_net} $wire_nets {
        if {$wire_net eq $source} {
          dict set wire_nets $wire $net
        }
      }
      dict unset touched [$source getName]
      lappend empty_nets $source
    } else {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $source
      }
      touch $source
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      dict unset touched [$net getName]
      lappend empty_nets $net
    }
    incr taken_nets
    continue
  }

  set old [$sink getNet]
  if {$source ne "" && $old ne "NULL" && [root_driver $old] eq [root_driver $source]} {
    continue
  }
  $sink disconnect
  if {$source eq ""} {
    lappend constant_pins $sink [string index [lindex $source_token 1] end]
  } else {
    $sink connect $source
    touch $source
  }
  if {$old ne "NULL"} {
    lappend old_nets $old
    touch $old
  }
  incr moved_pins
}
puts "FIGURE eco_pins_moved $moved_pins"
puts "FIGURE eco_nets_taken_over $taken_nets"

# SWEEP
# A gate that drives nothing goes, and so do the gates before it that then
# drive nothing. A register whose output reaches only scan inputs goes too,
# and its chain is closed around it. The clock tree is never touched.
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

proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Scan inputs behind a register's output, through buffers, as {1 pins}, or
# {0} when the output reaches anything else
proc scan_only_loads {net} {
  set found {}
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[buffer_cell $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lassign [scan_only_loads [[$inst findITerm Y] getNet]] only more
      if {!$only} {
        return 0
      }
      lappend found {*}$more
    } elseif {![buffer_cell $inst]} {
      return 0
    }
  }
  return [list 1 $found]
}

# A dead gate is kept aside as a spare, still placed, and a new gate of the
# same function near it takes its place, so that the old logic is wired anew
# rather than new cells added. Spares left over go.
set removed_cells 0
set removed_registers {}
set spares [dict create]
set spare_names [dict create]
# The work list holds names, since a cell may be met again after it went.
proc sweep {inst} {
  set stack [list [$inst getName]]
  while {[llength $stack]} {
    set inst [$::block findInst [lindex $stack end]]
    set stack [lrange $stack 0 end-1]
    if {$inst eq "NULL" || [dict exists $::spare_names [$inst getName]] || [[$inst getMaster] isBlock] || [clock_cell $inst]} {
      continue
    }
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[$master isSequential]} {
      set output [$inst findITerm QN]
      if {[$output getNet] ne "NULL"} {
        lassign [scan_only_loads [$output getNet]] only scan_loads
        if {!$only} {
          continue
        }
        set scan_in [[$inst findITerm SI] getNet]
        foreach iterm $scan_loads {
          $iterm disconnect
          $iterm connect $scan_in
        }
        touch $scan_in
        touch [$output getNet]
        foreach iterm [[$output getNet] getITerms] {
          lappend stack [[$iterm getInst] getName]
        }
      }
      lappend ::removed_registers [$inst getName]
    } else {
      set alive 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
          set alive 1
        }
      }
      if {$alive} {
        continue
      }
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
      }
    }
    if {[$master isSequential]} {
      odb::dbInst_destroy $inst
      incr ::removed_cells
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          $iterm disconnect
        }
      }
      dict lappend ::spares [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [$master getName] ""] $inst
      dict set ::spare_names [$inst getName] 1
    }
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset ::touched [$net getName]
        lappend ::empty_nets $net
        continue
      }
      touch $net
      set driver [net_driver $net]
      if {$driver ne "" && ![has_load $net]} {
        lappend stack [[$driver getInst] getName]
      }
      set root [root_driver $net]
      if {[string match *dbITerm* $root] && [[[$root getInst] getMaster] isSequential]} {
        lappend stack [[$root getInst] getName]
      }
    }
  }
}
foreach net $old_nets {
  if {![has_load $net] && [net_driver $net] ne ""} {
    sweep [[net_driver $net] getInst]
  }
}
foreach name $dead_insts {
  if {[$block findInst $name] ne "NULL"} {
    sweep [$block findInst $name]
  }
}
puts "FIGURE eco_spares [llength [concat {*}[dict values $spares]]]"
puts "FIGURE eco_registers_removed [llength $removed_registers]"
foreach name $removed_registers {
  puts "removed register $name"
}

# PLACEMENT
# Each new cell starts at the mean of the pins that it shares a net with,
# new cells included, and legalisation then moves only the new cells. Clock,
# scan enable and other nets with many pins are left out of the mean.
proc pin_location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [location [$object getInst]]
}

set position [dict create]
foreach inst $new_insts {
  set neighbours($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours($inst) $other
      }
    }
    lappend neighbours($inst) {*}[$net getBTerms]
  }
}
set new_set [dict create]
foreach inst $new_insts {
  dict set new_set $inst 1
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach other $neighbours($inst) {
      if {[string match *dbITerm* $other] && [dict exists $new_set [$other getInst]]} {
        if {![dict exists $position [$other getInst]]} {
          continue
        }
        lassign [dict get $position [$other getInst]] other_x other_y
      } else {
        lassign [pin_location $other] other_x other_y
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
    if {$count} {
      dict set position $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

set spare_radius [ord::microns_to_dbu 25]
set spares_reused 0
set remaining {}
foreach inst $new_insts {
  set function [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
  if {[[$inst getMaster] isSequential] || ![dict exists $spares $function] || ![dict exists $position $inst]} {
    lappend remaining $inst
    continue
  }
  lassign [dict get $position $inst] x y
  set best ""
  set best_distance $spare_radius
  foreach spare [dict get $spares $function] {
    lassign [location $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend remaining $inst
    continue
  }
  dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $iterm disconnect
      [$best findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  incr spares_reused
}
set new_insts $remaining
puts "FIGURE eco_spares_reused $spares_reused"
dict for {function unused} $spares {
  foreach inst $unused {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
puts "FIGURE eco_cells_removed $removed_cells"

# Constant inputs get tie cells of their own, one for up to eight loads
# within 10 um, since the tie cells that the flow left are few and far from
# the patch.
set tie_reach [ord::microns_to_dbu 10]
set ties {}
foreach {iterm value} $constant_pins {
  set inst [$iterm getInst]
  set at [expr {[dict exists $position $inst] ? [dict get $position $inst] : [location $inst]}]
  lassign $at x y
  set chosen -1
  set index 0
  foreach tie $ties {
    lassign $tie tie_value tie_x tie_y tie_net loads
    if {$tie_value == $value && $loads < 8 && abs($tie_x - $x) + abs($tie_y - $y) <= $tie_reach} {
      set chosen $index
      break
    }
    incr index
  }
  if {$chosen < 0} {
    set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set tie_inst [odb::dbInst_create $block $master "${tag}_tie_[llength $ties]"]
    set tie_net [odb::dbNet_create $block "${tag}_tie_[llength $ties]"]
    [lindex [$tie_inst getITerms] [lsearch -exact [lmap term [$tie_inst getITerms] {$term getIoType}] OUTPUT]] connect $tie_net
    dict set position $tie_inst $at
    dict set new_set $tie_inst 1
    lappend new_insts $tie_inst
    lappend ties [list $value $x $y $tie_net 0]
    set chosen [expr {[llength $ties] - 1}]
  }
  set tie_net [lindex $ties $chosen 3]
  $iterm connect $tie_net
  touch $tie_net
  lset ties $chosen 4 [expr {[lindex $ties $chosen 4] + 1}]
}
puts "FIGURE eco_tie_cells [llength $ties]"

set core [$block getCoreArea]
foreach inst $new_insts {
  if {![dict exists $position $inst]} {
    error "[$inst getName] connects to nothing placed"
  }
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set displacement 0
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  lassign [location $inst] placed_x placed_y
  set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "FIGURE eco_cells_added [llength $new_insts]"
puts [format "FIGURE eco_largest_legalisation_move_um %.2f" [ord::dbu_to_microns $displacement]]


# CLOCK
# A new register joins a leaf net below its clock source (the clock port or
# a clock gate). Its module's leaves (those of the closest enclosing module
# that has any) set the latest arrival that it may take: their median, with
# 15 ps to spare, so that a leaf that useful skew delayed is passed over. Of
# the leaves that arrive no later, keep at most the level's cluster size of
# sinks with the register, clock no SRAM and clock no port register, the
# register takes the one with a sink nearest to it. A register further than
# the reach below from that sink is moved towards it and legalised with
# every other cell locked, so that the leaf gains a stub of about the reach
# and its span stays that of a cluster that the tree builder made. The tree
# itself is left as it is.
#
# Port registers are aimed at one latency and held within 30 ps of their
# mean, and a leaf that takes new sinks is routed again with their stubs, so
# its sinks come later. In R13's revision C partition four new flops on
# clknet_leaf_115_clk_regs (15 to 19 sinks, 5.2 to 9.2 fF of wire) made its
# port registers upd_delay_reg[12] to [15] 4.3 to 4.6 ps later at FF, while
# the tree above the leaf moved by 0.1 ps. In R12's revision B top the new
# flops joined four leaves driven by the tree's BUFx4 delay cells
# (clkdelay_405_clk, clkdelay_496_clk, clkdelay_497_clk, clkbalance_3_clk).
set clock_reach [ord::microns_to_dbu 10]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
proc leaf_arrival {net} {
  set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
  return [get_property $pin arrival_max_rise]
}
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        set is_leaf 1
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$inverted ^ [regexp {INV} [$master getName]]}]
          }
        }
      }
    }
    if {$is_leaf && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The registers and blocks that a leaf clocks
proc leaf_sink_insts {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc clocks_macro {net} {
  foreach iterm [$net getITerms] {
    if {([$iterm isInputSignal] || [$iterm getIoType] eq "INPUT") && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc scopes {name} {
  set scopes {}
  set position [string length $name]
  while {[regexp -indices {.*[/.]} [string range $name 0 [expr {$position - 1}]] range]} {
    set position [lindex $range 1]
    lappend scopes [string range $name 0 $position]
  }
  lappend scopes ""
  return $scopes
}

# The leaves of the level's port registers, by the clock report's rule
source flow/scripts/port_registers.tcl
set base_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    dict set base_registers [$inst getName] 1
  }
}
set port_leaves [dict create]
dict for {register port} [find_port_registers $block $base_registers] {
  set iterm [[$block findInst $register] findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set port_leaves [[$iterm getNet] getName] 1
  }
}
puts "FIGURE eco_port_register_leaves [dict size $port_leaves]"

set leaf_count [dict create]
set pulled [dict create]
foreach inst $new_registers {
  set token [dict get $clock_anchor [$inst getName]]
  lassign [anchor_parts $token] kind name
  if {$kind eq "port"} {
    set root [[$block findBTerm $name] getNet]
  } else {
    set root [[anchor_iterm $token] getNet]
  }
  set leaves {}
  foreach leaf [clock_leaves $root] {
    if {![clocks_macro $leaf]} {
      lappend leaves $leaf
    }
  }
  if {![llength $leaves]} {
    error "no clock leaf below [$root getName] for [$inst getName]"
  }

  # The latest arrival, from the register's own module
  set latest ""
  foreach scope [scopes [$inst getName]] {
    set arrivals {}
    foreach leaf $leaves {
      foreach sink [leaf_sink_insts $leaf] {
        if {$sink ne $inst && [string equal -length [string length $scope] $scope [$sink getName]]} {
          lappend arrivals [leaf_arrival $leaf]
          break
        }
      }
    }
    if {[llength $arrivals]} {
      set arrivals [lsort -real $arrivals]
      set latest [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] + 15.0}]
      break
    }
  }

  # The leaf with room whose sink is nearest
  lassign [location $inst] own_x own_y
  set chosen ""
  set best_distance -1
  foreach leaf $leaves {
    set sinks [leaf_sink_insts $leaf]
    if {[llength $sinks] + 1 > $::clock_cluster_size || [leaf_arrival $leaf] > $latest
        || [dict exists $port_leaves [$leaf getName]]} {
      continue
    }
    foreach sink $sinks {
      lassign [location $sink] x y
      set distance [expr {abs($x - $own_x) + abs($y - $own_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set chosen $leaf
        set nearest [list $sink $x $y]
      }
    }
  }
  if {$chosen eq ""} {
    error "no clock leaf with room for [$inst getName]: every leaf below [$root getName] is late, holds $::clock_cluster_size sinks or clocks a port register"
  }
  [$inst findITerm CLK] connect $chosen
  touch $chosen
  dict incr leaf_count [$chosen getName]
  lassign $nearest sink x y
  if {$best_distance > $clock_reach} {
    set scale [expr {double($clock_reach) / $best_distance}]
    set master [$inst getMaster]
    set core [$block getCoreArea]
    set new_x [expr {round($x + ($own_x - $x) * $scale) - [$master getWidth] / 2}]
    set new_y [expr {round($y + ($own_y - $y) * $scale) - [$master getHeight] / 2}]
    $inst setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $new_x))}] \
      [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $new_y))}]
    dict set pulled $inst [list $own_x $own_y]
  }
  puts [format "clock leaf %s (%d sinks) for %s, nearest sink %s %.1f um away" [$chosen getName] \
    [llength [leaf_sink_insts $chosen]] [$inst getName] [$sink getName] [ord::dbu_to_microns $best_distance]]
}

# Moved registers are legalised with every other cell locked.
if {[dict size $pulled]} {
  set locked {}
  foreach other [$block getInsts] {
    if {![dict exists $pulled $other] && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
}
set longest_stub 0
foreach inst $new_registers {
  lassign [location $inst] own_x own_y
  set stub -1
  foreach sink [leaf_sink_insts [[$inst findITerm CLK] getNet]] {
    if {$sink ne $inst} {
      lassign [location $sink] x y
      set distance [expr {abs($x - $own_x) + abs($y - $own_y)}]
      if {$stub < 0 || $distance < $stub} {
        set stub $distance
      }
    }
  }
  set longest_stub [expr {max($longest_stub, $stub)}]
  if {[dict exists $pulled $inst]} {
    lassign [dict get $pulled $inst] x y
    puts [format "clock: %s moved %.1f um towards its leaf, %.1f um from its nearest sink" [$inst getName] \
      [ord::dbu_to_microns [expr {abs($x - $own_x) + abs($y - $own_y)}]] [ord::dbu_to_microns $stub]]
  }
}
puts "FIGURE eco_clock_leaves_joined [dict size $leaf_count]"
puts "FIGURE eco_registers_moved_to_leaf [dict size $pulled]"
puts [format "FIGURE eco_longest_clock_stub_um %.2f" [ord::dbu_to_microns $longest_stub]]

# SCAN INSERTION
# Each new register goes between the two neighbouring flops of a chain that
# it lengthens least, and takes the scan enable of the nearest scan flop.
# The flop after it can stand across the die at a long hop of the chain. On
# RB-T3 that flop's enable net, routed again to the new registers, ran beside
# a clock trunk and delayed 81 port registers by 5.6 ps at FF.
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [lindex [trace_chain $chain] 0]
}
proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach inst $new_registers {
  set best ""
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set before [lindex $flops $position-1]
      set after [lindex $flops $position]
      set cost [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $position]
      }
    }
  }
  if {$best eq ""} {
    error "no chain has two neighbouring flops for [$inst getName]"
  }
  lassign $best cost chain position
  set after [lindex $chains $chain $position]
  set scan_in [$after findITerm SI]
  set scan_net [$scan_in getNet]
  [$inst findITerm SI] connect $scan_net
  set nearest ""
  foreach flop [concat {*}$chains] {
    set enable [$flop findITerm SE]
    if {$flop eq $inst || $enable eq "NULL" || [$enable getNet] eq "NULL"} continue
    set gap [distance $flop $inst]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap [$enable getNet]]
    }
  }
  if {$nearest eq ""} {
    error "no scan flop with an enable near [$inst getName]"
  }
  set enable_net [lindex $nearest 1]
  [$inst findITerm SE] connect $enable_net
  $scan_in disconnect
  set output [driven_net $block [$inst findITerm QN] "${tag}_[incr net_count]"]
  $scan_in connect $output
  touch $scan_net
  touch $output
  touch $enable_net
  lset chains $chain [linsert [lindex $chains $chain] $position $inst]
  puts [format "scan: %s into chain %d before %s, %.1f um longer" [$inst getName] $chain [$after getName] [ord::dbu_to_microns $cost]]
}
set chain_report [open $build/scan_chains.txt w]
puts $chain_report [join [chain_lines] "\n"]
close $chain_report

# TIMING REPAIR
# The patch was mapped without its places, so its cells are sized and its
# nets buffered, on parasitics estimated from the placement. Only the new
# cells and those on an edited net may change: elsewhere the estimate stands
# for routed wires, and the extracted repair after routing judges those.
# Setup keeps the level's margin of the clock tree stage, since the new nets
# are not routed yet. Pin swaps are left out: they move pins of a held net,
# which the database refuses (ODB-0372). Legalisation then moves only the
# cells that the repair adds or grows.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
report_corner_slacks $corners "after the patch"
report_checks -path_delay max -fields {slew cap fanout} -digits 1

proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set editable [dict create]
foreach inst $new_insts {
  dict set editable [$inst getName] 1
}
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set editable [[$iterm getInst] getName] 1
  }
}
set held {}
set before_repair [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before_repair $name [list [[$inst getMaster] getName] [pin_nets $inst]]
  if {![dict exists $editable $name] && ![[$inst getMaster] isBlock]} {
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
    lappend held_nets $net
  }
}
foreach object [concat $held $held_nets] {
  $object setDoNotTouch 1
}

# Every cell keeps its place, so a resize that does not fit where the cell
# stands is cut back to one that does, and the repair runs again with that
# cell held.
set snapshot [place_snapshot $block]
repair_design -slew_margin 15 -cap_margin 10
set held_in_place [repair_setup_in_place $block $snapshot $before_repair -setup_margin $setup_margin \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -repair_tns 100]
repair_timing -hold -hold_margin 5 -setup_margin 0
lappend held_in_place {*}[fit_in_place $block $snapshot $before_repair]
set held_in_place [lsort -unique $held_in_place]
puts "FIGURE eco_sizes_cut_back [llength $held_in_place]"
foreach object [concat $held $held_nets $held_in_place] {
  $object setDoNotTouch 0
}

# A pin swap changes the nets of a cell without changing its master, and
# the old wires then stay on the other pin. Such a cell is rerouted like a
# new or resized one, but keeps its place.
set repaired {}
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set resized [expr {![dict exists $before_repair $name] || [lindex [dict get $before_repair $name] 0] ne [[$inst getMaster] getName]}]
  if {$resized || [lindex [dict get $before_repair $name] 1] ne [pin_nets $inst]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  if {$resized} {
    lappend repaired $inst
  } elseif {[lindex [dict get $before_repair $name] 1] ne [pin_nets $inst]} {
    incr swapped
  }
  if {[dict exists $before_repair $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_in_place $block $snapshot
puts "FIGURE eco_cells_repaired [llength $repaired]"
puts "FIGURE eco_cells_rewired_by_repair $swapped"
report_corner_slacks $corners "after the repair"

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
set rerouted 0
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "FIGURE eco_nets_rerouted $rerouted"

# Every edited net has exactly one driver.
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set drivers [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm getIoType}] OUTPUT]]
  incr drivers [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
  if {$drivers != 1 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    error "net $name has $drivers drivers after the edit"
  }
}
global_route -end_incremental
foreach net $empty_nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# Only the nets that the edit touched are routed again, by the route step of
# the base's ECO stage (flow/scripts/eco.tcl, ECO_STEP=route), each detailed
# route in a session of its own, at most three, which also fills. Every
# other wire stays, the clock tree's included.
#
# The first two revision B top builds cleared every signal wire here and
# routed the whole die again (on T9 a route beside the kept wires had
# stalled at 426 violations, before that stage learnt to route in sessions
# of their own and to move cells from under supply via stacks). The clock
# wires were kept, but the signal wires, all new, ran beside trunks whose
# spacing rule was off: in RB-T1 sign-off's FF extraction the clock nets
# carried 1.228 pF against T11's 1.162, up to 35% more on a trunk
# (clknet_3_0_1_clk 28.3 to 38.1 fF), every register's clock came 12 ps
# later on the mean, and the port registers spread to 45.9 ps at FF against
# 35.5. The trunks' double-spacing rule is still taken off, as in the base's
# ECO stage, since kept trunks read as spacing violations against the rails
# under them.
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr trunk_nets
  }
}
puts "FIGURE eco_rule_cleared_nets $trunk_nets"
# The nets to be routed keep their distance from the trunks
# (keep_trunk_clearance, flow/scripts/eco_place.tcl).
puts "FIGURE eco_trunk_clearance_nets [keep_trunk_clearance $block]"
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "FIGURE eco_nets_to_route $unrouted"
puts "FIGURE eco_run_time_s [expr {[clock seconds] - $started}]"
write_db $build/eco_edit.odb
