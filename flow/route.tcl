# detailed routing of the globally routed slice, timed on extracted wires
source flow/load.tcl
set results $::env(RESULTS)
set_thread_count 4
read_db $results/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
source $::env(ROUTE_CHECK)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

write_db $results/5_2_route.odb
source flow/report.tcl
source flow/clock_report.tcl
