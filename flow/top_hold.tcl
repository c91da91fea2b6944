# hold of the routed top repaired on sign-off's extraction, as a scripted
# change of the routed database, in the mode that SDC_MODE names (func, then
# shift, a run each). the layout tool's own extraction puts the trunks to the
# slices about 60 ps earlier than sign-off's (runs/top_spine.rst), so repairs
# on it put buffers on paths from the slices that sign-off finds met, and miss
# paths into the slices that sign-off finds short. HOLD_IN and HOLD_OUT name
# the stages read and written
source flow/load.tcl
set results $::env(RESULTS)
set_thread_count 8
read_db $results/$::env(HOLD_IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(RCX_SPEF)
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin
source flow/supplies.tcl
detailed_placement
check_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/$::env(HOLD_OUT)_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
source $::env(ROUTE_CHECK)
write_db $results/$::env(HOLD_OUT).odb
write_def $results/$::env(HOLD_OUT).def

# the stage's figures on the layout tool's own extraction, as for the other stages
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$::env(HOLD_OUT).spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results/$::env(HOLD_OUT).spef
}
set ::env(STAGE) top_hold_$::env(SDC_MODE)
source flow/report.tcl
