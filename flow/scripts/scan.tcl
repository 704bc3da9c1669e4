source flow/scripts/setup.tcl
source flow/scripts/query.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Every positive-edge flop becomes the muxed-D scan flop of the same drive
# and threshold voltage. SDFH has QN only, like DFFHQN, so the functional
# path keeps its polarity and only the shift path inverts at each stage. The
# synchroniser's flops have an asynchronous reset, for which the kit has no
# scan twin, so they stay out of the chains. The kit's scan flops have more
# pins than the plain ones, so each is created anew on the same nets.
set swapped 0
foreach inst [instances_of_master $block DFFHQN*] {
  set name [[$inst getMaster] getName]
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} $name -> drive vt
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "FIGURE scan_flops_swapped $swapped"

set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} continue
  lappend others "[$inst getName] [$master getName]"
}
puts "FIGURE flops_outside_scan [llength $others]"
foreach line $others {
  puts "outside scan: $line"
}

write_db $build/3_scan.odb
