# rails on M1 and M2, straps on M5 and M6 over cells and macros, supply pins on M6
source flow/load.tcl
set results $::env(RESULTS)
read_db $results/2_2_pins.odb

source flow/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach layer $strap_layers width $strap_width spacing $strap_spacing pitch $strap_pitch offset $strap_offset {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] [lindex $strap_layers 0]]
add_pdn_connect -grid core -layers $strap_layers

# the SRAMs' supply pins are M4 bars, reached from wider M5 straps of their own
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer [lindex $strap_layers 0] -width $macro_strap_width \
  -spacing [lindex $strap_spacing 0] -pitch [lindex $strap_pitch 0] -offset [lindex $strap_offset 0]
add_pdn_connect -grid sram -layers [list M4 [lindex $strap_layers 0]]
add_pdn_connect -grid sram -layers $strap_layers

pdngen
write_db $results/2_3_grid.odb
