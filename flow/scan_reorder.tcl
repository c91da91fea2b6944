# scan chains reordered behind the clock tree, sourced by flow/cts.tcl. a shift
# from one leaf of the tree to another sees the skew and the OCV of both
# branches and needs hold buffers, so the flops of one leaf are made neighbours
# in their chain. every chain keeps its flops, its latches, its clock segments
# and the first and last flop of each segment, and synchronizers keep their
# stages in order
set block [ord::get_db_block]

# the cell whose scan input a net reaches, on the net or behind buffers and
# inverters; repair keeps the polarity, so an inverter on the way has its twin
proc scan_successor {net} {
  set frontier [list $net]
  set visited {}
  while {[llength $frontier]} {
    set behind {}
    foreach current $frontier {
      if {[dict exists $visited $current]} continue
      dict set visited $current 1
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend behind [$other getNet]
            }
          }
        }
      }
    }
    set frontier $behind
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc leaf_of {flop} {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set report [open $results/scan_reorder.rpt w]
set freed {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  # the chain as it stands: segments of flops between latches
  set segments {}
  set segment {}
  set cell [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$cell ne "NULL"} {
    if {[string match DLL* [[$cell getMaster] getName]]} {
      if {[llength $segment]} {
        lappend segments $segment
      }
      set segment {}
    } else {
      lappend segment $cell
    }
    set cell [scan_successor [output_net $cell]]
  }
  lappend segments $segment

  set hops_before 0
  set hops_after 0
  foreach segment $segments {
    set count [llength $segment]
    for {set index 1} {$index < $count} {incr index} {
      if {[leaf_of [lindex $segment $index]] ne [leaf_of [lindex $segment $index-1]]} {
        incr hops_before
      }
    }
    if {$count < 4} {
      incr hops_after [expr {$count - 1}]
      continue
    }

    # units of the inner flops: a synchronizer moves as one, under the leaf of
    # its first stage; leaves follow in the order that the chain meets them
    set units {}
    set inner [lrange $segment 1 end-1]
    for {set index 0} {$index < [llength $inner]} {incr index} {
      set flop [lindex $inner $index]
      set unit [list $flop]
      if {[regexp $scan_synchronizer [$flop getName] -> stem]} {
        while {$index + 1 < [llength $inner] && [regexp $scan_synchronizer [[lindex $inner $index+1] getName] -> next] && $next eq $stem} {
          incr index
          lappend unit [lindex $inner $index]
        }
      }
      dict lappend units [leaf_of [lindex $unit 0]] $unit
    }
    set order [list [lindex $segment 0]]
    dict for {leaf members} $units {
      foreach unit $members {
        lappend order {*}$unit
      }
    }
    lappend order [lindex $segment end]

    # each scan input takes the output of its new predecessor directly
    for {set index 1} {$index < $count} {incr index} {
      set scan_input [[lindex $order $index] findITerm SI]
      lappend freed [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect [output_net [lindex $order $index-1]]
      if {[leaf_of [lindex $order $index]] ne [leaf_of [lindex $order $index-1]]} {
        incr hops_after
      }
    }
  }
  puts $report "chain $chain: [expr {[tcl::mathop::+ {*}[lmap segment $segments {llength $segment}]]}] flops, shifts between clock leaves $hops_before before and $hops_after after"
}

# buffers that fed scan inputs alone have no load left
set removed 0
while {[llength $freed]} {
  set next {}
  foreach net [lsort -unique $freed] {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  set freed $next
}
puts $report "$removed buffers without a load removed"
close $report
set file [open $results/scan_reorder.rpt]
puts [read $file]
close $file
