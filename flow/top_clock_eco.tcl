# skew of the top's register tree on the routed top, as a scripted change of
# the routed database. the tree builder balances on its own estimate, and on
# the routed wires a whole subtree can come out late: on spine-28 the 362
# registers below one buffer arrived 17 to 28 ps after the registers' mean
# at SS, 30 ps of it on the wire into that buffer, and the top's registers
# spread over 36.2 ps against the 30 ps allowed. a subtree whose every
# register arrives more than clock_late_margin after the mean takes its clock
# one level up the tree, from the net ahead of its driver where that net is a
# repeater's with no other load. that puts it early, so delay buffers go in
# ahead of it one at a time, routed and extracted after each, for as long as
# the spread of the top's registers at SS narrows. the session starts on
# sign-off's extraction of the stage before (RCX_SPEF); the setup ECO and the
# hold checks of flow/top.mk follow on the result
source flow/load.tcl
source flow/slice_clock.tcl
set results $::env(RESULTS)
set_thread_count 8
read_db $results/$::env(ECO_IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(RCX_SPEF)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

# arrival at SS of each register of the top on clk, and the tree buffers
# above it
proc register_arrivals {} {
  global block slice_master cts_buffers
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] getName] eq $slice_master} continue
    if {[llength [lmap output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      expr {[sta::is_clock $output] ? 1 : [continue]}
    }]]} continue
    dict set arrivals [get_full_name $pin] [pin_arrival $pin clk slow]
  }
  return $arrivals
}
proc spread {arrivals} {
  set times [dict values $arrivals]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}
set register_times [register_arrivals]
set arrivals [dict values $register_times]
set below {}
dict for {name arrival} $register_times {
  set iterm [$block findITerm $name]
  while {[set driver [clock_driver $iterm]] ne "NULL"} {
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$buffer findITerm CLK]
      continue
    }
    if {$master ni $cts_buffers} break
    dict lappend below [$buffer getName] $arrival
    set iterm [$buffer findITerm A]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "registers on clk at SS: %d, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean [spread $register_times]]

# late subtrees, the highest buffer of each
set late {}
dict for {name times} $below {
  if {[tcl::mathfunc::min {*}$times] > $mean + $clock_late_margin} {
    dict set late $name [llength $times]
  }
}
# the edits are timed on estimates until the wires are extracted again, since
# extracted parasitics no longer match an edited net
set moved {}
estimate_parasitics -placement
global_route -start_incremental
dict for {name count} $late {
  set inst [$block findInst $name]
  set driver [clock_driver [$inst findITerm A]]
  if {$driver eq "NULL" || [dict exists $late [[$driver getInst] getName]]} continue
  set repeater [clock_driver [[$driver getInst] findITerm A]]
  if {$repeater eq "NULL" || [[[$repeater getInst] getMaster] getName] ni $cts_buffers} {
    puts "$name: $count late registers, no repeater ahead of [[$driver getInst] getName]"
    continue
  }
  set net [$repeater getNet]
  if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] != 1} {
    puts "$name: $count late registers, [[$repeater getInst] getName] has other loads"
    continue
  }
  puts [format "%s: %d registers from %.1f ps, moved from %s to %s" $name $count \
    [tcl::mathfunc::min {*}[dict get $below $name]] [[$driver getInst] getName] [[$repeater getInst] getName]]
  set input [$inst findITerm A]
  $input disconnect
  $input connect $net
  lappend moved $name
}
lassign [split $signal_layers -] bottom_layer top_layer
proc route_and_time {} {
  global results bottom_layer top_layer platform corners
  global_route -end_incremental
  detailed_route -output_drc $results/$::env(ECO_OUT)_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$::env(ECO_OUT).spef
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $results/$::env(ECO_OUT).spef
  }
  return [spread [register_arrivals]]
}
if {![llength $moved]} {
  puts "no late subtree moved"
  global_route -end_incremental
} else {
  set spread [route_and_time]
  puts [format "spread after the move: %.1f ps" $spread]
  set delays {}
  while {[llength $delays] < $clock_eco_delay_limit} {
    estimate_parasitics -placement
    global_route -start_incremental
    set added {}
    foreach name $moved {
      lappend added [get_full_name [insert_buffer -load_pins [get_pins $name/A] -buffer_cell $clock_delay_buffer \
        -buffer_name ${name}_delay -net_name ${name}_delay_net]]
    }
    source flow/supplies.tcl
    detailed_placement
    set next [route_and_time]
    puts [format "spread with %d delay buffers: %.1f ps" [expr {[llength $delays] + 1}] $next]
    if {$next >= $spread} {
      estimate_parasitics -placement
      global_route -start_incremental
      remove_buffers {*}$added
      set spread [route_and_time]
      puts [format "last delay buffers taken out again: %.1f ps" $spread]
      break
    }
    lappend delays {*}$added
    set spread $next
  }
  puts [format "delay buffers kept: %d, spread %.1f ps" [llength $delays] $spread]
}
source $::env(ROUTE_CHECK)
write_db $results/$::env(ECO_OUT).odb
write_def $results/$::env(ECO_OUT).def

# the stage's figures on the layout tool's own extraction, as for the other stages
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$::env(ECO_OUT).spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results/$::env(ECO_OUT).spef
}
source flow/report.tcl
