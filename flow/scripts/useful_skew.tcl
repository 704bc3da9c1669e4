# USEFUL SKEW
# The partition's setup misses of run P10 were captured on leaves clocked up
# to 42 ps before the leaves that launched them. The leaf that captures a
# miss gets one buffer ahead of its driver when every path from its
# registers keeps the buffer's delay and a margin. Hold at its registers is
# repaired afterwards. Leaves named in spared stay as they are.
proc delay_capture_leaves {block delay margin prefix {spared {}}} {
  set leaves [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    set clock_pin [get_pins -quiet "[get_full_name [[$path_end pin] instance]]/CLK"]
    if {[llength $clock_pin]} {
      dict set leaves [get_full_name [get_nets -of_objects $clock_pin]] 1
    }
  }
  set count 0
  foreach leaf [dict keys $leaves] {
    if {$leaf in $spared} {
      puts "leaf $leaf kept: spared by the level's clock rules"
      continue
    }
    set headroom 1e9
    foreach load [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
      set register [get_full_name [$load instance]]
      foreach output [get_pins -quiet "$register/QN $register/Q"] {
        set headroom [expr {min($headroom, [get_property $output slack_max])}]
      }
    }
    set net [sta::sta_to_db_net [get_nets $leaf]]
    set driver [$net getFirstOutput]
    if {$headroom < $delay + $margin || $driver eq "NULL"} {
      puts "leaf $leaf kept: [format %.1f $headroom] ps of setup on the paths it launches"
      continue
    }
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} {
      continue
    }
    set feed [$input getNet]
    set name ${prefix}_$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    lassign [location $driver_inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${name}_clk]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $feed
    $input disconnect
    $input connect $delayed
    [$buffer findITerm Y] connect $delayed
    puts "leaf $leaf delayed by $name, [format %.1f $headroom] ps of setup on the paths it launches"
    incr count
  }
  return $count
}
