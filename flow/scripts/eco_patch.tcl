set step $::env(ECO_STEP)

# FLATTEN
# A synthesised netlist is linked as the flow reads it, so that its
# instances carry the flat names of the routed database, and written one
# instance a line.
if {$step eq "flatten"} {
  source flow/scripts/setup.tcl
  set block [ord::get_db_block]
  set out [open $::env(OUTPUT) w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind cell
    if {[$master isBlock]} {
      set kind block
    } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
      set kind register
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      lappend pins [list [[$iterm getMTerm] getName] [$iterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]]
    }
    puts $out [list inst [$inst getName] [$master getName] $kind $pins]
  }
  close $out
  exit
}

# NETLISTS
# Each netlist is held in arrays under its own prefix: master, kind and pins
# of an instance, and the driver and loads of a net. Buffers pass their
# input on, and tie cells give the constants 0 and 1, so every net is read
# through its canonical name.
proc read_netlist {path side {renames {}}} {
  global master kind pins driver loads port_dir instances
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "port"} {
      lassign $line - name direction net
      set port_dir($side,$name) $direction
      if {$net eq ""} {
        continue
      }
      if {$direction eq "INPUT"} {
        set driver($side,$net) [list "" $name]
      } else {
        lappend loads($side,$net) [list "" $name]
      }
      continue
    }
    lassign $line - name cell type cell_pins
    if {[dict exists $renames $name]} {
      set name [dict get $renames $name]
    }
    set master($side,$name) $cell
    set kind($side,$name) $type
    set pins($side,$name) $cell_pins
    lappend instances($side) $name
    foreach pin $cell_pins {
      lassign $pin pin_name direction net
      if {$net eq ""} {
        continue
      }
      if {$direction eq "OUTPUT"} {
        set driver($side,$net) [list $name $pin_name]
      } else {
        lappend loads($side,$net) [list $name $pin_name]
      }
    }
  }
  close $file
}

proc function {cell} {
  return [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $cell ""]
}

proc pin_net {side name pin_name} {
  global pins
  foreach pin $pins($side,$name) {
    if {[lindex $pin 0] eq $pin_name} {
      return [lindex $pin 2]
    }
  }
  return ""
}

proc canonical {side net} {
  global canonical_net driver master
  if {[info exists canonical_net($side,$net)]} {
    return $canonical_net($side,$net)
  }
  set result $net
  if {[info exists driver($side,$net)]} {
    set name [lindex $driver($side,$net) 0]
    if {$name ne ""} {
      switch -- [function $master($side,$name)] {
        BUF {set result [canonical $side [pin_net $side $name A]]}
        TIELO {set result <0>}
        TIEHI {set result <1>}
      }
    }
  }
  set canonical_net($side,$net) $result
  return $result
}

proc combinational {side name} {
  global kind master
  return [expr {$kind($side,$name) eq "cell" && [function $master($side,$name)] ni {BUF TIELO TIEHI}}]
}

proc output_pins {side name} {
  global pins
  set outputs {}
  foreach pin $pins($side,$name) {
    if {[lindex $pin 1] eq "OUTPUT" && [lindex $pin 2] ne ""} {
      lappend outputs [lindex $pin 0] [lindex $pin 2]
    }
  }
  return $outputs
}


# Output functions of the kit's cells, from the Liberty of one corner, as
# procedures on words of simulation bits
proc read_functions {platform} {
  global output_function
  foreach group {AO OA SIMPLE INVBUF} {
    set file [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz] 0]
    set channel [open $file rb]
    zlib push gunzip $channel
    set text [read $channel]
    close $channel
    set position 0
    while {[regexp -start $position -indices {cell\s*\(\s*(\w+)\s*\)} $text match name_range]} {
      set cell [string range $text {*}$name_range]
      set next [string length $text]
      if {[regexp -start [lindex $match 1] -indices {cell\s*\(\s*\w+\s*\)} $text next_match]} {
        set next [lindex $next_match 0]
      }
      set body [string range $text [lindex $match 1] $next]
      foreach {- pin expression} [regexp -all -inline {pin\s*\(\s*(\w+)\s*\)\s*\{[^\{\}]*?direction\s*:\s*output\s*;[^\{\}]*?\mfunction\s*:\s*"([^"]*)"} $body] {
        set function_name [function $cell]
        if {![info exists output_function($function_name,$pin)]} {
          set output_function($function_name,$pin) $expression
        }
      }
      set position $next
    }
  }
}

proc simulation_proc {function_name pin} {
  global output_function
  set name sim_${function_name}_$pin
  if {[info commands $name] eq ""} {
    if {![info exists output_function($function_name,$pin)]} {
      error "no Liberty function for $function_name $pin"
    }
    set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $output_function($function_name,$pin) {$v(\1)}]
    set expression [string map {! ~ * & + |} $expression]
    if {$expression eq "0"} {
      set expression 0
    } elseif {$expression eq "1"} {
      set expression {$::all_ones}
    }
    proc $name {values} "array set v \$values\nreturn \[expr {($expression) & \$::all_ones}\]"
  }
  return $name
}

proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return $name
  }
  return "\\[string map {\\ {}} $name] "
}

if {$step ne "patch"} {
  error "ECO_STEP is $step, not flatten or patch"
}
set tag $::env(ECO_TAG)
# HINTS
# A revision's plan may name registers that it renames, whose flops stay,
# and sinks whose base cones are to read some of the revision's nets in
# place of base nets, keeping their gates.
set eco_renames {}
set eco_resources {}
if {[info exists ::env(HINTS)] && $::env(HINTS) ne ""} {
  source $::env(HINTS)
}
read_netlist $::env(BASE_FLAT) base [concat {*}$eco_renames]
read_netlist $::env(REVISION_FLAT) rev
read_functions $::env(FLOW_HOME)/platforms/asap7

# PORTS
foreach key [array names port_dir rev,*] {
  set port [string range $key 4 end]
  if {![info exists port_dir(base,$port)] || $port_dir(base,$port) ne $port_dir(rev,$port)} {
    error "port $port differs between the netlists"
  }
}
foreach key [array names port_dir base,*] {
  if {![info exists port_dir(rev,[string range $key 5 end])]} {
    error "port [string range $key 5 end] differs between the netlists"
  }
}

