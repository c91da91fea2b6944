# every port on the spine edge in the spine order, core clock at the middle
source flow/load.tcl
source flow/spine_order.tcl
set results $::env(RESULTS)
read_db $results/2_1_floorplan.odb
set block [ord::get_db_block]

set ports [lmap term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  $term getName
}]
set missing [lmap bit $spine_order {expr {$bit in $ports ? [continue] : $bit}}]
set extra [lmap port $ports {expr {$port in $spine_order ? [continue] : $port}}]
if {[llength $missing] || [llength $extra]} {
  error "ports and spine order differ: missing [lrange $missing 0 9] extra [lrange $extra 0 9]"
}

# the pins start past the payload SRAM in the west corner
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set start 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $payload_master} continue
  set start [expr {max($start, [ord::dbu_to_microns [[$inst getBBox] xMax]] + $pin_end_gap)}]
}
set middle [expr {$width / 2}]
set end [expr {$width - $pin_end_gap}]
set clock_index [lsearch $spine_order clk]
set east_count [expr {[llength $spine_order] - $clock_index - 1}]

# vertical straps that the pins on the strap layer keep clear of
set strap_layer [lindex $strap_layers 0]
set strap_span [expr {2 * [lindex $strap_width 0] + [lindex $strap_spacing 0]}]
set keep_clear [expr {[lindex $strap_spacing 0] + 0.05}]
proc on_strap {x} {
  global strap_offset strap_span strap_pitch keep_clear core_margin
  set phase [expr {fmod($x - [lindex $core_margin 2] - [lindex $strap_offset 0], [lindex $strap_pitch 0])}]
  expr {$phase > [lindex $strap_pitch 0] - $keep_clear || $phase < $strap_span + $keep_clear}
}

set tracks {M3 {0.009 0.036} M5 {0.012 0.048}}
set index 0
foreach bit $spine_order {
  if {$index < $clock_index} {
    set x [expr {$start + ($index + 0.5) * ($middle - $start) / $clock_index}]
  } elseif {$index == $clock_index} {
    set x $middle
  } else {
    set x [expr {$middle + ($index - $clock_index) * ($end - $middle) / ($east_count + 0.5)}]
  }
  set layer [lindex $pin_layers [expr {$index % 2}]]
  if {$layer eq $strap_layer && [on_strap $x]} {
    set layer [lindex $pin_layers 0]
  }
  lassign [dict get $tracks $layer] offset pitch
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $bit -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}

write_db $results/2_2_pins.odb
