# floorplan and scan targets of a placed slice:
#   DEF=build/flow/bisf_slice/3_place.def openroad -no_init -exit scripts/check_floorplan.tcl
# a failing check whose key stands in signoff/pending is reported as open
set design bisf_slice
source flow/settings_$design.tcl
source flow/spine_order.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(DEF)

set results {}
proc report {key ok detail} {
  global results
  lappend results [list $key $ok $detail]
}

# a check that can't read its input fails
if {![file readable $def_file]} {
  puts "FAIL floorplan_input: $def_file can't be read"
  exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef [glob $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_*.lef]
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} { ord::dbu_to_microns $value }

set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set core [$block getCoreArea]
set halo_dbu [ord::microns_to_dbu $macro_halo]

# cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}

# utilization
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
lassign $util_placed_range low high
report floorplan_utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.1f x %.1f um, planned %.0f%% to %.0f%%" [expr {100 * $utilization}] $width $height [expr {100 * $low}] [expr {100 * $high}]]

# way row: eight macros along the far edge, mirrored pairs around the pin channels
set ways {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $way_master} {
    lappend ways [list [um [[$inst getBBox] xMin]] $inst]
  }
}
set ways [lmap entry [lsort -real -index 0 $ways] {lindex $entry 1}]
set problems {}
if {[llength $ways] != 8} {
  lappend problems "[llength $ways] way macros, planned 8"
}
set row_top [um [$core yMax]]
set index 0
foreach inst $ways {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set planned [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {$orient ne $planned} {
    lappend problems "[$inst getName] is $orient, planned $planned"
  }
  if {abs([um [$box yMax]] - $row_top) > 0.001} {
    lappend problems "[$inst getName] top at [um [$box yMax]] um, planned $row_top um"
  }
  if {$index % 2 == 1} {
    set previous [[lindex $ways [expr {$index - 1}]] getBBox]
    set channel [expr {[um [$box xMin]] - [um [$previous xMax]]}]
    if {abs($channel - $way_channel) > 0.001} {
      lappend problems "channel of [$inst getName] is $channel um, planned $way_channel"
    }
  } elseif {$index > 0} {
    set previous [[lindex $ways [expr {$index - 1}]] getBBox]
    set gap [expr {[um [$box xMin]] - [um [$previous xMax]]}]
    if {$gap < $way_pair_gap - 0.001} {
      lappend problems "gap before [$inst getName] is $gap um, planned $way_pair_gap"
    }
  }
  incr index
}
if {[llength $ways] == 8} {
  set west [um [[[lindex $ways 0] getBBox] xMin]]
  set east [expr {$width - [um [[[lindex $ways end] getBBox] xMax]]}]
  if {$west < $way_end_gap - 0.001 || $east < $way_end_gap - 0.001} {
    lappend problems "end gaps $west and $east um, planned $way_end_gap"
  }
}
report floorplan_way_row [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "8 macros, pairs MY R0 around $way_channel um channels"}]

# payload SRAM on the spine edge, pin edge toward the middle
set problems {}
set payloads [lmap inst $macros {expr {[[$inst getMaster] getName] eq $payload_master ? $inst : [continue]}}]
if {[llength $payloads] != 1} {
  lappend problems "[llength $payloads] payload macros, planned 1"
}
foreach inst $payloads {
  set box [$inst getBBox]
  if {[um [$box yMin]] > [um [$core yMin]] + 0.001} {
    lappend problems "[$inst getName] starts [um [$box yMin]] um above the spine edge"
  }
  # the LEF's pins are on its west edge, so MY and R180 face east
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  if {$pins_east != ($centre < $width / 2)} {
    lappend problems "[$inst getName] ([$inst getOrient]) faces away from the middle"
  }
}
report floorplan_payload [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "on the spine edge, pins toward the middle"}]

# keep-outs: no cell inside a macro's halo or a placement blockage
set problems {}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 5} {
        lappend problems "[$inst getName] in the keep-out of $name"
      }
      incr intruders
    }
  }
}
report floorplan_keepouts [expr {$intruders == 0}] [expr {$intruders ? "$intruders cells: [join $problems {; }]" : "[llength $keepouts] keep-outs clear, halo $macro_halo um"}]

