# PORT REGISTERS
# A port register has a D or SI pin that an input port reaches through at most
# one logic cell, or a Q or QN pin that reaches an output port through at most
# one logic cell. Buffers and inverters do not count as logic. The clock and
# scan_en are no data ports: scan_en is held in each mode and reaches every
# scan flop's SE. registers is a dict whose keys are the register names.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_forward {net logic registers seen_name} {
  upvar $seen_name seen
  set found {}
  if {[dict exists $seen [$net getName]] && [dict get $seen [$net getName]] <= $logic} {
    return {}
  }
  dict set seen [$net getName] $logic
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $registers [$inst getName]]} {
      if {[[$iterm getMTerm] getName] in {D SI}} {
        lappend found [$inst getName]
      }
      continue
    }
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set next [expr {$logic + ![is_repeater $inst]}]
    if {$next > 1} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[port_forward [$output getNet] $next $registers seen]
      }
    }
  }
  return $found
}

proc port_backward {net logic registers seen_name} {
  upvar $seen_name seen
  set found {}
  if {[dict exists $seen [$net getName]] && [dict get $seen [$net getName]] <= $logic} {
    return {}
  }
  dict set seen [$net getName] $logic
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $registers [$inst getName]]} {
      lappend found [$inst getName]
      continue
    }
    if {[[$inst getMaster] isBlock]} continue
    set next [expr {$logic + ![is_repeater $inst]}]
    if {$next > 1} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[port_backward [$input getNet] $next $registers seen]
      }
    }
  }
  return $found
}

# Each port register with the port that reaches it, searched from every data
# port
proc find_port_registers {block registers} {
  set port_registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in {clk scan_en} || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set seen [dict create]
    if {[$bterm getIoType] eq "INPUT"} {
      set found [port_forward $net 0 $registers seen]
    } else {
      set found [port_backward $net 0 $registers seen]
    }
    foreach register $found {
      dict set port_registers $register $name
    }
  }
  return $port_registers
}
