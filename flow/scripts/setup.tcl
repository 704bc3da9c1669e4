set_thread_count $::env(NUM_CORES)

set level $::env(LEVEL)
set build $::env(BUILD)
set input $::env(INPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(SETTINGS)

# TECHNOLOGY AND CELLS
set netlist [string match *.v $input]
if {$netlist} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# LIBERTY
# One corner a session, SS for the flow, TT or FF only when a view is written.
# From the clock tree on, hold is repaired at SS and FF together (CORNERS).
# The SRAMs have a typical view only, which every corner reads.
set corners SS
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
source $platform/liberty_suppressions.tcl
# The platform's releases of each group; FF has a newer SIMPLE file as well.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach library_corner $corners {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} $releases {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_$release
    }
  }
  foreach macro $sram_masters {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  lappend files {*}[dict get $block_libs $library_corner]
  foreach file $files {
    if {[llength $corners] > 1} {
      read_liberty -corner $library_corner $file
    } else {
      read_liberty $file
    }
  }
}

# DESIGN
if {$netlist} {
  read_verilog $input
  link_design $level
} else {
  read_db $input
}

# PARASITICS
# The platform gives M8 and M9 no resistance, which stops power analysis, so
# they get the extraction rules' figures. Clock wires are estimated on M5.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
if {!$netlist} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

read_sdc constraints/$level.sdc
