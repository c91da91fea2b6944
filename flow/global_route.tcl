# global routing on M2 to M6, with timing repaired on the routed estimate
source flow/load.tcl
set results $::env(RESULTS)
set_thread_count 4
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(PORT_BUFFERS)

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repairs move cells, so the routes they touch are routed again at the end
global_route -start_incremental
repair_design
# setup repair here times the functional mode alone, in which the ring to core
# paths are asynchronous. it must remove no buffers, or it takes out the hold
# buffers that the scan shift stage put on those paths
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt
source flow/supplies.tcl
estimate_parasitics -global_routing

write_db $results/5_1_global_route.odb
source flow/report.tcl
source flow/clock_report.tcl