# REGISTERS AND BLOCKS
# They match by name. A register of the revision alone is new, one of the
# base alone goes.
set new_registers {}
foreach name $instances(rev) {
  if {$kind(rev,$name) eq "cell"} {
    continue
  }
  if {![info exists kind(base,$name)]} {
    if {$kind(rev,$name) eq "block"} {
      error "block $name is not in the base netlist"
    }
    lappend new_registers $name
  } elseif {[function $master(rev,$name)] ne [function $master(base,$name)]} {
    error "$name is $master(base,$name) in the base netlist and $master(rev,$name) in the revision"
  }
}
set removed_registers {}
foreach name $instances(base) {
  if {$kind(base,$name) ne "cell" && ![info exists kind(rev,$name)]} {
    lappend removed_registers $name
  }
}

# SIMULATION
# Both netlists run on the same random words: a port or an output of a
# register or block has one value in both, and a register of one side alone
# gets its own. Besides even bits, a quarter of the bits are mostly 0 and a
# quarter mostly 1, so that wide gates switch too.
set simulation_bits 1024
set all_ones [expr {(1 << $simulation_bits) - 1}]
expr {srand(7)}
proc random_word {} {
  set word 0
  foreach {bits density} {512 0.5 256 0.125 256 0.875} {
    for {set bit 0} {$bit < $bits} {incr bit} {
      set word [expr {($word << 1) | (rand() < $density)}]
    }
  }
  return $word
}

# Values of every canonical net. An override replaces the value of a gate's
# output and of everything after it.
proc simulate {side {overrides {}}} {
  global pins master kind driver instances source_value all_ones
  upvar #0 value_$side value
  array unset value
  set value(<0>) 0
  set value(<1>) $all_ones
  array set waiting {}
  array set net_loads {}
  set frontier {<0> <1>}
  foreach key [lsort [array names driver $side,*]] {
    lassign $driver($key) name pin_name
    set net [string range $key [string length $side,] end]
    if {$name ne "" && $kind($side,$name) eq "cell"} {
      continue
    }
    if {[string index $pin_name 0] eq "="} {
      set value($net) $::value_rev([string range $pin_name 1 end])
      lappend frontier $net
      continue
    }
    set identity [expr {$name eq "" ? "port $pin_name" : "$name/$pin_name"}]
    if {![info exists source_value($identity)]} {
      set source_value($identity) [random_word]
    }
    set value($net) $source_value($identity)
    if {[dict exists $overrides $net]} {
      set value($net) [dict get $overrides $net]
    }
    lappend frontier $net
  }
  foreach name $instances($side) {
    if {![combinational $side $name]} {
      continue
    }
    set inputs [dict create]
    foreach pin $pins($side,$name) {
      if {[lindex $pin 1] eq "INPUT"} {
        dict set inputs [canonical $side [lindex $pin 2]] 1
      }
    }
    if {![dict size $inputs]} {
      error "$name has no inputs"
    }
    set waiting($name) [dict size $inputs]
    foreach net [dict keys $inputs] {
      lappend net_loads($net) $name
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {![info exists net_loads($net)]} {
        continue
      }
      foreach name $net_loads($net) {
        if {[incr waiting($name) -1] > 0} {
          continue
        }
        set inputs {}
        foreach pin $pins($side,$name) {
          if {[lindex $pin 1] eq "INPUT"} {
            lappend inputs [lindex $pin 0] $value([canonical $side [lindex $pin 2]])
          }
        }
        foreach {pin_name output} [output_pins $side $name] {
          set output [canonical $side $output]
          if {[dict exists $overrides $output]} {
            set value($output) [dict get $overrides $output]
          } else {
            set value($output) [[simulation_proc [function $master($side,$name)] $pin_name] $inputs]
          }
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  foreach name [array names waiting] {
    if {$waiting($name) > 0} {
      error "$side netlist: $name is not reached from registers and ports, a loop or an undriven input"
    }
  }
}
simulate rev

# A hinted pin is moved in the base netlist onto a net that stands for the
# revision's net, driven by "=" and that net's name.
proc hint_net {side text} {
  global driver
  if {$text in {<0> <1>} || [info exists driver($side,$text)]} {
    return [canonical $side $text]
  }
  set split [string last / $text]
  set net [pin_net $side [string range $text 0 [expr {$split - 1}]] [string range $text [expr {$split + 1}] end]]
  if {$net eq ""} {
    error "hint: no net or pin $text in the $side netlist"
  }
  return [canonical $side $net]
}

set hint_rewires {}
foreach entry $eco_resources {
  lassign $entry pattern substitutions
  set map [dict create]
  foreach {base_text rev_text} $substitutions {
    dict set map [hint_net base $base_text] [hint_net rev $rev_text]
  }
  set cone [dict create]
  set stack {}
  set roots 0
  foreach name $instances(base) {
    if {$kind(base,$name) eq "cell"} {
      continue
    }
    foreach pin $pins(base,$name) {
      lassign $pin pin_name direction net
      if {$direction eq "INPUT" && [regexp $pattern "[string map {\\ {}} $name]/$pin_name"]} {
        dict set cone $name 1
        lappend stack [canonical base $net]
        incr roots
      }
    }
  }
  if {!$roots} {
    error "hint: no sink matches $pattern"
  }
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $map $net] || ![info exists driver(base,$net)]} {
      continue
    }
    set name [lindex $driver(base,$net) 0]
    if {$name eq "" || ![combinational base $name] || [dict exists $cone $name]} {
      continue
    }
    dict set cone $name 1
    foreach pin $pins(base,$name) {
      if {[lindex $pin 1] eq "INPUT"} {
        lappend stack [canonical base [lindex $pin 2]]
      }
    }
  }
  set moved 0
  foreach name [dict keys $cone] {
    set new_pins {}
    foreach pin $pins(base,$name) {
      lassign $pin pin_name direction net
      if {$direction eq "INPUT" && [dict exists $map [canonical base $net]]} {
        set rev_net [dict get $map [canonical base $net]]
        set stand_in "=$rev_net"
        if {$rev_net in {<0> <1>}} {
          set stand_in $rev_net
        } elseif {![info exists driver(base,$stand_in)]} {
          set driver(base,$stand_in) [list "" $stand_in]
        }
        lappend hint_rewires [list $name $pin_name $rev_net [canonical base $net]]
        set loads(base,$net) [lsearch -all -inline -not -exact $loads(base,$net) [list $name $pin_name]]
        lappend loads(base,$stand_in) [list $name $pin_name]
        set pin [list $pin_name $direction $stand_in]
        incr moved
      }
      lappend new_pins $pin
    }
    set pins(base,$name) $new_pins
  }
  puts "hint: $moved pins of [dict size $cone] cells before $roots sinks read new nets"
}
array unset canonical_net base,*

simulate base

# A value with few ones or few zeros says little.
proc distinct {word} {
  set ones [regexp -all 1 [format %llb $word]]
  return [expr {$ones >= 16 && $::simulation_bits - $ones >= 16}]
}

# Registers, blocks and ports a net depends on
proc support {side net} {
  global driver kind pins
  set found [dict create]
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net] || ![info exists driver($side,$net)]} {
      continue
    }
    dict set seen $net 1
    lassign $driver($side,$net) name pin_name
    if {$name eq "" || $kind($side,$name) ne "cell"} {
      dict set found "$name/$pin_name" 1
      continue
    }
    foreach pin $pins($side,$name) {
      if {[lindex $pin 1] eq "INPUT"} {
        lappend stack [canonical $side [lindex $pin 2]]
      }
    }
  }
  return [lsort [dict keys $found]]
}

