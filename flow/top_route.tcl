# detailed routing of the top on its global routes, timed on extracted wires
source flow/load.tcl
set results $::env(RESULTS)
set_thread_count 4
read_db $results/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# signal nets that the router leaves with a marker lose their wires and are
# routed again, a few rounds at most
proc marked_nets {file} {
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        lappend names $name
      }
    }
  }
  close $channel
  lsort -unique $names
}
set block [ord::get_db_block]
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  set names [marked_nets $results/route_drc.rpt]
  if {![llength $names]} break
  puts "round $round: routing [llength $names] nets again"
  global_route -start_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}
source $::env(ROUTE_CHECK)
write_db $results/5_2_route.odb
write_def $results/5_2_route.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results/5_2_route.spef
}
source flow/report.tcl
source flow/clock_report.tcl
source flow/top_clock_report.tcl
