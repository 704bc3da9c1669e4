# LOGIC NETLIST
# Flat timing of the routed top reads its netlist without the physical cells.
proc write_logic_netlist {path} {
  set physical_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $path
}

# CLOSURE VIEWS
# The partition's timing views leave out its own derates, its SRAMs' derate
# and the slew at its pins, so flat timing reads less slack across its
# boundary than the top's sign-off does (25.4 ps on T11). With CLOSURE_VIEWS,
# each corner's view is overlaid by a late and an early copy whose arcs carry
# the gap that flat timing measured at each pin (flow/scripts/gap_views.py),
# and the top is repaired against both.
proc read_closure_views {} {
  global corners block_libs
  if {![info exists ::env(CLOSURE_VIEWS)] || $::env(CLOSURE_VIEWS) eq ""} {
    return
  }
  foreach library_corner $corners {
    foreach file [dict get $block_libs $library_corner] {
      set name [file rootname [file tail $file]]
      foreach {side role} {-max late -min early} {
        set view $::env(CLOSURE_VIEWS)/${name}_$role.lib
        if {![file readable $view]} {
          error "no closure view $view"
        }
        if {[llength $corners] > 1} {
          read_liberty -corner $library_corner $side $view
        } else {
          read_liberty $side $view
        }
      }
    }
  }
  puts "closure views read from $::env(CLOSURE_VIEWS)"
}