# SINKS
# Inputs of registers and blocks, and output ports, as {instance pin
# revision-net base-net care}. A new register's inputs are sinks with no
# base net. The data input of a register behind a clock gate matters only
# while the gate is open, and its care bits say when.
foreach key [array names loads base,*] {
  foreach load $loads($key) {
    if {[lindex $load 0] eq ""} {
      set base_port_net([lindex $load 1]) [canonical base [string range $key 5 end]]
    }
  }
}
proc care_of {name pin_name} {
  global driver master all_ones value_rev
  if {$pin_name ne "D"} {
    return $all_ones
  }
  set clock [canonical rev [pin_net rev $name CLK]]
  if {![info exists driver(rev,$clock)]} {
    return $all_ones
  }
  set gate [lindex $driver(rev,$clock) 0]
  if {$gate eq "" || ![string match ICG* $master(rev,$gate)]} {
    return $all_ones
  }
  set care 0
  foreach pin_name {ENA SE} {
    set care [expr {$care | $value_rev([canonical rev [pin_net rev $gate $pin_name]])}]
  }
  return $care
}
set sinks {}
foreach key [array names loads rev,*] {
  set net [canonical rev [string range $key 4 end]]
  foreach load $loads($key) {
    lassign $load name pin_name
    if {$name eq ""} {
      lappend sinks [list "" $pin_name $net $base_port_net($pin_name) $all_ones]
    } elseif {$kind(rev,$name) ne "cell"} {
      set base_net ""
      if {[info exists kind(base,$name)]} {
        set base_net [canonical base [pin_net base $name $pin_name]]
      }
      lappend sinks [list $name $pin_name $net $base_net [care_of $name $pin_name]]
    }
  }
}

# A sink keeps its base net when the values agree where they are cared
# for. Where they rarely switch, the two cones must also read the same
# registers and ports.
proc sink_agrees {sink} {
  lassign $sink name pin_name net base_net care
  global value_rev value_base
  if {$base_net eq "" || (($value_rev($net) ^ $value_base($base_net)) & $care) != 0} {
    return 0
  }
  if {[distinct $value_rev($net)] || $care != $::all_ones} {
    return 1
  }
  return [expr {[support rev $net] eq [support base $base_net]}]
}

proc agreeing_sinks {} {
  set agreeing {}
  foreach sink $::sinks {
    if {[sink_agrees $sink]} {
      lappend agreeing [lrange $sink 0 1]
    }
  }
  return $agreeing
}

# CUT NETS
# Synthesis maps a changed module anew, so its gates rarely match. A base
# net can instead be cut from its driver and driven by the patch, and the
# base logic after it kept. Nets that keep their RTL name in both netlists
# are tried first, each bus as one, with the revision's net of the same
# name. A cut is refused if it breaks a sink that agreed without it.
proc named {net} {
  return [expr {![regexp {(^|/)_[0-9]+_$} $net] && $net ni {<0> <1>}}]
}
set named_candidates [dict create]
foreach key [array names driver base,*] {
  set net [string range $key 5 end]
  lassign $driver($key) name pin_name
  if {$name eq "" || ![combinational base $name] || ![named $net] || [canonical base $net] ne $net} {
    continue
  }
  if {![info exists value_rev($net)] || [canonical rev $net] ne $net || $value_rev($net) == $value_base($net)} {
    continue
  }
  if {![info exists driver(rev,$net)] || [lindex $driver(rev,$net) 0] eq ""} {
    continue
  }
  dict lappend named_candidates [regsub {\\?\[[0-9]+\\?\]$} $net ""] $net
}

proc cut_overrides {} {
  set overrides [dict create]
  foreach {base_net rev_net} [array get ::cut_source] {
    dict set overrides $base_net $::value_rev($rev_net)
  }
  return $overrides
}

set agreeing_before [agreeing_sinks]
foreach group [lsort [dict keys $named_candidates]] {
  foreach net [dict get $named_candidates $group] {
    set cut_source($net) $net
  }
  simulate base [cut_overrides]
  set agreeing [agreeing_sinks]
  set broken 0
  foreach sink $agreeing_before {
    if {$sink ni $agreeing} {
      incr broken
    }
  }
  if {!$broken && [llength $agreeing] > [llength $agreeing_before]} {
    set agreeing_before $agreeing
    puts "cut at [llength [dict get $named_candidates $group]] nets $group"
  } else {
    foreach net [dict get $named_candidates $group] {
      unset cut_source($net)
    }
  }
}
simulate base [cut_overrides]

# Any other base net before a changed sink is tried as a single cut. The
# net is forced to 0 and to 1, and for each simulation bit the sinks after
# it say which value they need. A revision net with those values, where
# they matter, then drives it, the one with the fewest new gates first.
set base_order {}
set frontier {<0> <1>}
foreach name $instances(base) {
  if {[combinational base $name]} {
    set inputs [dict create]
    foreach pin $pins(base,$name) {
      if {[lindex $pin 1] eq "INPUT"} {
        dict set inputs [canonical base [lindex $pin 2]] 1
      }
    }
    set pending($name) [dict size $inputs]
    foreach net [dict keys $inputs] {
      lappend gate_loads($net) $name
    }
  }
}
foreach key [array names driver base,*] {
  set name [lindex $driver($key) 0]
  if {$name eq "" || $kind(base,$name) ne "cell"} {
    lappend frontier [canonical base [string range $key 5 end]]
  }
}
while {[llength $frontier]} {
  set next {}
  foreach net [lsort -unique $frontier] {
    if {![info exists gate_loads($net)]} {
      continue
    }
    foreach name $gate_loads($net) {
      if {[incr pending($name) -1] == 0} {
        set order($name) [llength $base_order]
        lappend base_order $name
        foreach {pin_name output} [output_pins base $name] {
          lappend next [canonical base $output]
        }
      }
    }
  }
  set frontier $next
}
set index 0
foreach sink $sinks {
  if {[lindex $sink 3] ne ""} {
    lappend sinks_of([lindex $sink 3]) $index
  }
  incr index
}

