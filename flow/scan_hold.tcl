# hold in scan shift, where clk and ring_clk share the tester edge and the paths
# between them are timed; the functional mode holds them asynchronous, so the
# repairs behind the clock tree leave them out
source flow/load.tcl
set results $::env(RESULTS)
set_thread_count 4
read_db $results/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_db $results/4_cts.odb
source flow/report.tcl
