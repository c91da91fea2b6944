# fill, antenna check and the final database, netlist and DEF of the slice
source flow/load.tcl
set results $::env(RESULTS)
set_thread_count 4
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

filler_placement $fill_cells
source flow/supplies.tcl
check_placement

# the kit's technology LEF has no antenna rules, so this finds nothing by construction
check_antennas -report_file $results/antenna.rpt

write_db $results/6_final.odb
write_def $results/final.def
write_verilog $results/final.v
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/report.tcl
source flow/clock_report.tcl
