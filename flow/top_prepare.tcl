# the placed top made ready for its clock trees: slices on the routing grid
# and the row merges of the slices' outputs rebuilt as chains along the spine
source flow/load.tcl
set results $::env(RESULTS)
read_db $results/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# slices on the routing grid
# the floorplan places the slices at whole microns from the west edge, off the
# grid of their pins, which the detailed router then cannot reach (DRT-0073).
# each slice moves to the grid point at which the fewest of the grid's vias
# on its supply pins hang over a pin end, and those few vias are taken out;
# the move stays well inside the slice's halo
set grid [ord::microns_to_dbu $slice_grid]
set vias {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        lappend vias $box
      }
    }
  }
}
set pin_left 1e12
set pin_right -1e12
foreach mterm [[$db findMaster $slice_master] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set pin_left [expr {min($pin_left, [$shape xMin])}]
      set pin_right [expr {max($pin_right, [$shape xMax])}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  set below [expr {int(floor(double([$box xMin]) / $grid)) * $grid - [$box xMin]}]
  set best ""
  foreach shift [list $below [expr {$below + $grid}]] {
    set left [expr {[$box xMin] + $pin_left + $shift}]
    set right [expr {[$box xMin] + $pin_right + $shift}]
    set overhanging {}
    foreach via $vias {
      if {[$via yMax] < [$box yMin] || [$via yMin] > [$box yMax]} continue
      if {[$via xMax] < $left - $grid || [$via xMin] > $right + $grid} continue
      if {[$via xMin] < $left || [$via xMax] > $right} {
        lappend overhanging $via
      }
    }
    if {$best eq "" || [llength $overhanging] < [llength $best_vias] ||
        ([llength $overhanging] == [llength $best_vias] && abs($shift) < abs($best))} {
      set best $shift
      set best_vias $overhanging
    }
  }
  foreach via $best_vias {
    odb::dbSBox_destroy $via
  }
  set vias [lmap via $vias {expr {$via in $best_vias ? [continue] : $via}}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $best}] $y
  $inst setPlacementStatus FIRM
  puts [format "%s moved by %.3f um onto the grid, %d supply vias over its pin ends taken out" \
    [$inst getName] [um $best] [llength $best_vias]]
}

# row merges as chains
# synthesis gives each merged bit one OR tree of all eight slices, which the
# placer puts near the west end, so every slice's copy of the bit runs along
# the spine; as a chain, each row carries one copy past each column
set or_master [$db findMaster $merge_gate]

proc is_or {inst} { regexp {^OR[2-5]x} [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {^BUF} [[$inst getMaster] getName] }
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}
proc inputs {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}
}

# leaves of the OR tree behind a net: slice output pins reached through OR
# gates and buffers that feed nothing else; the gates found are the tree's
proc tree {net} {
  global tree_gates tree_leaves
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    return 0
  }
  set inst [$source getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend tree_leaves $source
    return 1
  }
  if {!([is_or $inst] || [is_buffer $inst])} {
    return 0
  }
  lappend tree_gates $inst
  foreach input [inputs $inst] {
    set next [$input getNet]
    set source [driver $next]
    if {$source eq "NULL"} {
      return 0
    }
    if {[llength [loads $next]] != 1 && ![[[$source getInst] getMaster] isBlock]} {
      return 0
    }
    if {![tree $next]} {
      return 0
    }
  }
  return 1
}

