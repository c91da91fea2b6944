# global routing of the top, signals on M2 to M7, with setup repaired on the
# routed estimate; hold waits for the routed wires (flow/top_hold.tcl)
source flow/load.tcl
set results $::env(RESULTS)
set_thread_count 4
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repairs move cells, so the routes they touch are routed again at the end.
# repair_design is left out: its slew repair of the nets into the slices put
# in 29,000 buffers at this stage and lost 100 ps more than it gained
global_route -start_incremental
repair_timing -setup
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt
source flow/supplies.tcl
estimate_parasitics -global_routing

write_db $results/5_1_global_route.odb
source flow/report.tcl
source flow/clock_report.tcl
source flow/top_clock_report.tcl