proc fanout_gates {net} {
  global gate_loads order
  set found [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {![info exists gate_loads($net)]} {
      continue
    }
    foreach name $gate_loads($net) {
      if {![dict exists $found $name]} {
        dict set found $name $order($name)
        foreach {pin_name output} [output_pins base $name] {
          lappend stack [canonical base $output]
        }
      }
    }
  }
  return [lmap {name position} [lsort -integer -index 1 -stride 2 [dict get $found]] {set name}]
}

# Values of the sinks after a net forced to a word, by sink index
proc forced_sinks {net word gates} {
  global pins master value_base sinks_of
  set changed [dict create $net $word]
  foreach name $gates {
    set inputs {}
    set touched 0
    foreach pin $pins(base,$name) {
      if {[lindex $pin 1] eq "INPUT"} {
        set input [canonical base [lindex $pin 2]]
        if {[dict exists $changed $input]} {
          lappend inputs [lindex $pin 0] [dict get $changed $input]
          set touched 1
        } else {
          lappend inputs [lindex $pin 0] $value_base($input)
        }
      }
    }
    if {!$touched} {
      continue
    }
    foreach {pin_name output} [output_pins base $name] {
      dict set changed [canonical base $output] [[simulation_proc [function $master(base,$name)] $pin_name] $inputs]
    }
  }
  set result [dict create]
  dict for {changed_net changed_word} $changed {
    if {[info exists sinks_of($changed_net)]} {
      foreach index $sinks_of($changed_net) {
        dict set result $index $changed_word
      }
    }
  }
  return $result
}

# Nets before a set of nets, nearest first
proc fanin_nets {side nets limit} {
  global driver kind pins
  set found [dict create]
  set queue $nets
  while {[llength $queue] && [dict size $found] < $limit} {
    set queue [lassign $queue net]
    if {[dict exists $found $net]} {
      continue
    }
    dict set found $net 1
    if {![info exists driver($side,$net)]} {
      continue
    }
    set name [lindex $driver($side,$net) 0]
    if {$name eq "" || $kind($side,$name) ne "cell"} {
      continue
    }
    foreach pin $pins($side,$name) {
      if {[lindex $pin 1] eq "INPUT"} {
        lappend queue [canonical $side [lindex $pin 2]]
      }
    }
  }
  return [dict keys $found]
}

# New gates that a revision net would need, counted back to nets whose
# values the base has
proc new_gate_cost {net known} {
  global driver kind pins value_rev
  upvar $known base_values
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[info exists base_values($value_rev($net))] || ![info exists driver(rev,$net)]} {
      continue
    }
    set name [lindex $driver(rev,$net) 0]
    if {$name eq "" || $kind(rev,$name) ne "cell" || [dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin $pins(rev,$name) {
      if {[lindex $pin 1] eq "INPUT"} {
        lappend stack [canonical rev [lindex $pin 2]]
      }
    }
  }
  return [dict size $seen]
}

# A register's or port's net can be cut too: its loads then move to the
# patch, which still reads the register. Clock nets are never cut.
foreach name $instances(base) {
  if {$kind(base,$name) eq "register"} {
    foreach pin_name {CLK GCLK} {
      set net [pin_net base $name $pin_name]
      if {$net ne ""} {
        set clock_net([canonical base $net]) 1
      }
    }
  }
}

# Each round tries every candidate and takes the best cuts whose sinks do
# not overlap, most sinks first, then fewest new gates.
set candidate_limit 3000
for {set round 0} {$round < 100} {incr round} {
  set changed_indexes [dict create]
  set index 0
  foreach sink $sinks {
    if {[lindex $sink 3] ne "" && ![sink_agrees $sink]} {
      dict set changed_indexes $index 1
    }
    incr index
  }
  if {![dict size $changed_indexes]} {
    break
  }
  array unset base_values
  foreach {net word} [array get value_base] {
    set base_values($word) 1
  }
  set base_nets [fanin_nets base [lsort -unique [lmap index [dict keys $changed_indexes] {lindex $sinks $index 3}]] $candidate_limit]
  set rev_nets [fanin_nets rev [lsort -unique [lmap index [dict keys $changed_indexes] {lindex $sinks $index 2}]] $candidate_limit]
  set costs [dict create]
  set found {}
  foreach net $base_nets {
    if {[info exists cut_source($net)] || ![info exists driver(base,$net)]} {
      continue
    }
    set name [lindex $driver(base,$net) 0]
    if {$net in {<0> <1>} || [info exists clock_net($net)] || [string index [lindex $driver(base,$net) 1] 0] eq "="
        || ($name ne "" && $kind(base,$name) eq "cell" && ![combinational base $name])} {
      continue
    }
    set gates [fanout_gates $net]
    set forced_low [forced_sinks $net 0 $gates]
    set fixed 0
    foreach index [dict keys $forced_low] {
      if {[dict exists $changed_indexes $index]} {
        incr fixed
      }
    }
    if {!$fixed} {
      continue
    }
    set forced_high [forced_sinks $net $all_ones $gates]
    set low_works $all_ones
    set high_works $all_ones
    dict for {index low} $forced_low {
      lassign [lindex $sinks $index] - - rev_net - care
      set low_works [expr {$low_works & ~(($low ^ $value_rev($rev_net)) & $care)}]
      set high_works [expr {$high_works & ~(([dict get $forced_high $index] ^ $value_rev($rev_net)) & $care)}]
    }
    if {(($low_works | $high_works) & $all_ones) != $all_ones} {
      continue
    }
    set need_high [expr {$high_works & ~$low_works & $all_ones}]
    set need_low [expr {$low_works & ~$high_works & $all_ones}]
    set best ""
    foreach rev_net $rev_nets {
      set word $value_rev($rev_net)
      if {($word & $need_low) != 0 || (~$word & $need_high & $all_ones) != 0} {
        continue
      }
      if {![dict exists $costs $rev_net]} {
        dict set costs $rev_net [new_gate_cost $rev_net base_values]
      }
      if {$best eq "" || [dict get $costs $rev_net] < [lindex $best 1]} {
        set best [list $fixed [dict get $costs $rev_net] $net $rev_net [dict keys $forced_low]]
      }
    }
    if {$best ne ""} {
      lappend found $best
    }
  }
  if {![llength $found]} {
    break
  }
  set taken [dict create]
  set applied 0
  foreach cut [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $found]] {
    lassign $cut fixed cost net rev_net affected
    set overlap 0
    foreach index $affected {
      if {[dict exists $taken $index]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      continue
    }
    foreach index $affected {
      dict set taken $index 1
    }
    set cut_source($net) $rev_net
    incr applied
    puts "cut at $net from $rev_net: $fixed sinks, $cost new gates"
  }
  simulate base [cut_overrides]
}
set cut_nets [lsort [array names cut_source]]
puts "FIGURE eco_cut_nets [llength $cut_nets]"

