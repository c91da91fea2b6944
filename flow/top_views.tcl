# hand-off views of the routed unit from its extracted wires: Liberty of one
# corner a session, and in the slow session the abstract, netlist and
# parasitics; a session of its own writes each mode's constraints as read
source flow/load.tcl
set results $::env(RESULTS)
set dir $::env(VIEW_DIR)
file mkdir $dir
read_db $results/6_final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl

if {[info exists ::env(VIEW_MODE)]} {
  set ::env(SDC_MODE) $::env(VIEW_MODE)
  read_sdc $::env(SDC)
  write_sdc $dir/${design}_$::env(VIEW_MODE).sdc
} else {
  set corner $::env(VIEW_CORNER)
  set ::env(SDC_NO_DRIVERS) 1
  read_sdc $::env(SDC)
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  write_timing_model -corner $corner -library_name ${design}_$corner $dir/${design}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/$design.lef
    write_verilog $dir/$design.v
    write_spef $dir/$design.spef
  }
}
