# timing at the ports of a routed level, at one corner, in the form of its
# timing view: setup and hold of each input against the clock pin, and the
# clock to output of each output, for each edge of the data
source flow/load.tcl
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(SDC)
set load $::env(TIMING_LOAD)
set_load $load [all_outputs]
read_spef $::env(TIMING_SPEF)
set out [open $::env(TIMING_FIGURES) w]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# inputs: the data's own delay from the port, against the capture clock's
# delay from the clock pin, with the check's margin; the derates of the
# constraints stay on, as they do in the view's checks
set inputs 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  incr inputs
  set found 0
  set latched 0
  set bounded 0
  foreach edge {rise fall} {
    foreach delay {max min} {
      set worst {}
      foreach end [sta::find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
        if {[$end is_latch_check]} {
          set latched 1
        }
        if {[$end is_path_delay]} {
          set bounded 1
        }
        if {![$end is_check] || [$end is_path_delay]} continue
        set start [lindex [$end points] 0]
        set data [expr {[$end data_arrival_time] - [$start arrival]}]
        set latency [$end target_clk_delay]
        set clock [get_full_name [$end target_clk]]
        if {$delay eq "max"} {
          set check setup
          set value [expr {$data - $latency + [$end margin]}]
        } else {
          set check hold
          set value [expr {$latency - $data + [$end margin]}]
        }
        if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
          dict set worst $clock $value
        }
      }
      dict for {clock value} $worst {
        puts $out "port=$name direction=input clock=$clock check=$check edge=$edge value_ps=[ps $value]"
        incr found
      }
    }
  }
  # the view's arcs go on through a transparent latch, which this search
  # does not follow, and the constraints bound an asynchronous input's paths
  # by a delay, which a view has no arc for
  if {$latched} {
    puts $out "port=$name direction=input clock=latch"
  } elseif {$bounded} {
    puts $out "port=$name direction=input clock=exception"
  } elseif {!$found} {
    puts $out "port=$name direction=input clock=none"
  }
}

# outputs: the arrival at the port from the launch clock's pin at the
# constraints' load, without derates, since the view's delays carry none and
# its user derates them as any cell's
unset_timing_derate
set outputs 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  incr outputs
  set found 0
  foreach edge {rise fall} {
    foreach delay {max min} {
      set worst {}
      foreach end [sta::find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 20 -endpoint_path_count 20] {
        if {[$end is_path_delay] || [$end is_unconstrained]} continue
        set clock [get_full_name [sta::get_property $end startpoint_clock]]
        if {$clock eq ""} continue
        set value [$end data_arrival_time]
        if {![dict exists $worst $clock]
            || ($delay eq "max" && $value > [dict get $worst $clock])
            || ($delay eq "min" && $value < [dict get $worst $clock])} {
          dict set worst $clock $value
        }
      }
      dict for {clock value} $worst {
        puts $out "port=$name direction=output clock=$clock check=$delay edge=$edge load_ff=$load value_ps=[ps $value]"
        incr found
      }
    }
  }
  if {!$found} {
    puts $out "port=$name direction=output clock=none"
  }
}
puts $out "end inputs=$inputs outputs=$outputs"
close $out
