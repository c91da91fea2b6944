# external ports on the west edge by interface, core clock at the middle
source flow/load.tcl
set results $::env(RESULTS)
read_db $results/2_1_floorplan.odb
set block [ord::get_db_block]

set ports [lsort -dictionary [lmap term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  $term getName
}]]
set order {}
foreach pattern $west_order {
  foreach port $ports {
    if {[string match $pattern $port] && $port ni $order} {
      lappend order $port
    }
  }
}
if {[llength $order] != [llength $ports]} {
  error "ports left out of the west order: [lrange [lmap port $ports {expr {$port in $order ? [continue] : $port}}] 0 9]"
}

set die [$block getDieArea]
set height [ord::dbu_to_microns [$die yMax]]
set start $pin_end_gap
set middle [expr {$height / 2}]
set end [expr {$height - $pin_end_gap}]
set clock_index [lsearch $order clk]
set north_count [expr {[llength $order] - $clock_index - 1}]

set tracks {M4 {0.012 0.048} M6 {0.016 0.064}}
set index 0
foreach port $order {
  if {$index < $clock_index} {
    set y [expr {$start + ($index + 0.5) * ($middle - $start) / $clock_index}]
  } elseif {$index == $clock_index} {
    set y $middle
  } else {
    set y [expr {$middle + ($index - $clock_index) * ($end - $middle) / ($north_count + 0.5)}]
  }
  set layer [lindex $pin_layers [expr {$index % 2}]]
  lassign [dict get $tracks $layer] offset pitch
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr index
}

write_db $results/2_2_pins.odb