# MATCHING
# A revision net matches a base net of the same distinct value. Base nets
# from a cut onwards carry new values and are left out, so that no new gate
# reads its own output.
set stack $cut_nets
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[info exists after_cut($net)] || ![info exists loads(base,$net)]} {
    continue
  }
  set after_cut($net) 1
  foreach load $loads(base,$net) {
    lassign $load name pin_name
    if {$name ne "" && $kind(base,$name) eq "cell"} {
      foreach {output net} [output_pins base $name] {
        lappend stack [canonical base $net]
      }
    }
  }
}
foreach key [lsort [array names driver base,*]] {
  lassign $driver($key) name pin_name
  set net [canonical base [string range $key 5 end]]
  if {($name eq "" || $kind(base,$name) ne "cell") && ![info exists after_cut($net)] && [string index $pin_name 0] ne "="} {
    set base_by_value($value_base($net)) $net
  }
}
foreach name $instances(base) {
  if {[combinational base $name]} {
    foreach {pin_name net} [output_pins base $name] {
      set net [canonical base $net]
      if {![info exists after_cut($net)] && ![info exists base_by_value($value_base($net))]} {
        set base_by_value($value_base($net)) $net
      }
    }
  }
}
foreach {net word} [array get value_rev] {
  if {$net in {<0> <1>}} {
    set match($net) $net
  } elseif {[distinct $word] && [info exists base_by_value($word)]} {
    set match($net) $base_by_value($word)
  }
}

# A new register's output is a net of its own, even where a hinted base cone
# already computes its value.
foreach name $new_registers {
  foreach {pin_name net} [output_pins rev $name] {
    unset -nocomplain match([canonical rev $net])
  }
}
foreach key [array names driver base,*] {
  lassign $driver($key) name pin_name
  if {$name eq ""} {
    set base_port_net_in($pin_name) [canonical base [string range $key 5 end]]
  }
}
foreach key [array names driver rev,*] {
  lassign $driver($key) name pin_name
  set net [canonical rev [string range $key 4 end]]
  if {$name eq ""} {
    set match($net) $base_port_net_in($pin_name)
    set exact_match($net) 1
  } elseif {$kind(rev,$name) ne "cell" && [info exists kind(base,$name)]} {
    set match($net) [canonical base [pin_net base $name $pin_name]]
    set exact_match($net) 1
  }
}
set exact_match(<0>) 1
set exact_match(<1>) 1
puts "FIGURE eco_revision_nets [array size value_rev]"
puts "FIGURE eco_revision_nets_matched [array size match]"

# SUPPORT
# Random words rarely reach a term that needs many inputs at once (the
# clamp of revision B needs ten delta bits equal while an update is valid,
# unskipped, unheld and of one subarray), so equal words alone can pair a
# revision net with a base net that lacks the term. A kept sink and a
# matched net must also read every register, block and port that the
# revision's cone reads. The base cone may read more: the revision netlist
# is freshly optimised, while the base's hinted cones keep structure that
# a tied hint has made dead (the read multiplexer's send branch). A base
# net that the patch drives, or a stand-in for a revision net, reads what
# that revision net reads.
proc full_support {side net} {
  global support_cache driver kind pins cut_source
  if {[info exists support_cache($side,$net)]} {
    return $support_cache($side,$net)
  }
  set found [dict create]
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net_now [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net_now]} {
      continue
    }
    dict set seen $net_now 1
    if {$side eq "base" && [info exists cut_source($net_now)]} {
      foreach item [full_support rev $cut_source($net_now)] {
        dict set found $item 1
      }
      continue
    }
    if {![info exists driver($side,$net_now)]} {
      continue
    }
    lassign $driver($side,$net_now) name pin_name
    if {$name eq "" && [string index $pin_name 0] eq "="} {
      foreach item [full_support rev [string range $pin_name 1 end]] {
        dict set found $item 1
      }
      continue
    }
    if {$name eq "" || $kind($side,$name) ne "cell"} {
      dict set found "$name/$pin_name" 1
      continue
    }
    foreach pin $pins($side,$name) {
      if {[lindex $pin 1] eq "INPUT"} {
        lappend stack [canonical $side [lindex $pin 2]]
      }
    }
  }
  set support_cache($side,$net) [lsort [dict keys $found]]
  return $support_cache($side,$net)
}

# Registers, blocks and ports that a revision net reads and a base net
# does not
proc revision_only {rev_net base_net} {
  set base_items [dict create]
  foreach item [full_support base $base_net] {
    dict set base_items $item 1
  }
  set missing {}
  foreach item [full_support rev $rev_net] {
    if {![dict exists $base_items $item]} {
      lappend missing $item
    }
  }
  return $missing
}

# PROOF
# A pair that simulation takes as equal while the revision's cone reads a
# register that the base's does not is put to Yosys's SAT solver: both
# cones as one module, registers, blocks and ports as its shared inputs,
# and the difference, where the sink's care term (its clock gate's enable
# or scan enable) is 1, proved to be 0. Revision C's correlator sums read
# the accumulator's top bit in the revision's adder and not in the base's:
# the solver proves those cones equal, while revision B's integral gates
# differ (the clamp). An undecided proof counts as a difference.
proc proof_id {side net} {
  global proof_ids
  if {$net eq "<0>"} {
    return "1'b0"
  }
  if {$net eq "<1>"} {
    return "1'b1"
  }
  if {![info exists proof_ids($side,$net)]} {
    set proof_ids($side,$net) "${side}_[array size proof_ids]"
  }
  return $proof_ids($side,$net)
}

