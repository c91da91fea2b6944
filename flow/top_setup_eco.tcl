# setup recovery on the routed top, as a scripted change of the routed
# database. the hold stages put a buffer where the short paths that miss hold
# meet, which can be a stretch that a long path shares: on spine-15 two hold
# buffers sat behind the address hash's last XOR and behind its select mux,
# 59 ps at SS on the request inputs into the ingress head, which missed setup
# by 20 ps, while the short paths through them kept 28 ps of hold at FF. a
# hold buffer on the worst path of an endpoint that misses setup at SS is
# taken out where every path through it keeps routed_hold_margin of hold at
# SS and FF without it, one buffer at a time, on sign-off's extraction of
# the stage before (RCX_SPEF), then slew and setup are repaired. this
# session times func; flow/top.mk checks hold in func and shift and slew on
# the result
source flow/load.tcl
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# hold slack through a buffer's input at one corner, less the buffer's own
# delay on that path: the hold that the path keeps without the buffer
proc hold_without {name corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -through [get_pins $name/A] -corner $corner -group_path_count 20 -endpoint_path_count 1] {
    set at_input ""
    set at_output ""
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {$pin eq "$name/A"} {
        set at_input [get_property $point arrival]
      } elseif {$pin eq "$name/Y"} {
        set at_output [get_property $point arrival]
      }
    }
    if {$at_input eq "" || $at_output eq ""} {
      error "the hold path through $name/A does not pass $name/Y"
    }
    set worst [expr {min($worst, [get_property $path slack] - ($at_output - $at_input))}]
  }
  return $worst
}

# hold buffers on the worst path of each endpoint within routed_setup_margin
# of a setup miss at SS
proc setup_hold_buffers {} {
  set found {}
  global routed_setup_margin
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $routed_setup_margin] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      set name [get_full_name $inst]
      if {[regexp {^hold[0-9]+$} $name] && [regexp {^BUF} [get_property $inst ref_name]]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

global_route -start_incremental
set removed {}
set tried {}
while {1} {
  set candidates [lmap name [setup_hold_buffers] {expr {$name in $tried ? [continue] : $name}}]
  if {[llength $candidates] == 0} break
  set name [lindex $candidates 0]
  lappend tried $name
  set keeps [tcl::mathfunc::min [hold_without $name fast] [hold_without $name slow]]
  if {$keeps < $routed_hold_margin} {
    puts [format "%s stays: %.1f ps of hold without it" $name $keeps]
    continue
  }
  puts [format "%s out: %.1f ps of hold without it" $name $keeps]
  if {[llength [get_cells $name]] != 1} {
    error "no single cell $name"
  }
  remove_buffers $name
  lappend removed $name
}
puts "hold buffers taken out: [llength $removed] ([join $removed {, }])"

# slew and capacitance on every net, those that the mode holds constant as
# well: sign-off judges their slew, while the timer gives a constant none.
# on spine-26 test_mode's inverter drove 140 um to two OA222 cells at
# 0.355 ns (limit 0.32) unseen by every repair. the repair runs with the
# ports' constants lifted, which are then set again
if {$::env(SDC_MODE) ne "func"} {
  error "the setup ECO times func, not $::env(SDC_MODE)"
}
foreach port $mode_constant_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $routed_slew_margin
foreach port $mode_constant_ports {
  set_case_analysis 0 [get_ports $port]
}

# what still misses setup on sign-off's extraction, or meets it by less than
# the margin, is sized and buffered by the repair; the flow's own extraction
# had left spine-22 43.7 ps short there
repair_timing -setup -setup_margin $routed_setup_margin
source flow/supplies.tcl
detailed_placement
check_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/$::env(ECO_OUT)_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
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
