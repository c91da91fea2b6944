# the routed top changed as a script on its database: the top's registers
# rebalanced against the slices on extracted wires, then setup, slew and
# capacitance repaired, each change routed again
source flow/load.tcl
source flow/slice_clock.tcl
set results $::env(RESULTS)
set_thread_count 8
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# clock balance on routed wires, as sign-off's extractor reads them: the
# layout tool's own extraction put the trunks to the far slices about 60 ps
# faster than sign-off does (runs/top_spine.rst). the gap is the mean of the
# slow and fast corners', because the top's delay buffers scale with the
# corner and the trunk's wires much less: on a routed top balanced at the
# slow corner alone, the top's registers led the slices' by 60 ps at the
# fast one. delay buffers ahead of the top's trees are added or taken out
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(RCX_SPEF)
}
global_route -start_incremental
set balance_cells {}
proc corner_balance {clock} {
  expr {([clock_balance $clock slow] + [clock_balance $clock fast]) / 2}
}
foreach clock $trunk_clocks {
  set gap [corner_balance $clock]
  puts [format "%s: slice registers after the top's by %.1f ps on routed wires (%.1f slow, %.1f fast)" $clock $gap \
    [clock_balance $clock slow] [clock_balance $clock fast]]
  set root_net [[[$block findInst ${clock}_trunk_$register_tree_tap] findITerm Y] getNet]
  for {set k 1} {[$block findInst ${clock}_trunk_return_$k] ne "NULL"} {incr k} {
    set root_net [[[$block findInst ${clock}_trunk_return_$k] findITerm Y] getNet]
  }
  set heads [lmap iterm [$root_net getITerms] {
    expr {[$iterm isInputSignal] && ![string match ${clock}_trunk_* [[$iterm getInst] getName]] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]

  # registers late: the tree stage's delay buffers nearest the root come out
  # one at a time
  set removed 0
  while {$gap < -$clock_balance_tolerance && [llength $heads] == 1 && [string match ${clock}_delay* [file dirname [lindex $heads 0]]]} {
    set name [file dirname [lindex $heads 0]]
    set inst [$block findInst $name]
    set next_net [[$inst findITerm Y] getNet]
    foreach iterm [$next_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $root_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $next_net
    set wire [$root_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set heads [lmap iterm [$root_net getITerms] {
      expr {[$iterm isInputSignal] && ![string match ${clock}_trunk_* [[$iterm getInst] getName]] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    incr removed
    set gap [corner_balance $clock]
  }
  if {$removed} {
    puts [format "%s: %.1f ps after %d delay buffers taken out" $clock $gap $removed]
  }
  set added 0
  while {$gap > $clock_balance_tolerance && $added < $clock_delay_limit} {
    # the tree's cells are dont_touch, which insert_buffer honours at its load
    set held [get_cells [lmap pin $heads {file dirname $pin}]]
    unset_dont_touch $held
    unset_dont_touch [get_nets [$root_net getName]]
    set cell [insert_buffer -load_pins [get_pins $heads] -buffer_cell $clock_delay_buffer \
      -buffer_name ${clock}_balance -net_name ${clock}_balance_net]
    set_dont_touch $held
    set_dont_touch [get_nets [$root_net getName]]
    set name [get_full_name $cell]
    lappend balance_cells $name
    set heads [list $name/A]
    incr added
    set gap [corner_balance $clock]
  }
  puts [format "%s: %.1f ps after %d delay buffers" $clock $gap $added]
}
if {[llength $balance_cells]} {
  set_dont_touch [get_cells $balance_cells]
}
source flow/supplies.tcl
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach clock $trunk_clocks {
  puts [format "%s: slice registers after the top's by %.1f ps, routed again (by the layout tool's own extraction)" $clock [clock_balance $clock]]
}

# setup, slew and capacitance on extracted wires; hold follows in its own
# stage on sign-off's extraction
source $::env(ROUTED_REPAIR)
source $::env(ROUTE_CHECK)
write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_3_eco.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results/5_3_eco.spef
}
source flow/report.tcl
source flow/clock_report.tcl
source flow/top_clock_report.tcl
