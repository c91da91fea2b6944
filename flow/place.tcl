# timing-driven global placement, design repair and detailed placement
source flow/load.tcl
set results $::env(RESULTS)
read_db $results/2_4_scan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
# clock wires go on M5, which has a third of the resistance that the kit's clock figure assumes
set_wire_rc -clock -layer M5
if {$estimate_signal_layer ne ""} {
  set_wire_rc -signal -layer $estimate_signal_layer
}

global_placement -timing_driven -density $place_density
if {[info exists scan_stitch] && $scan_stitch} {
  source flow/scan_stitch.tcl
}
estimate_parasitics -placement

# scan_en is held by case analysis in this mode, so its tree is built on purpose
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# the flow stops at an unconstrained endpoint, an illegal macro or an open supply
with_output_to_variable unconstrained {check_setup -verbose}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "check_setup found unconstrained or unclocked paths"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] is not fixed"
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
source flow/report.tcl
