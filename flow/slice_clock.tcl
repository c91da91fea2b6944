# clock arrival at the registers inside each slice: the top's arrival at the
# slice's clock pin plus the clock tree delay that the slice's timing view
# gives at that pin, midway between its earliest and latest sink

# clock tree delay tables of one pin of a view, {min|max {slews delays}}
proc view_clock_tree_delay {file pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set templates {scalar {}}
  foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\s*\("([^"]*)"\)} $text] {
    dict set templates $name [split [string map {" " ""} $index] ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$file has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set group [string range $text $start $end]
  set tables {}
  foreach {- bound template values} [regexp -all -inline {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\s*\("([^"]*)"\)} $group] {
    dict set tables $bound [list [dict get $templates $template] [split [string map {" " ""} $values] ,]]
  }
  if {[dict size $tables] != 2} {
    error "$file gives no clock tree delay at pin $pin"
  }
  return $tables
}

proc table_lookup {table slew} {
  lassign $table slews delays
  if {[llength $slews] == 0} {
    return [lindex $delays 0]
  }
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $slews $i]
  set x1 [lindex $slews [expr {$i + 1}]]
  set fraction [expr {max(0.0, min(1.0, ($slew - $x0) / ($x1 - $x0)))}]
  expr {[lindex $delays $i] + $fraction * ([lindex $delays [expr {$i + 1}]] - [lindex $delays $i])}
}

# rising arrival at a pin in one corner, midway between early and late
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# {slice {corner {pin_arrival internal}}} of a clock
proc slice_clock_arrivals {clock} {
  global block_libs slice_master corners
  set tables {}
  foreach corner [dict keys $corners] {
    dict set tables $corner [view_clock_tree_delay [dict get $block_libs $corner] $clock]
  }
  set found {}
  foreach inst [get_cells -filter "ref_name == $slice_master"] {
    set pin [get_pins [get_full_name $inst]/$clock]
    set slew [get_property $pin slew_max_rise]
    dict for {corner table} $tables {
      set internal [expr {([table_lookup [dict get $table min] $slew] + [table_lookup [dict get $table max] $slew]) / 2}]
      dict set found [get_full_name $inst] $corner [list [pin_arrival $pin $clock $corner] $internal]
    }
  }
  return $found
}

# the slices' registers after the top's at one corner, in ps
proc clock_balance {clock {corner slow}} {
  set top [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] $corner]]
  set inside {}
  dict for {slice corners} [slice_clock_arrivals $clock] {
    lappend inside [tcl::mathop::+ {*}[dict get $corners $corner]]
  }
  expr {[tcl::mathop::+ {*}$inside] / [llength $inside] - $top}
}
