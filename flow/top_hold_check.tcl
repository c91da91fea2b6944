# hold check of a routed top stage on sign-off's extraction (RCX_SPEF), in
# the mode that SDC_MODE names, at both corners, and a check of slew and
# capacitance with the mode's constant ports lifted, since sign-off judges
# those nets too: a miss stops the flow. CHECK_IN names the stage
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

foreach port $mode_constant_ports {
  unset_case_analysis [get_ports $port]
}
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts [format "slew of %s in %s with the constant ports lifted: %d pins over, worst slack %.1f ps; capacitance: %d pins over" \
  $::env(CHECK_IN) $::env(SDC_MODE) $slews [sta::max_slew_check_slack] $caps]
if {$slews > 0 || $caps > 0} {
  report_check_types -max_slew -max_capacitance -violators
  error "slew or capacitance misses in $::env(SDC_MODE) after $::env(CHECK_IN)"
}