proc proof_module {module roots care_roots} {
  global proof_ids driver kind pins master output_function cut_source
  array unset proof_ids
  set inputs [dict create]
  set lines {}
  set seen [dict create]
  set stack [concat $roots $care_roots]
  while {[llength $stack]} {
    lassign [lindex $stack end] side net
    set stack [lrange $stack 0 end-1]
    if {$net in {<0> <1>} || [dict exists $seen $side,$net]} {
      continue
    }
    dict set seen $side,$net 1
    set id [proof_id $side $net]
    if {$side eq "base" && [info exists cut_source($net)]} {
      lappend lines "  assign $id = [proof_id rev $cut_source($net)];"
      lappend stack [list rev $cut_source($net)]
      continue
    }
    if {![info exists driver($side,$net)]} {
      return ""
    }
    lassign $driver($side,$net) name pin_name
    if {$name eq "" && [string index $pin_name 0] eq "="} {
      set rev_net [string range $pin_name 1 end]
      lappend lines "  assign $id = [proof_id rev $rev_net];"
      lappend stack [list rev $rev_net]
      continue
    }
    if {$name eq "" || $kind($side,$name) ne "cell"} {
      set identity "$name/$pin_name"
      if {![dict exists $inputs $identity]} {
        dict set inputs $identity "in_[dict size $inputs]"
      }
      lappend lines "  assign $id = [dict get $inputs $identity];"
      continue
    }
    set key "[function $master($side,$name)],$pin_name"
    if {![info exists output_function($key)]} {
      return ""
    }
    set map {}
    foreach pin [lsort -index 0 -decreasing -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} \
        [lsearch -all -inline -index 1 $pins($side,$name) INPUT]] {
      set input [canonical $side [lindex $pin 2]]
      lappend map [lindex $pin 0] [proof_id $side $input]
      lappend stack [list $side $input]
    }
    set expression [string map $map $output_function($key)]
    set expression [string map {! ~ * & + |} $expression]
    lappend lines "  assign $id = $expression;"
  }
  set text "module $module ("
  foreach port [dict values $inputs] {
    append text "input $port, "
  }
  append text "output diff);\n"
  foreach key [array names proof_ids] {
    append text "  wire $proof_ids($key);\n"
  }
  append text [join $lines \n] \n
  lassign $roots rev_root base_root
  set care 1'b1
  if {[llength $care_roots]} {
    set care "([join [lmap root $care_roots {proof_id {*}$root}] " | "])"
  }
  append text "  assign diff = ([proof_id {*}$rev_root] ^ [proof_id {*}$base_root]) & $care;\nendmodule\n"
  return $text
}

# Each item is {revision-net base-net care-nets}. Returns one result an
# item: 1 where the solver proved the pair equal, else 0.
set proof_count 0
proc prove_pairs {items} {
  global proof_count
  if {![llength $items]} {
    return {}
  }
  set base_name $::env(OUTPUT).proof[incr proof_count]
  set verilog [open $base_name.v w]
  set script [open $base_name.ys w]
  puts $script "read_verilog $base_name.v"
  set index 0
  set modules {}
  foreach item $items {
    lassign $item rev_net base_net care_nets
    set module "pair_$index"
    set text [proof_module $module [list [list rev $rev_net] [list base $base_net]] [lmap net $care_nets {list rev $net}]]
    incr index
    if {$text eq ""} {
      lappend modules ""
      continue
    }
    puts $verilog $text
    puts $script "log PROOF $module"
    puts $script "sat -prove diff 0 -timeout 60 $module"
    lappend modules $module
  }
  close $verilog
  close $script
  if {[catch {exec yosys -q -l $base_name.log -s $base_name.ys} message]} {
    error "the solver stopped: $message"
  }
  set channel [open $base_name.log]
  set log [read $channel]
  close $channel
  set results {}
  foreach module $modules {
    if {$module eq ""} {
      lappend results 0
      continue
    }
    set start [string first "PROOF $module\n" $log]
    if {$start < 0} {
      error "the solver's log has no proof of $module"
    }
    set end [string first "PROOF pair_" $log [expr {$start + 1}]]
    set section [string range $log $start [expr {$end < 0 ? "end" : $end - 1}]]
    if {[string first "SAT proof finished - no model found: SUCCESS!" $section] >= 0} {
      lappend results 1
    } elseif {[string first "SAT proof finished - model found: FAIL!" $section] >= 0
        || [string first "timed out" $section] >= 0 || [string first "Interrupted" $section] >= 0} {
      lappend results 0
    } else {
      error "the solver's log gives no result for $module"
    }
  }
  return $results
}

# The care nets of a sink, as its care word is computed
proc care_nets_of {name pin_name} {
  global driver master
  if {$name eq "" || $pin_name ne "D"} {
    return {}
  }
  set clock [canonical rev [pin_net rev $name CLK]]
  if {![info exists driver(rev,$clock)]} {
    return {}
  }
  set gate [lindex $driver(rev,$clock) 0]
  if {$gate eq "" || ![string match ICG* $master(rev,$gate)]} {
    return {}
  }
  return [lmap pin_name {ENA SE} {canonical rev [pin_net rev $gate $pin_name]}]
}

# CHANGED SINKS
set changed_sinks {}
set kept_nets {}
set support_changed 0
set support_proved 0
set suspects {}
set suspect_items {}
foreach sink $sinks {
  lassign $sink name pin_name net base_net
  if {[sink_agrees $sink] && [llength [revision_only $net $base_net]]} {
    lappend suspects [lrange $sink 0 1]
    lappend suspect_items [list $net $base_net [care_nets_of $name $pin_name]]
  }
}
foreach suspect $suspects result [prove_pairs $suspect_items] item $suspect_items {
  set proved_sink([join $suspect /]) $result
  lassign $suspect name pin_name
  set missing [revision_only [lindex $item 0] [lindex $item 1]]
  if {$result} {
    incr support_proved
    puts "proved equal: [string map {\\ {}} $name]/$pin_name, whose revision cone alone reads [lrange $missing 0 3]"
  } else {
    incr support_changed
    puts "changed: [string map {\\ {}} $name]/$pin_name, the base cone lacks [lrange $missing 0 3] and the solver found a difference"
  }
}
foreach sink $sinks {
  lassign $sink name pin_name net base_net
  set agrees [sink_agrees $sink]
  if {$agrees && [info exists proved_sink($name/$pin_name)]} {
    set agrees $proved_sink($name/$pin_name)
  }
  if {$agrees} {
    lappend kept_nets $base_net
  } elseif {$name ne "" && $pin_name eq "CLK" && $base_net ne ""} {
    error "the clock of $name changes"
  } elseif {$name eq "" || [info exists kind(base,$name)]} {
    lappend changed_sinks $sink
  }
}
puts "FIGURE eco_sinks_changed [llength $changed_sinks]"
puts "FIGURE eco_sinks_changed_by_proof $support_changed"
puts "FIGURE eco_sinks_proved_equal $support_proved"