# rows of the slices: the north row from east to west, then the south row
set rows {north {} south {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set row [expr {[$inst getOrient] eq "R0" ? "north" : "south"}]
  dict lappend rows $row $inst
}
dict for {row members} $rows {
  dict set rows $row [lsort -command {apply {{a b} {
    expr {[[$b getBBox] xMin] - [[$a getBBox] xMin]}
  }}} $members]
}
set north_edge [um [[[lindex [dict get $rows north] 0] getBBox] yMin]]
set south_edge [um [[[lindex [dict get $rows south] 0] getBBox] yMax]]

# the spine's height, less a margin at each row of pins, is split into three
# bands: the south row's merge chains, the buses to the slices and the north
# row's merge chains. within a band, successive chains stand on successive
# levels, so that the wires of neighbouring bits spread over the band's
# tracks instead of crowding one line
set band_height [expr {($north_edge - $south_edge - 2 * $spine_band_margin) / 3}]
set band_levels [expr {int($band_height / $spine_level_pitch)}]
proc band_y {band index} {
  global south_edge spine_band_margin band_height band_levels spine_level_pitch
  set bottom [expr {$south_edge + $spine_band_margin + [lsearch {south middle north} $band] * $band_height}]
  expr {$bottom + ($index % $band_levels) * $spine_level_pitch}
}
set repeater_master [$db findMaster $spine_repeater_master]
set repeaters {}
# a repeater at x, y that takes over every load of net; returns its output
proc spine_repeater {net x y name} {
  global block repeater_master repeaters added
  set inst [odb::dbInst_create $block $repeater_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [loads $net] {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend repeaters $inst
  incr added
  return $output
}

# roots: OR gates whose output, through buffers that feed nothing else, is
# not taken by another OR gate; the tree is rebuilt up to that net
set roots {}
foreach inst [$block getInsts] {
  if {![is_or $inst]} continue
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  set root $inst
  while {[llength [set taken [loads $net]]] == 1 && [llength [$net getBTerms]] == 0 && [is_buffer [[lindex $taken 0] getInst]]} {
    set root [[lindex $taken 0] getInst]
    set net [[lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  if {[llength $taken] == 1 && [llength [$net getBTerms]] == 0 && [is_or [[lindex $taken 0] getInst]]} continue
  dict set roots [$net getName] [list $root $net]
}
set roots [dict values $roots]

set rebuilt 0
set removed 0
set added 0
set stale {}
foreach entry $roots {
  lassign $entry root root_net
  set tree_gates {}
  set tree_leaves {}
  if {![tree $root_net]} continue
  set by_slice {}
  foreach leaf $tree_leaves {
    dict set by_slice [[$leaf getInst] getName] $leaf
  }
  if {[dict size $by_slice] < 3 || [dict size $by_slice] != [llength $tree_leaves]} continue

  # the gates and buffers of the old tree go, its leaves keep their nets
  set root_box [$root getBBox]
  set root_x [$root_box xMin]
  set root_y [$root_box yMin]
  set leaf_nets {}
  dict for {slice leaf} $by_slice {
    dict set leaf_nets $slice [$leaf getNet]
  }
  foreach gate [lsort -unique $tree_gates] {
    foreach iterm [$gate getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $root_net && [$iterm isInputSignal]} {
        lappend stale [$iterm getNet]
      }
    }
    odb::dbInst_destroy $gate
    incr removed
  }

  # one chain a row, from its east end: a gate in each column at the pin's
  # place along the spine, each followed by a repeater that drives the wire
  # to the next column, with repeaters between columns as the span asks. the
  # row's east end gets a repeater of its own
  set heads {}
  dict for {row members} $rows {
    set head "NULL"
    set y [band_y $row $rebuilt]
    foreach slice $members {
      set name [$slice getName]
      if {![dict exists $leaf_nets $name]} continue
      set net [dict get $leaf_nets $name]
      set pin_x [um [[[dict get $by_slice $name] getBBox] xMin]]
      if {$head eq "NULL"} {
        set head [spine_repeater $net $pin_x $y merge_${rebuilt}_${name}_head]
        set last_x $pin_x
        continue
      }
      # evenly spaced repeaters on a stretch longer than the repeater span
      set stretches [expr {int(ceil(abs($pin_x - $last_x) / $spine_repeater_span))}]
      for {set k 1} {$k < $stretches} {incr k} {
        set mid_x [expr {$last_x + ($pin_x - $last_x) * $k / double($stretches)}]
        set head [spine_repeater $head $mid_x $y merge_${rebuilt}_${name}_mid$k]
      }
      set last_x $pin_x
      set gate [odb::dbInst_create $block $or_master merge_${rebuilt}_$name]
      set output [odb::dbNet_create $block merge_${rebuilt}_${name}_net]
      [$gate findITerm A] connect $head
      [$gate findITerm B] connect $net
      [$gate findITerm Y] connect $output
      $gate setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu $y]
      $gate setPlacementStatus PLACED
      incr added
      set head [spine_repeater $output $pin_x $y merge_${rebuilt}_${name}_repeater]
    }
    if {$head ne "NULL"} {
      # repeaters on the way from the row's west end to the old root's place
      set stretches [expr {int(ceil(abs([um $root_x] - $last_x) / $spine_repeater_span))}]
      for {set k 1} {$k < $stretches} {incr k} {
        set mid_x [expr {$last_x + ([um $root_x] - $last_x) * $k / double($stretches)}]
        set head [spine_repeater $head $mid_x $y merge_${rebuilt}_${row}_end$k]
      }
      lappend heads $head
    }
  }
  if {[llength $heads] == 2} {
    set gate [odb::dbInst_create $block $or_master merge_${rebuilt}_rows]
    [$gate findITerm A] connect [lindex $heads 0]
    [$gate findITerm B] connect [lindex $heads 1]
    [$gate findITerm Y] connect $root_net
    incr added
  } else {
    set gate [odb::dbInst_create $block [$db findMaster $merge_buffer] merge_${rebuilt}_row]
    [$gate findITerm A] connect [lindex $heads 0]
    [$gate findITerm Y] connect $root_net
    incr added
  }
  $gate setLocation $root_x $root_y
  $gate setPlacementStatus PLACED
  incr rebuilt
}

# nets left without a load
foreach net [lsort -unique $stale] {
  if {[llength [loads $net]] || [llength [$net getBTerms]]} continue
  if {[set source [driver $net]] ne "NULL" && ![[[$source getInst] getMaster] isBlock]} continue
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "row merges rebuilt as chains: $rebuilt trees, $removed gates and buffers removed, $added gates added"

# spine buses
# a net between the top's logic and the slices is laid out as the plan's spine
# bus: the buffers that placement put on it go, and a tap and a repeater stand
# in each slice column that the net passes, in the spine's middle band at the
# place of the bit's pins. the tap drives the column's two slice pins and the
# repeater the wire to the next column. nets that stay within one column are
# left to the repairs, as are the clocks, the test controls and the scan chains
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc is_plain_buffer {inst} {
  expr {[is_buffer $inst] && [$inst getName] ni $::spine_kept}
}
set spine_kept [lmap inst $repeaters {$inst getName}]
set tap_master [$db findMaster $spine_tap_master]
# a buffer of master at x, y driven by input; returns its new output net
proc spine_buffer {master name input x y} {
  global block repeaters
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend repeaters $inst
  return $output
}

# roots: nets driven by a cell other than a plain buffer, or by a port, that
# reach a slice pin through plain buffers alone
set spine_roots {}
set spine_split {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[llength [lmap pattern $spine_excluded_pins {expr {[string match $pattern $pin] ? 1 : [continue]}}]]} continue
    set net [$iterm getNet]
    while {[set source [driver_pin $net]] ne "NULL" && [is_plain_buffer [$source getInst]]} {
      set net [[[$source getInst] findITerm A] getNet]
    }
    dict set spine_roots [$net getName] $net
    if {[llength [lmap pattern $spine_split_pins {expr {[string match $pattern $pin] ? 1 : [continue]}}]]} {
      dict set spine_split [$net getName] 1
    }
  }
}

set spine_nets 0
set spine_removed 0
set spine_added 0
dict for {name root} $spine_roots {
  # the tree of plain buffers behind the root, and its loads
  set tree_buffers {}
  set slice_loads {}
  set other_loads {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_plain_buffer $inst]} {
        lappend tree_buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] getName] eq $slice_master} {
        lappend slice_loads $iterm
      } else {
        lappend other_loads $iterm
      }
    }
  }
  set source [driver_pin $root]
  if {$source ne "NULL" && [regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
    continue
  }
  if {$source ne "NULL"} {
    set box [$source getBBox]
  } elseif {[llength [$root getBTerms]]} {
    set box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
  } else {
    continue
  }
  set root_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set columns {}
  foreach iterm $slice_loads {
    dict lappend columns [format %.3f [um [[$iterm getBBox] xMin]]] $iterm
  }
  set xs [lsort -real [dict keys $columns]]
  set span [expr {max(abs([lindex $xs end] - $root_x), abs([lindex $xs 0] - $root_x))}]
  if {$span < $spine_min_span} continue

  # the old buffers go, and every load returns to the root. a split net keeps
  # the tree of its own loads in the top, and only the buffers that are left
  # with no load once the slice pins leave go
  if {[dict exists $spine_split $name]} {
    foreach iterm $slice_loads {
      $iterm disconnect
    }
    foreach inst [lreverse $tree_buffers] {
      set output [[$inst findITerm Y] getNet]
      if {[llength [loads $output]] || [llength [$output getBTerms]]} continue
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr spine_removed
    }
  } else {
    foreach inst $tree_buffers {
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      incr spine_removed
    }
    foreach iterm [concat $slice_loads $other_loads] {
      if {[$iterm getNet] ne $root} {
        $iterm disconnect
        $iterm connect $root
      }
    }
  }

  # a chain east and a chain west of the root, a tap and a repeater in each column
  set east {}
  set west {}
  foreach x $xs {
    if {$x >= $root_x} {
      lappend east $x
    } else {
      set west [linsert $west 0 $x]
    }
  }
  foreach chain [list $east $west] {
    set head $root
    set index 0
    set last_x $root_x
    set y [band_y middle $spine_nets]
    foreach x $chain {
      # a stretch longer than the repeater span gets evenly spaced repeaters
      # of its own, which drive the next one alone
      set stretches [expr {int(ceil(abs($x - $last_x) / $spine_repeater_span))}]
      for {set k 1} {$k < $stretches} {incr k} {
        set mid_x [expr {$last_x + ($x - $last_x) * $k / double($stretches)}]
        set head [spine_buffer $repeater_master spine_${spine_nets}_${index}_mid$k $head $mid_x $y]
        incr spine_added
      }
      set last_x $x
      # the column's slice pins hang on a tap of their own, so that the hold
      # buffers of a near column stand on its tap net and not on the chain
      set tap_net [spine_buffer $tap_master spine_${spine_nets}_${index}_tap $head $x $y]
      foreach iterm [dict get $columns $x] {
        $iterm disconnect
        $iterm connect $tap_net
      }
      incr spine_added
      if {$x ne [lindex $chain end]} {
        set head [spine_buffer $repeater_master spine_${spine_nets}_$index $head $x $y]
        incr spine_added
      }
      incr index
    }
    incr spine_nets
  }
}
puts "spine buses: $spine_nets chains, $spine_removed buffers removed, $spine_added repeaters added"

# pin strips
# a strip in front of each slice's pins is cleared of cells, which leaves the
# first tracks to the wires that leave the pins. the blockages go again after
# legalization, as the taps in the strip stay where they are
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y0 [expr {[um [$box yMin]] - $pin_keepout}]
  } else {
    set y0 [um [$box yMax]]
  }
  lappend strips [create_blockage -region [list [um [$box xMin]] $y0 [um [$box xMax]] [expr {$y0 + $pin_keepout}]]]
}

set_dont_touch [get_cells [lmap inst $repeaters {$inst getName}]]
# the wires that the repeaters drive are sized by the repeaters' spacing, so
# the repairs put no buffers on them: on estimated wires their slew repair and
# rebuffering strung BUFx2 and BUFx3 cells in series with each repeater, which
# took a column from about 90 ps to 180 at SS on sign-off's extraction. a
# tap's net to its slice pins stays free for hold buffers
set_dont_touch [get_nets [lmap inst $repeaters {
  expr {[string match *_tap [$inst getName]] ? [continue] : [[[$inst findITerm Y] getNet] getName]}
}]]
source flow/supplies.tcl
detailed_placement
foreach strip $strips {
  odb::dbBlockage_destroy $strip
}
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_prepare.odb
