# wiring faults by metal alone (opens, dead ends, rings) stop the routing stage
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "check_wiring found $wiring_faults wiring faults after detailed routing"
}
