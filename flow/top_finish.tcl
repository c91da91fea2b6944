# fill and the final database, netlist and DEF of the top, timed on extracted wires
source flow/load.tcl
set results $::env(RESULTS)
set_thread_count 4
read_db $results/5_6_setup.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

filler_placement $fill_cells
source flow/supplies.tcl
check_placement

write_db $results/6_final.odb
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results/final.spef
}
source flow/report.tcl
source flow/clock_report.tcl
source flow/top_clock_report.tcl
