# abstract and timing view of the placed slice for the top, one corner a session
source flow/load.tcl
set results $::env(RESULTS)
set corner $::env(VIEW_CORNER)
file mkdir $results/views
read_db $results/3_place.odb

# the view's arcs must not carry the driver of the clock port
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$estimate_signal_layer ne ""} {
  set_wire_rc -signal -layer $estimate_signal_layer
}
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${design}_$corner $results/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
