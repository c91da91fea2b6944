# outline, macros, rows and taps of the slice
source flow/load.tcl
set results $::env(RESULTS)

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set block [ord::get_db_block]

proc masters_of {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# outline
# the starting utilization and the aspect ratio give the outline, long edge on
# the spine, and the way row gives the least width: four mirrored pairs around
# their pin channels, the pair gaps and an end gap at each end. once the first
# synthesis of the RTL has set it, the outline stands in the settings
lassign [master_size $way_master] way_width way_height
lassign [master_size $payload_master] payload_width payload_height
lassign [master_size $tracker_master] tracker_width tracker_height
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
    set site $found
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set pair_width [expr {2 * $way_width + $way_channel}]
set way_row_width [expr {2 * $way_end_gap + 4 * $pair_width + 3 * $way_pair_gap}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$outline eq ""} {
  set area [expr {($cell_area + $macro_area) / $util_start}]
  set width [expr {max($way_row_width, sqrt($area * $aspect))}]
  set height [expr {$area / $width}]
} else {
  lassign $outline width height
}
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
puts [format "outline %.3f x %.3f um, aspect %.2f, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $width $height [expr {$width / $height}] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
lassign $core_margin bottom top left right
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $left $bottom [expr {$width - $right}] [expr {$height - $top}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# way row along the far edge, pin edges facing each pair's channel
set ways [masters_of $way_master]
if {[llength $ways] != 8} {
  error "expected 8 instances of $way_master, found [llength $ways]"
}
# a slice wider than the row keeps the row in the middle of the far edge
set way_y [expr {$height - $top - $way_height}]
set row_x [expr {round(($width - $way_row_width) / 2 / $site_width) * $site_width + $way_end_gap}]
for {set slot 0} {$slot < 8} {incr slot} {
  set pair [expr {$slot / 2}]
  set pair_x [expr {$row_x + $pair * ($pair_width + $way_pair_gap)}]
  if {$slot % 2 == 0} {
    place_macro -macro_name [[lindex $ways $slot] getName] -location [list $pair_x $way_y] -orientation MY -exact
  } else {
    place_macro -macro_name [[lindex $ways $slot] getName] -location [list [expr {$pair_x + $way_width + $way_channel}] $way_y] -orientation R0 -exact
  }
}

# the SRAM pins are M4 bars that the router reaches only on their tracks, so
# the origin of every SRAM lies on the M4 pitch of 0.048 um
proc on_m4_pitch {y} {
  expr {ceil($y / 0.048 - 1e-6) * 0.048}
}

# payload on the spine edge in the west corner, pins facing the middle
set payload [masters_of $payload_master]
if {[llength $payload] != 1} {
  error "expected one instance of $payload_master, found [llength $payload]"
}
set payload_y [on_m4_pitch $bottom]
place_macro -macro_name [[lindex $payload 0] getName] -location [list $left $payload_y] -orientation MY -exact

# tracker stores above the payload, beside the commit logic
set trackers [masters_of $tracker_master]
if {[llength $trackers] != 2} {
  error "expected two instances of $tracker_master, found [llength $trackers]"
}
set tracker_y [on_m4_pitch [expr {$payload_y + $payload_height + 2 * $macro_halo}]]
foreach tracker $trackers {
  place_macro -macro_name [$tracker getName] -location [list $left $tracker_y] -orientation MY -exact
  set tracker_y [on_m4_pitch [expr {$tracker_y + $tracker_height + 2 * $macro_halo}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows and taps
# row pieces in the pair gaps and end gaps are too short for logic and are dropped
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 2.0
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $results/2_1_floorplan.odb
