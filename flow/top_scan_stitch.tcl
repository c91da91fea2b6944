# top scan chains stitched by location on the placed top: chain k runs from
# scan_in[k] through the top's own segment k into chain k of slices 0 to 7,
# which the netlist already joins slice to slice, and from slice 7 to scan_out[k]
source flow/load.tcl
set results $::env(RESULTS)
read_db $results/3_prepare.odb
set block [ord::get_db_block]
set lockup [[ord::get_db] findMaster $scan_lockup_master]
proc um {value} { ord::dbu_to_microns $value }

# chain lengths of the slice, from its own stitching report
set slice_lengths [lrepeat $scan_chains 0]
set file [open $::env(SLICE_SCAN_REPORT)]
foreach line [split [read $file] \n] {
  if {[regexp {^chain ([0-9]+): ([0-9]+) flops} $line -> chain length]} {
    lset slice_lengths $chain $length
  }
}
close $file
if {0 in $slice_lengths} {
  error "the slice scan report gives no length for some chains: $slice_lengths"
}

# the wire from slice 7's scan output to the port buffer on the west edge,
# about 360 um, runs through repeaters at most a spine span apart: a short
# way into the spine, west along it and down the west band. the repairs put
# no buffers on it, and the port buffer takes the repeaters' strength.
# returns the net that the port buffer takes
set repeater_master [[ord::get_db] findMaster $spine_repeater_master]
set port_chain_cells {}
set port_chain_nets {}
proc port_chain {source port_buffer chain} {
  global block repeater_master spine_repeater_span spine_band_margin port_chain_cells port_chain_nets
  set net [$source getNet]
  set pin_box [$source getBBox]
  set pin_x [um [$pin_box xMin]]
  set pin_y [um [$pin_box yMin]]
  set slice_box [[$source getInst] getBBox]
  set into [expr {[um [$slice_box yMax]] - $pin_y < $pin_y - [um [$slice_box yMin]] ? 1 : -1}]
  set spine_y [expr {$pin_y + $into * $spine_band_margin}]
  set buffer_box [$port_buffer getBBox]
  set west_x [um [$buffer_box xMin]]
  set port_y [um [$buffer_box yMin]]
  set across [expr {abs($pin_x - $west_x)}]
  set length [expr {$across + abs($spine_y - $port_y)}]
  set stretches [expr {int(ceil($length / $spine_repeater_span))}]
  for {set k 0} {$k < $stretches} {incr k} {
    set along [expr {$length * $k / double($stretches)}]
    if {$along <= $across} {
      set x [expr {$pin_x - $along}]
      set y $spine_y
    } else {
      set x $west_x
      set y [expr {$spine_y + ($port_y - $spine_y) * ($along - $across) / abs($spine_y - $port_y)}]
    }
    set inst [odb::dbInst_create $block $repeater_master scan_out_${chain}_repeater_$k]
    set output [odb::dbNet_create $block scan_out_${chain}_repeater_${k}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend port_chain_cells [$inst getName]
    lappend port_chain_nets [$output getName]
    set net $output
  }
  $port_buffer swapMaster $repeater_master
  lappend port_chain_cells [$port_buffer getName]
  return $net
}

# clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# scan flops, with the stages of each synchronizer kept together and in order;
# the reset synchronizers have no scan twin and stay off the chains
set units {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "scan flop $name has no clock port behind its clock pin"
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![regexp $scan_synchronizer $name -> key stage]} {
    set key $name
    set stage 0
  }
  if {![dict exists $units $key]} {
    dict set units $key [dict create x $x y $y domain $domain members {}]
  } elseif {[dict get $units $key domain] ne $domain} {
    error "synchronizer $key has stages on two clocks"
  }
  if {$stage == 0} {
    dict set units $key x $x
    dict set units $key y $y
  }
  dict set units $key members [concat [dict get $units $key members] [list [list $stage $inst]]]
}
set flop_count 0
set synchronizers 0
dict for {key unit} $units {
  incr flop_count [llength [dict get $unit members]]
  if {[llength [dict get $unit members]] > 1} {
    incr synchronizers
  }
}

# segment sizes that even out the whole chains, slices included
set slice_count 8
set total [expr {$flop_count + $slice_count * [tcl::mathop::+ {*}$slice_lengths]}]
set targets {}
set assigned 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set whole [expr {round(double($total) * ($chain + 1) / $scan_chains) - round(double($total) * $chain / $scan_chains)}]
  lappend targets [expr {$whole - $slice_count * [lindex $slice_lengths $chain]}]
}

# bands across the top from south to north with those sizes, chain 0 nearest
# the scan ports at the south end of the west edge
set by_height [lsort -real -index 1 [lmap key [dict keys $units] {list $key [dict get $units $key y]}]]
set bands [lrepeat $scan_chains {}]
set chain 0
set counted 0
set limit [lindex $targets 0]
foreach entry $by_height {
  set key [lindex $entry 0]
  if {$counted >= $limit && $chain < $scan_chains - 1} {
    incr chain
    incr limit [lindex $targets $chain]
  }
  lset bands $chain [concat [lindex $bands $chain] [list $key]]
  incr counted [llength [dict get $units $key members]]
}