# ports: every signal port on the spine edge, in the spine order, clock at the middle
set problems {}
set positions {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend problems "[$term getName] has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMin] != [$die yMin]} {
    lappend problems "[$term getName] is off the spine edge"
  }
  dict set positions [$term getName] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set previous -1
set order_faults 0
foreach bit $spine_order {
  if {![dict exists $positions $bit]} {
    lappend problems "$bit of the spine order is no port"
    continue
  }
  set x [dict get $positions $bit]
  if {$x <= $previous} {
    incr order_faults
    if {$order_faults <= 3} {
      lappend problems "$bit out of the spine order"
    }
  }
  set previous $x
  dict unset positions $bit
}
if {[dict size $positions]} {
  lappend problems "ports outside the spine order: [lrange [dict keys $positions] 0 4]"
}
if {[$block findBTerm clk] ne "NULL"} {
  set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set clock_x [expr {[um [expr {[$clock_box xMin] + [$clock_box xMax]}]] / 2}]
  if {abs($clock_x - $width / 2) > 1.0} {
    lappend problems "clk at x = $clock_x um, the middle is [expr {$width / 2}] um"
  }
}
report floorplan_spine_pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "[llength $spine_order] ports on the spine edge in order, clk at the middle"}]

# routing layers, pins and supplies at most the settings' top layer
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set problems {}
if {$top_layer ne "M6"} {
  lappend problems "the settings route signals to $top_layer"
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend problems "pin [$term getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set bottom 0
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_level} continue
      if {[$wire getLength $layer] > 0} {
        lappend problems "[$net getName] routed on [$layer getName]"
      }
    }
  }
}
report floorplan_layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "pins, supplies and wires at $top_layer or below"}]

# scan chains, traced from each scan_in port through scan inputs to scan_out;
# a step may pass the buffers and inverters that repair puts on a scan net
proc scan_step {net port} {
  set frontier [list $net]
  set visited {}
  while {[llength $frontier]} {
    set behind {}
    foreach current $frontier {
      if {[dict exists $visited [$current getName]]} continue
      dict set visited [$current getName] 1
      if {$port in [lmap term [$current getBTerms] {$term getName}]} {
        return [list end NULL]
      }
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output "NULL"
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set output [$other getNet]
          }
        }
        if {$pin eq "SI"} {
          return [list flop $output]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          return [list latch $output]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master] && $output ne "NULL"} {
          lappend behind $output
        }
      }
    }
    set frontier $behind
  }
  return [list open NULL]
}
set lengths {}
set problems {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set seen {}
  set ended 0
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    lassign [scan_step $net "scan_out\[$chain\]"] kind net
    if {$kind eq "end"} {
      set ended 1
    } elseif {$kind eq "flop"} {
      incr length
    }
  }
  if {$ended && $length > 0} {
    lappend lengths $length
  } else {
    lappend problems "chain $chain"
  }
}
if {[llength $lengths] == 0} {
  report floorplan_scan_chains 0 "not yet stitched: no scan_in port reaches its scan_out through scan flops"
} elseif {[llength $problems]} {
  report floorplan_scan_chains 0 "[llength $lengths] of $scan_chains chains stitched, open: [join $problems {, }]"
} else {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  report floorplan_scan_chains [expr {$longest <= (1 + $scan_balance) * $shortest}] \
    "lengths [join $lengths { }], longest over shortest [format %.3f [expr {double($longest) / $shortest}]], allowed [expr {1 + $scan_balance}]"
}

# verdict, with signoff/pending rows for the known misses
set pending {}
if {[file readable signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(floorplan_\w+)\s} $line -> key]} {
      dict set pending $key 1
    }
  }
  close $file
}
set failed 0
foreach result $results {
  lassign $result key ok detail
  if {$ok && [dict exists $pending $key]} {
    puts "FAIL $key: passes but stands in signoff/pending ($detail)"
    incr failed
  } elseif {$ok} {
    puts "PASS $key: $detail"
  } elseif {[dict exists $pending $key]} {
    puts "OPEN $key: $detail"
  } else {
    puts "FAIL $key: $detail"
    incr failed
  }
}
puts "[expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
