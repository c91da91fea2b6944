# abstract and timing views of the slice, one corner a session: with several
# corners loaded the fast view would carry the slow corner's clock to output
# and hide hold misses at the top. VIEW_STAGE is placed (ideal clocks, for the
# top's synthesis and placement) or routed (the built tree and the parasitics
# of sign-off's extraction in VIEW_SPEF, for the top's clock tree, routing,
# sign-off and the hand-off). With VIEW_MODE the session writes that mode's
# constraints instead
source flow/load.tcl
set results $::env(RESULTS)
set stage $::env(VIEW_STAGE)
set dir $::env(VIEW_DIR)
file mkdir $dir

# constraints of one mode as the timer reads them, on the routed slice
if {[info exists ::env(VIEW_MODE)]} {
  read_db $results/6_final.odb
  set ::clock_tree_built 1
  read_spef $::env(VIEW_SPEF)
  set ::env(SDC_MODE) $::env(VIEW_MODE)
  read_sdc $::env(SDC)
  write_sdc $dir/${design}_$::env(VIEW_MODE).sdc
} else {
  set corner $::env(VIEW_CORNER)

  # the view's arcs must not carry the driver of the clock port
  set ::env(SDC_NO_DRIVERS) 1
  switch $stage {
    placed {
      source $platform/setRC.tcl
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
      read_spef $::env(VIEW_SPEF)
    }
    default {
      error "VIEW_STAGE is $stage, expected placed or routed"
    }
  }

  write_timing_model -corner $corner -library_name ${design}_$corner $dir/${design}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/$design.lef
  }
}
