# hold check of a routed top stage on sign-off's extraction (RCX_SPEF), in
# the mode that SDC_MODE names, at both corners: a miss stops the flow.
# CHECK_IN names the stage
source flow/load.tcl
set results $::env(RESULTS)
read_db $results/$::env(CHECK_IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(RCX_SPEF)
}
set worst [worst_slack -min]
puts [format "hold of %s in %s on sign-off's extraction: worst %.1f ps" $::env(CHECK_IN) $::env(SDC_MODE) $worst]
if {$worst < 0} {
  report_checks -path_delay min -digits 1 -group_path_count 5
  error "hold misses in $::env(SDC_MODE) after $::env(CHECK_IN): [format %.1f $worst] ps"
}
