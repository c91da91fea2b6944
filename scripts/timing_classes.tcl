# worst setup slack of a routed level by path class, at one corner, on
# sign-off's parasitics: the gap of a layout at a period and the progress of
# a grade. a path's class follows from its start and end points
source flow/load.tcl
read_db $::env(CLASS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(CLASS_SPEF)
# bound in the constraints' unit, ps
set slack_max $::env(CLASS_SLACK_MAX)

# classes, in order: the first pattern that matches the start or the end names the class
if {$design eq "bisf_slice"} {
  set classes {
    way_read      start {u_way_*.u_mem*}
    way_write     end   {u_way_*.u_mem*}
    tracker_sram  start {u_tracker_*.u_mem*}
    tracker_sram  end   {u_tracker_*.u_mem*}
    payload_sram  start {u_payload.u_mem*}
    payload_sram  end   {u_payload.u_mem*}
    input_port    start {port:*}
    output_port   end   {port:*}
    commit        end   {u_commit.*}
    filter        start {u_sf_*}
    internal      start {*}
  }
} else {
  set classes {
    input_port    start {port:*}
    output_port   end   {port:*}
    slice_to_top  start {u_slice_*}
    top_to_slice  end   {u_slice_*}
    top_own       start {*}
  }
}

proc point_name {point} {
  set name [get_full_name $point]
  if {[string first / $name] < 0} {
    return "port:$name"
  }
  return $name
}

proc get_pins_or_ports {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc class_of {start end} {
  foreach {class side pattern} $::classes {
    set name [expr {$side eq "start" ? $start : $end}]
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return unclassified
}

# one path for each endpoint, every endpoint below the slack bound
set worst [dict create]
set count [dict create]
set missing [dict create]
set paths [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
foreach path $paths {
  set start [point_name [get_property $path startpoint]]
  set end [point_name [get_property $path endpoint]]
  # a latch borrows what its path needs, so its slack reads 0
  if {[$path is_latch_check]} {
    set class latch
  } else {
    set class [class_of $start $end]
  }
  set slack [expr {[$path slack] * 1e12}]
  dict incr count $class
  if {$slack < 0} {
    dict incr missing $class
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}

set out [open $::env(CLASS_FIGURES) w]
puts $out "class\tendpoints_below_${slack_max}ps\tmissing\tworst_ps\tstart\tend"
foreach class [lsort -unique [concat latch [lmap {class side pattern} $classes {set class}]]] {
  if {![dict exists $worst $class]} {
    puts $out "$class\t0\t0\t-\t-\t-"
    continue
  }
  lassign [dict get $worst $class] slack start end
  set misses [expr {[dict exists $missing $class] ? [dict get $missing $class] : 0}]
  puts $out [format "%s\t%d\t%d\t%.1f\t%s\t%s" $class [dict get $count $class] $misses $slack $start $end]

  # the worst path in full, for its cell, wire and clock parts
  set from [string map {port: {}} $start]
  set to [string map {port: {}} $end]
  sta::redirect_file_begin $::env(CLASS_FIGURES).$class.json
  report_checks -path_delay max -from [get_pins_or_ports $from] -to [get_pins_or_ports $to] -format json
  sta::redirect_file_end
}
close $out
puts "timing classes: [llength $paths] endpoints below $slack_max ps, written to $::env(CLASS_FIGURES)"
