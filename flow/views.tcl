# abstract and timing views of the slice for the top, one corner a session:
# with several corners loaded the fast view would carry the slow corner's
# clock to output and hide hold misses at the top. VIEW_STAGE is placed (ideal
# clocks, for the top's synthesis and placement) or routed (the built tree and
# extracted wires, for the top's clock tree, routing and sign-off)
source flow/load.tcl
set results $::env(RESULTS)
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set dir $::env(VIEW_DIR)
file mkdir $dir

# the view's arcs must not carry the driver of the clock port
set ::env(SDC_NO_DRIVERS) 1
source $platform/setRC.tcl
switch $stage {
  placed {
    read_db $results/3_place.odb
    read_sdc $::env(SDC)
    set_wire_rc -clock -layer M5
    if {$estimate_signal_layer ne ""} {
      set_wire_rc -signal -layer $estimate_signal_layer
    }
    estimate_parasitics -placement
  }
  routed {
    read_db $results/6_final.odb
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    # without -for_timing the timer sees the extracted wires only once their
    # SPEF is read back, and the view would leave them out
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
  default {
    error "VIEW_STAGE is $stage, expected placed or routed"
  }
}

write_timing_model -corner $corner -library_name ${design}_$corner $dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
  if {$stage eq "routed"} {
    # netlist and parasitics for timing across both levels
    write_verilog $dir/$design.v
    write_spef $dir/$design.spef
  }
}