# NEW LOGIC
# Back from each changed sink, cut, new register and hinted pin through the
# nets that the base lacks
set matched_inputs {}
proc need {net} {
  global needed match driver kind pins matched_inputs
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[info exists match($net)] && ![info exists ::exact_match($net)] && [llength [revision_only $net $match($net)]]} {
      if {![info exists ::match_proof($net)]} {
        dict set ::to_prove $net $match($net)
      } elseif {!$::match_proof($net)} {
        unset match($net)
      }
    }
    if {[info exists match($net)] && (![info exists ::match_proof($net)] || $::match_proof($net))
        && ![dict exists $::to_prove $net]} {
      lappend matched_inputs $match($net)
      continue
    }
    if {![info exists driver(rev,$net)]} {
      error "revision net $net has no driver and no match"
    }
    set name [lindex $driver(rev,$net) 0]
    if {$name eq "" || $kind(rev,$name) ne "cell" || [info exists needed($name)]} {
      continue
    }
    set needed($name) 1
    foreach pin $pins(rev,$name) {
      if {[lindex $pin 1] eq "INPUT"} {
        lappend stack [canonical rev [lindex $pin 2]]
      }
    }
  }
}
# A match met on the way whose revision cone alone reads a register is
# taken only once the solver has proved it, and the walk then runs again.
set refused_matches 0
set proved_matches 0
while {1} {
  array unset needed
  set matched_inputs {}
  set to_prove [dict create]
  foreach sink $changed_sinks {
    need [lindex $sink 2]
  }
  foreach net $cut_nets {
    need $cut_source($net)
  }
  foreach name $new_registers {
    foreach pin $pins(rev,$name) {
      if {[lindex $pin 1] eq "INPUT" && [lindex $pin 0] ne "CLK"} {
        need [canonical rev [lindex $pin 2]]
      }
    }
  }
  foreach rewire $hint_rewires {
    need [lindex $rewire 2]
  }
  if {![dict size $to_prove]} {
    break
  }
  set nets [dict keys $to_prove]
  foreach net $nets result [prove_pairs [lmap net $nets {list $net [dict get $to_prove $net] {}}]] {
    set match_proof($net) $result
    set missing [revision_only $net [dict get $to_prove $net]]
    if {$result} {
      incr proved_matches
      puts "match proved: $net for [dict get $to_prove $net], whose revision cone alone reads [lrange $missing 0 3]"
    } else {
      incr refused_matches
      puts "match refused: $net for [dict get $to_prove $net], which lacks [lrange $missing 0 3], and the solver found a difference"
    }
  }
}

# LIVE BASE LOGIC
# Base gates that still serve a kept sink or a matched input of the new
# logic stay. A cut ends the search, since its old driver goes.
foreach net $cut_nets {
  set is_cut($net) 1
}
set stack [concat $kept_nets $matched_inputs]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[info exists live_net($net)] || [info exists is_cut($net)] || ![info exists driver(base,$net)]} {
    continue
  }
  set live_net($net) 1
  set name [lindex $driver(base,$net) 0]
  if {$name eq "" || $kind(base,$name) ne "cell" || [info exists live($name)]} {
    continue
  }
  set live($name) 1
  foreach pin $pins(base,$name) {
    if {[lindex $pin 1] eq "INPUT"} {
      lappend stack [canonical base [lindex $pin 2]]
    }
  }
}

# REUSE
# A new gate takes over a free base gate of the same function at the same
# place, found back from a changed sink or a cut pin by pin. Its drive
# strength stays the base's.
proc try_reuse {rev_net base_net} {
  global driver needed live reused reuse_of master pins
  if {$base_net eq "" || ![info exists driver(rev,$rev_net)] || ![info exists driver(base,$base_net)]} {
    return
  }
  lassign $driver(rev,$rev_net) name pin_name
  lassign $driver(base,$base_net) base_name base_pin
  if {$name eq "" || $base_name eq "" || ![info exists needed($name)] || [info exists reuse_of($name)]} {
    return
  }
  if {![combinational base $base_name] || [info exists live($base_name)] || [info exists reused($base_name)]} {
    return
  }
  if {[info exists ::is_cut($base_net)] && $::cut_source($base_net) ne $rev_net} {
    return
  }
  if {[function $master(rev,$name)] ne [function $master(base,$base_name)] || $pin_name ne $base_pin} {
    return
  }
  set reuse_of($name) $base_name
  set reused($base_name) $name
  foreach pin $pins(rev,$name) {
    lassign $pin input direction net
    if {$direction eq "INPUT"} {
      set base_input [pin_net base $base_name $input]
      if {$base_input ne ""} {
        try_reuse [canonical rev $net] [canonical base $base_input]
      }
    }
  }
}
foreach sink $changed_sinks {
  try_reuse [lindex $sink 2] [lindex $sink 3]
}
foreach net $cut_nets {
  try_reuse $cut_source($net) $net
}

# A new register whose name differs from a removed one only in the digits
# outside its bit index (stage3_delay[5] for stage2_delay[5]) takes over the
# removed register's input logic in the same way.
proc digits_free {name} {
  return [regsub -all {[0-9]+(?![0-9]*\\?\])} $name "#"]
}
foreach name $removed_registers {
  lappend removed_by_key([digits_free $name]) $name
}
foreach name $new_registers {
  set key [digits_free $name]
  if {![info exists removed_by_key($key)] || [llength $removed_by_key($key)] != 1} {
    continue
  }
  set old [lindex $removed_by_key($key) 0]
  foreach pin $pins(rev,$name) {
    lassign $pin pin_name direction net
    if {$direction eq "INPUT" && $pin_name ne "CLK" && [pin_net base $old $pin_name] ne ""} {
      try_reuse [canonical rev $net] [canonical base [pin_net base $old $pin_name]]
    }
  }
}
set new_gates [expr {[array size needed] - [array size reuse_of]}]
puts "FIGURE eco_new_registers [llength $new_registers]"
puts "FIGURE eco_removed_registers [llength $removed_registers]"
puts "FIGURE eco_new_gates $new_gates"
puts "FIGURE eco_matches_refused_by_proof $refused_matches"
puts "FIGURE eco_matches_proved $proved_matches"
puts "FIGURE eco_reused_gates [array size reuse_of]"

