# outline, slices, rows and taps of the top
source flow/load.tcl
set results $::env(RESULTS)

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set db [ord::get_db]
set block [ord::get_db_block]

# outline: the west band, then four slice columns with plain channels between
# them; two slice rows around the spine
set master [$db findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
foreach lib [$db getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
    set site $found
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width [expr {$west_band + 4 * $slice_width + 3 * $slice_channel}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {2 * $slice_height + $spine_height}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
lassign $core_margin bottom top left right
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $left $bottom [expr {$width - $right}] [expr {$height - $top}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, slices %.3f x %.3f um" $width $height $slice_width $slice_height]

# slices
# the north row runs west to east from slice 0 with the spine edge down (R0),
# the south row east to west from slice 4 mirrored to face up (MX), so the two
# slices of a column have their pins at the same x
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    if {![regexp {_([0-9]+)$} [$inst getName] -> index]} {
      error "slice instance [$inst getName] carries no index"
    }
    dict set slices $index $inst
  }
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  error "expected slices 0 to 7, found [lsort [dict keys $slices]]"
}
set north_y [expr {$height - $slice_height}]
dict for {index inst} $slices {
  if {$index < 4} {
    set column $index
    set y $north_y
    set orient R0
  } else {
    set column [expr {7 - $index}]
    set y 0
    set orient MX
  }
  set x [expr {$west_band + $column * ($slice_width + $slice_channel)}]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$box xMin]}] [expr {[ord::microns_to_dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "%s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}

# rows and taps; half a channel each side of a slice leaves the channels without rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {$slice_channel / 2}] -halo_width_y $slice_halo -row_min_width 2.0

# the channels between slices stay free of cells, also for later repairs
for {set column 0} {$column < 3} {incr column} {
  set x0 [expr {$west_band + ($column + 1) * $slice_width + $column * $slice_channel}]
  set x1 [expr {$x0 + $slice_channel}]
  create_blockage -region [list $x0 0 $x1 $slice_height]
  create_blockage -region [list $x0 $north_y $x1 $height]
}


set_routing_layers -signal $signal_layers -clock $clock_layers

# every level shares the slice's spine order: the view's pins must follow it
source flow/spine_order.tcl
set previous -1
foreach bit $spine_order {
  set mterm [$master findMTerm $bit]
  if {$mterm eq "NULL"} {
    error "the slice view has no pin $bit of the spine order"
  }
  set box [$mterm getBBox]
  if {[$box yMin] != 0 || [$box xMin] <= $previous} {
    error "the slice view's pin $bit breaks the spine order"
  }
  set previous [$box xMin]
}

write_db $results/2_1_floorplan.odb
