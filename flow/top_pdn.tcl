# top grid: rails on M1 and M2, straps M5 to M9, slices joined at their M6 pins
source flow/load.tcl
set results $::env(RESULTS)
read_db $results/2_2_pins.odb

source flow/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach {layer width spacing pitch offset} $top_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -starts_with POWER
}
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between M6 and M7 break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the default via arrays between M8 and M9 break the deck's rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# each slice's M6 supply pins meet the M7 straps above them
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -halo $slice_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
# sign-off's drop analysis draws a block's current from the middle of each of
# its supply pins, so each slice gets an M7 strap of each rail over its middle:
# VSS, the rail with the larger drop, over the middle line and VDD beside it
set slice_width [[[ord::get_db] findMaster $slice_master] getWidth]
set slice_width [expr {$slice_width / double([[ord::get_db_block] getDbUnitsPerMicron])}]
lassign $slice_middle_strap width spacing
add_pdn_stripe -grid slices -layer M7 -width $width -spacing $spacing -pitch $slice_width \
  -offset [expr {$slice_width / 2 - $width - $spacing / 2}] -starts_with POWER
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
write_db $results/2_3_grid.odb