# PATCH NETLIST
# Existing pins and ports are the patch's ports, named by instance and pin.
# An input port reads the net on an existing output pin or input port. An
# output port names an existing input pin or output port that is moved onto
# the patch's net, or an existing output pin whose net the patch drives from
# then on.
set wire_count 0
proc new_wire {} {
  return "n[incr ::wire_count]"
}

proc anchor_of_base {net} {
  global driver
  if {$net eq "<0>"} {
    return "1'b0"
  }
  if {$net eq "<1>"} {
    return "1'b1"
  }
  lassign $driver(base,$net) name pin_name
  if {$name eq ""} {
    return [list port $pin_name]
  }
  return [list pin "$name/$pin_name"]
}

proc source_of {net} {
  global match driver reuse_of new_wire_of pins
  if {[info exists match($net)]} {
    return [anchor_of_base $match($net)]
  }
  lassign $driver(rev,$net) name pin_name
  if {[info exists reuse_of($name)]} {
    return [list pin "$reuse_of($name)/$pin_name"]
  }
  if {![info exists new_wire_of($net)]} {
    set new_wire_of($net) [list wire [new_wire]]
  }
  return $new_wire_of($net)
}

proc same_source {source base_net} {
  return [expr {$source eq [anchor_of_base $base_net]}]
}

set cells {}
set assigns {}
set gate_count 0
foreach name $new_registers {
  set connections {}
  foreach pin $pins(rev,$name) {
    lassign $pin pin_name direction net
    set net [canonical rev $net]
    lappend connections $pin_name [source_of $net]
  }
  lappend cells [list $master(rev,$name) $name $connections]
}
foreach name [lsort [array names needed]] {
  if {[info exists reuse_of($name)]} {
    set base_name $reuse_of($name)
    foreach pin $pins(rev,$name) {
      lassign $pin pin_name direction net
      if {$direction eq "INPUT"} {
        set source [source_of [canonical rev $net]]
        if {![same_source $source [canonical base [pin_net base $base_name $pin_name]]]} {
          lappend assigns [list pin "$base_name/$pin_name"] $source
        }
      }
    }
    continue
  }
  set connections {}
  foreach pin $pins(rev,$name) {
    lassign $pin pin_name direction net
    lappend connections $pin_name [source_of [canonical rev $net]]
  }
  set prefix [join [lrange [split $name /] 0 end-1] /]
  set cell_name [expr {$prefix eq "" ? "" : "$prefix/"}]${tag}_[incr gate_count]
  lappend cells [list $master(rev,$name) $cell_name $connections]
}
foreach sink $changed_sinks {
  lassign $sink name pin_name net base_net
  set source [source_of $net]
  if {$base_net ne "" && [same_source $source $base_net]} {
    continue
  }
  lappend assigns [expr {$name eq "" ? [list port $pin_name] : [list pin "$name/$pin_name"]}] $source
}
foreach key [array names loads base,*] {
  set net [canonical base [string range $key 5 end]]
  foreach load $loads($key) {
    lassign $load name pin_name
    if {$name eq "" || [function $master(base,$name)] ne "BUF"} {
      lappend base_loads_of($net) $load
    }
  }
}
foreach sink $changed_sinks {
  set assigned([join [lrange $sink 0 1] /]) 1
}

# Hinted pins of kept sinks and live gates
foreach rewire $hint_rewires {
  lassign $rewire name pin_name rev_net old_net
  if {[info exists assigned($name/$pin_name)] || ($kind(base,$name) eq "cell" && ![info exists live($name)])} {
    continue
  }
  set source [source_of $rev_net]
  if {![same_source $source $old_net]} {
    lappend assigns [list pin "$name/$pin_name"] $source
    set assigned($name/$pin_name) 1
  }
}
foreach net $cut_nets {
  set source [source_of $cut_source($net)]
  if {[same_source $source $net]} {
    continue
  }
  set name [lindex $driver(base,$net) 0]
  if {$name ne "" && $kind(base,$name) eq "cell"} {
    lappend assigns [anchor_of_base $net] $source
    continue
  }
  foreach load $base_loads_of($net) {
    lassign $load name pin_name
    if {$name eq ""} {
      lappend assigns [list port $pin_name] $source
    } elseif {![info exists assigned($name/$pin_name)] && ![info exists reused($name)]
        && ($kind(base,$name) ne "cell" || [info exists live($name)])} {
      lappend assigns [list pin "$name/$pin_name"] $source
    }
  }
}

proc port_text {anchor} {
  if {[lindex $anchor 0] eq "wire"} {
    return [lindex $anchor 1]
  }
  if {[lindex $anchor 0] in {pin port}} {
    return [verilog_name [lindex $anchor 1]]
  }
  return $anchor
}

set inputs [dict create]
set outputs [dict create]
foreach cell $cells {
  foreach {pin_name source} [lindex $cell 2] {
    if {[lindex $source 0] in {pin port}} {
      dict set inputs [port_text $source] 1
    }
  }
}
foreach {sink source} $assigns {
  if {[lindex $source 0] in {pin port}} {
    dict set inputs [port_text $source] 1
  }
  if {[dict exists $outputs [port_text $sink]]} {
    error "[lindex $sink 1] is driven twice"
  }
  dict set outputs [port_text $sink] 1
}
foreach port [dict keys $outputs] {
  if {[dict exists $inputs $port]} {
    error "$port is read and driven by the patch"
  }
}

set out [open $::env(OUTPUT) w]
set ports [concat [lsort [dict keys $inputs]] [lsort [dict keys $outputs]]]
puts $out "module $::env(LEVEL)_${tag}_patch ("
puts $out "  [join $ports ",\n  "]"
puts $out ");"
foreach port [lsort [dict keys $inputs]] {
  puts $out "  input $port;"
}
foreach port [lsort [dict keys $outputs]] {
  puts $out "  output $port;"
}
for {set wire 1} {$wire <= $wire_count} {incr wire} {
  puts $out "  wire n$wire;"
}
foreach cell $cells {
  lassign $cell cell_master cell_name connections
  set text {}
  foreach {pin_name source} $connections {
    lappend text ".$pin_name\([port_text $source]\)"
  }
  puts $out "  $cell_master [verilog_name $cell_name] ([join $text ", "]);"
}
foreach {sink source} $assigns {
  puts $out "  assign [port_text $sink] = [port_text $source];"
}
puts $out "endmodule"
close $out
puts "FIGURE eco_patch_cells [llength $cells]"
puts "FIGURE eco_patch_assigns [expr {[llength $assigns] / 2}]"
