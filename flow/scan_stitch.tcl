# scan chains stitched by location, sourced by flow/place.tcl after the first
# global placement; every chain starts and ends at its ports on the spine edge
set block [ord::get_db_block]
set lockup [[ord::get_db] findMaster $scan_lockup_master]
proc um {value} { ord::dbu_to_microns $value }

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

# scan flops, with the stages of each synchronizer kept together and in order,
# so that a first stage shifts into its own second stage and into nothing else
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

# bands along the spine edge with equal flop counts, chain 0 nearest the edge
set by_height [lsort -real -index 1 [lmap key [dict keys $units] {list $key [dict get $units $key y]}]]
set bands [lrepeat $scan_chains {}]
set counted 0
foreach entry $by_height {
  set key [lindex $entry 0]
  set chain [expr {min($scan_chains - 1, int(double($counted) * $scan_chains / $flop_count))}]
  lset bands $chain [concat [lindex $bands $chain] [list $key]]
  incr counted [llength [dict get $units $key members]]
}

# order of a band: west along its lower half and back east along its upper
# half, in columns walked up and down in turn
set die_width [um [[$block getDieArea] xMax]]
proc walk {keys westward} {
  global units scan_column_width die_width
  set keyed {}
  foreach key $keys {
    set x [dict get $units $key x]
    set y [dict get $units $key y]
    set column [expr {int(($westward ? $die_width - $x : $x) / $scan_column_width)}]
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

set core_bottom [um [[$block getCoreArea] yMin]]
set report [open $results/scan_chains.rpt w]
set lengths {}
set stale {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set keys [lsort -real -index 1 [lmap key [lindex $bands $chain] {list $key [dict get $units $key y]}]]
  set half [expr {[llength $keys] / 2}]
  set order [concat [walk [lmap entry [lrange $keys 0 $half-1] {lindex $entry 0}] 1] \
    [walk [lmap entry [lrange $keys $half end] {lindex $entry 0}] 0]]

  # one segment a clock; the chain ends on the clock of the scan ports, so
  # that scan_out is timed on that clock
  set segments {}
  foreach key $order {
    dict lappend segments [dict get $units $key domain] $key
  }
  if {[dict exists $segments $scan_port_clock]} {
    set last [dict get $segments $scan_port_clock]
    dict unset segments $scan_port_clock
    dict set segments $scan_port_clock $last
  }

  # lockup latch at the head, clocked by the scan ports' clock
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set pin_box [lindex [[lindex [$in_term getBPins] 0] getBoxes] 0]
  set x [um [$pin_box xMin]]
  set y $core_bottom
  set previous [add_latch scan_head_$chain [[$block findBTerm $scan_port_clock] getNet] [$in_term getNet] $x $y]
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

  # the port buffer of scan_out takes the last flop in place of its tie cell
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
  $buffer_input connect $previous
  set pin_box [lindex [[lindex [$out_term getBPins] 0] getBoxes] 0]
  set wire [expr {$wire + abs([um [$pin_box xMin]] - $x) + abs($core_bottom - $y)}]

  lappend lengths $length
  puts $report [format "chain %d: %d flops, %d latches, clocks %s, about %.0f um of scan wire" \
    $chain $length $latches [join [dict keys $segments] " then "] $wire]
}

# tie cells left without a load
foreach net [lsort -unique $stale] {
  if {[llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
source flow/supplies.tcl

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report [format "%d scan flops in %d chains, longest over shortest %.3f, %d synchronizers shifting stage by stage" \
  $flop_count $scan_chains [expr {double($longest) / $shortest}] $synchronizers]
close $report
set file [open $results/scan_chains.rpt]
puts [read $file]
close $file
if {$longest > (1 + $scan_balance) * $shortest} {
  error "scan chains out of balance: $lengths"
}
