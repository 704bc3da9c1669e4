source flow/scripts/setup.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M7 straps across the whole die, and an M8 and M9 mesh
# whose M9 straps are the supply pins, where the bumps land. Vias that land on
# M7 and above keep a cut pitch, because pdngen's own arrays break the via
# spacing rules there.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch $mesh_pitch -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch $mesh_pitch -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The M7 straps cross the partitions' M6 supply pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ulc_pair
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# PILOT SRAMS
# M5 straps pick up the SRAMs' M4 bars, and M6 straps across them reach the
# M7 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_power.odb
