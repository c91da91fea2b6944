# clock arrival at the registers and SRAMs of one level's final database, with
# propagated clocks and extracted wires, and at the top at each slice's clock pin
set design $::env(DESIGN)
source flow/load.tcl
source flow/slice_clock.tcl
set_thread_count 2

foreach name {CLOCK_DB CLOCK_SPEF} {
  if {![file readable $::env($name)]} {
    puts "FAIL clock_input: $name $::env($name) can't be read"
    exit 1
  }
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc constraints/$design.sdc
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(CLOCK_SPEF)
}
set_propagated_clock [all_clocks]
set driver [expr {[info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS) ? "none" : "sdc"}]

# sinks: edge-triggered registers and the SRAMs' clock pins. a clock gate's
# clock pin is a node of the tree, and the slices at the top are measured below
set macro_pins {}
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
    if {[info exists ::slice_master] && [$master getName] eq $::slice_master} continue
    if {[$master isBlock]} {
      if {![catch {pin_arrival $pin $clock [lindex [dict keys $::corners] 0]}]} {
        dict set ::macro_pins [get_full_name $pin] 1
        lappend sinks $pin
      }
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

set out [open $::env(CLOCK_FIGURES) w]
foreach clock {clk ring_clk} {
  set sinks [clock_sinks $clock]
  if {![llength $sinks]} {
    puts "FAIL clock_input: no register of $design is clocked by $clock"
    exit 1
  }
  foreach corner [dict keys $corners] {
    set times {}
    set macro_times {}
    foreach pin $sinks {
      set time [pin_arrival $pin $clock $corner]
      lappend times [list $time [get_full_name $pin]]
      if {[dict exists $macro_pins [get_full_name $pin]]} {
        lappend macro_times $time
      }
    }
    set times [lsort -real -index 0 $times]
    set values [lmap entry $times {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set macro_range [expr {[llength $macro_times] ? [format "%.1f:%.1f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]] : "none"}]
    set line [format "level=%s mode=func driver=%s clock=%s corner=%s sinks=%d macros=%d min_ps=%.1f mean_ps=%.1f max_ps=%.1f skew_ps=%.1f macro_range_ps=%s earliest=%s latest=%s" \
      $design $driver $clock $corner [llength $values] [llength $macro_times] [lindex $values 0] $mean [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}] $macro_range [lindex $times 0 1] [lindex $times end 1]]
    puts $line
    puts $out $line
  }
}

# slices: arrival and late rising slew at the clock pin in each corner, and
# the view's clock tree delay from its min and max tables at that slew and at
# a sharp edge
proc pin_slew {pin corner} {
  with_output_to_variable text {report_slews -scene $corner $pin}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "no rising slew at [get_full_name $pin]"
  }
  return $slew
}
if {[info exists slice_master]} {
  foreach clock {clk ring_clk} {
    foreach corner [dict keys $corners] {
      set tables [view_clock_tree_delay [dict get $block_libs $corner] $clock]
      set found 0
      foreach inst [get_cells -filter "ref_name == $slice_master"] {
        set pin [get_pins [get_full_name $inst]/$clock]
        set slew [pin_slew $pin $corner]
        set line [format "level=%s mode=func clock=%s corner=%s slice=%s pin_ps=%.1f slew_ps=%.1f view_min_ps=%.1f view_max_ps=%.1f view_min_sharp_ps=%.1f view_max_sharp_ps=%.1f" \
          $design $clock $corner [get_full_name $inst] [pin_arrival $pin $clock $corner] $slew \
          [table_lookup [dict get $tables min] $slew] [table_lookup [dict get $tables max] $slew] \
          [table_lookup [dict get $tables min] 0.0] [table_lookup [dict get $tables max] 0.0]]
        puts $line
        puts $out $line
        incr found
      }
      if {!$found} {
        puts "FAIL clock_input: no instance of $slice_master in $design"
        exit 1
      }
    }
  }
}
close $out
