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

  # one chain a row, from its east end, each gate beside the pin it takes in;
  # the rows meet where the old tree's root stood
  set heads {}
  dict for {row members} $rows {
    set head "NULL"
    set edge [expr {$row eq "north" ? $north_edge - $pin_keepout - 1.0 : $south_edge + $pin_keepout + 1.0}]
    foreach slice $members {
      set name [$slice getName]
      if {![dict exists $leaf_nets $name]} continue
      set net [dict get $leaf_nets $name]
      if {$head eq "NULL"} {
        set head $net
        continue
      }
      set pin_box [[dict get $by_slice $name] getBBox]
      set gate [odb::dbInst_create $block $or_master merge_${rebuilt}_$name]
      set output [odb::dbNet_create $block merge_${rebuilt}_${name}_net]
      [$gate findITerm A] connect $head
      [$gate findITerm B] connect $net
      [$gate findITerm Y] connect $output
      $gate setLocation [ord::microns_to_dbu [um [$pin_box xMin]]] [ord::microns_to_dbu $edge]
      $gate setPlacementStatus PLACED
      incr added
      set head $output
    }
    if {$head ne "NULL"} {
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

source flow/supplies.tcl
detailed_placement
foreach strip $strips {
  odb::dbBlockage_destroy $strip
}
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_prepare.odb