# a band is walked from the west edge eastward, in columns up and down in turn
proc walk {keys} {
  global units scan_column_width
  set keyed {}
  foreach key $keys {
    set x [dict get $units $key x]
    set y [dict get $units $key y]
    set column [expr {int($x / $scan_column_width)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $key]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

proc add_latch {name clock_net data_net x y} {
  global block lockup
  set inst [odb::dbInst_create $block $lockup $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$inst findITerm D] connect $data_net
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm Q] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# buffers and tie cells that the new wiring leaves without a load
proc remove_unloaded {nets} {
  global block
  foreach net [lsort -unique $nets] {
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} continue
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
      odb::dbInst_destroy $inst
      remove_unloaded $inputs
    }
  }
}

set first_slice [$block findInst u_slice_0]
set last_slice [$block findInst u_slice_7]
set core_left [um [[$block getCoreArea] xMin]]
set clock_net [[$block findBTerm $scan_port_clock] getNet]
set report [open $results/scan_chains.rpt w]
set lengths {}
set segment_lengths {}
set stale {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [walk [lindex $bands $chain]]

  # one segment a clock, ending on the clock of the scan ports, which also
  # clocks the head latch of every slice chain
  set segments {}
  foreach key $order {
    dict lappend segments [dict get $units $key domain] $key
  }
  if {[dict exists $segments $scan_port_clock]} {
    set last [dict get $segments $scan_port_clock]
    dict unset segments $scan_port_clock
    dict set segments $scan_port_clock $last
  }

  # lockup latch at the head, beside scan_in
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set pin_box [lindex [[lindex [$in_term getBPins] 0] getBoxes] 0]
  set x $core_left
  set y [um [$pin_box yMin]]
  set previous [add_latch scan_head_$chain $clock_net [$in_term getNet] $x $y]
  set length 0
  set latches 1
  set wire 0.0
  set domain $scan_port_clock
  dict for {clock keys} $segments {
    # a change of clock gets a latch on the clock that it leaves
    if {$clock ne $domain && $length > 0} {
      set next [dict get $units [lindex $keys 0]]
      set x [expr {($x + [dict get $next x]) / 2}]
      set y [expr {($y + [dict get $next y]) / 2}]
      set previous [add_latch scan_lockup_${chain}_$latches [[$block findBTerm $domain] getNet] $previous $x $y]
      incr latches
    }
    set domain $clock
    foreach key $keys {
      foreach member [lsort -integer -index 0 [dict get $units $key members]] {
        set flop [lindex $member 1]
        set box [$flop getBBox]
        set fx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set fy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set wire [expr {$wire + abs($fx - $x) + abs($fy - $y)}]
        set x $fx
        set y $fy
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        incr length
      }
    }
  }

  # the segment's last flop feeds chain k of slice 0 in place of scan_in[k]
  set slice_input [$first_slice findITerm "scan_in\[$chain\]"]
  lappend stale [$slice_input getNet]
  $slice_input disconnect
  $slice_input connect $previous
  set box [$slice_input getBBox]
  set wire [expr {$wire + abs([um [$box xMin]] - $x) + abs([um [$box yMin]] - $y)}]

  # the port buffer of scan_out takes chain k of slice 7 in place of its tie cell
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set driver "NULL"
  foreach iterm [[$out_term getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  set buffer_input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  lappend stale [$buffer_input getNet]
  $buffer_input disconnect
  set slice_output [$last_slice findITerm "scan_out\[$chain\]"]
  $buffer_input connect [port_chain $slice_output $driver $chain]

  set whole [expr {$length + $slice_count * [lindex $slice_lengths $chain]}]
  lappend lengths $whole
  lappend segment_lengths $length
  puts $report [format "chain %d: %d flops, %d at the top and %d in each slice, %d latches at the top, clocks %s, about %.0f um of scan wire at the top" \
    $chain $whole $length [lindex $slice_lengths $chain] $latches [join [dict keys $segments] " then "] $wire]
}
remove_unloaded $stale
set_dont_touch [get_cells $port_chain_cells]
set_dont_touch [get_nets $port_chain_nets]
source flow/supplies.tcl

detailed_placement
check_placement

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest_segment [tcl::mathfunc::max {*}$segment_lengths]
set shortest_segment [tcl::mathfunc::min {*}$segment_lengths]
puts $report [format "%d scan flops at the top and %d in each slice in %d chains, longest over shortest %.3f (top segments %.3f), %d synchronizers shifting stage by stage" \
  $flop_count [tcl::mathop::+ {*}$slice_lengths] $scan_chains [expr {double($longest) / $shortest}] \
  [expr {double($longest_segment) / $shortest_segment}] $synchronizers]
close $report
set file [open $results/scan_chains.rpt]
puts [read $file]
close $file
if {$longest > (1 + $scan_balance) * $shortest || $longest_segment > (1 + $scan_balance) * $shortest_segment} {
  error "scan chains out of balance: $lengths, top segments $segment_lengths"
}

write_db $results/3_scan.odb
