# hand-off views of the routed unit on the parasitics of sign-off's
# extraction in VIEW_SPEF: Liberty of one corner a session, and in the slow
# session the abstract; a session of its own writes each mode's constraints
# as read
source flow/load.tcl
set results $::env(RESULTS)
set dir $::env(VIEW_DIR)
file mkdir $dir
read_db $results/6_final.odb
set ::clock_tree_built 1

if {[info exists ::env(VIEW_MODE)]} {
  read_spef $::env(VIEW_SPEF)
  set ::env(SDC_MODE) $::env(VIEW_MODE)
  read_sdc $::env(SDC)
  write_sdc $dir/${design}_$::env(VIEW_MODE).sdc
} else {
  set corner $::env(VIEW_CORNER)
  set ::env(SDC_NO_DRIVERS) 1
  read_sdc $::env(SDC)
  read_spef $::env(VIEW_SPEF)
  write_timing_model -corner $corner -library_name ${design}_$corner $dir/${design}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/$design.lef
  }
}
