# clock trees of the top: for each clock a buffered trunk from its pin along
# the spine to the slices' clock pins and register trees for the top's own
# flops, balanced against the slices' clock insertion, then setup and hold repair
source flow/load.tcl
source flow/slice_clock.tcl
set results $::env(RESULTS)
set_thread_count 4
read_db $results/3_scan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
# the trunks and the upper tree run on M6 and M7
set_wire_rc -clock -layer M6
set_wire_rc -signal -layer $estimate_signal_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
set core_left [um [[$block getCoreArea] xMin]]

# slew and load limits with room for the routes to come, which gave about
# 1.7 times the capacitance of this estimate on the spine's long nets.
# scan_en is held by case analysis, so its tree is asked for on purpose, and
# ahead of the port cells, which would hide its port
repair_design -case_ports -slew_margin $cts_slew_margin

# port cells: each switching port gets a buffer at its pin, unless a single
# buffer or registers alone take its input, or a buffer drives its output.
# the repairs would take many of them out again, so they are kept as they are
set port_cells {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL" || [$term getName] in {clk ring_clk}} continue
  set net [$term getNet]
  set input [expr {[$term getIoType] eq "INPUT"}]
  set cells [lmap iterm [$net getITerms] {
    expr {($input ? [$iterm isInputSignal] : [$iterm isOutputSignal]) ? [$iterm getInst] : [continue]}
  }]
  set buffers [lmap inst $cells {expr {[regexp {^BUF} [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set registers [lmap inst $cells {expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] ? $inst : [continue]}}]
  if {[llength $cells] == 1 && [llength $buffers] == 1} {
    lappend port_cells [get_cells [[lindex $buffers 0] getName]]
    continue
  }
  if {$input && [llength $registers] == [llength $cells]} continue
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  set location [list $core_left [um [$pin_box yMin]]]
  if {$input} {
    lappend port_cells [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_master \
      -buffer_name port_buffer -net_name port_net -location $location]
  } else {
    lappend port_cells [insert_buffer -load_pins [get_ports [$term getName]] -buffer_cell $port_buffer_master \
      -buffer_name port_buffer -net_name port_net -location $location]
  }
}
set_dont_touch $port_cells

# the wire from an input port to its port buffer takes no buffers: hold
# repair in shift had put up to three there (about 110 ps at SS on
# wreq_addr, ahead of the address hash into the ingress head), where they
# delay every load; held, the repair puts as many (3,043 against 3,038 on
# spine-11's tree) behind the port buffer, on the short branches alone.
# ports that drive registers only keep their free wire, and the ports that
# take a trunk of their own are left to it
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT" || [$term getName] in [concat $trunk_clocks $trunk_ports]} continue
  set net [$term getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
source flow/supplies.tcl
detailed_placement

# the slices' clock pins leave their clocks while the register trees are
# built, so that a trunk of its own alone reaches them
set slices [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $slice_master ? [$inst getName] : [continue]}
}]]
foreach clock $trunk_clocks {
  foreach name $slices {
    [[$block findInst $name] findITerm $clock] disconnect
  }
}

# the scan head latches, whose D is a scan_in port, leave the clock too: the
# tree builder gave them a branch of their own at the west edge, two levels
# deeper than the registers' leaves, which put them 42 ps after the registers'
# mean on the estimate and 70 ps after it in sign-off (50 allowed for
# registers on port paths). they join a leaf of the built tree below
set head_latches [lmap inst [$block getInsts] {
  expr {[string match scan_head_* [$inst getName]] ? $inst : [continue]}
}]
foreach inst $head_latches {
  [$inst findITerm CLK] disconnect
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
source flow/supplies.tcl
set register_roots {}
foreach clock $trunk_clocks {
  set net [[$block findBTerm $clock] getNet]
  dict set register_roots $clock [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
}

# trunks: a root buffer at the clock pin, repeaters along the middle of the
# spine, then a binary split over the slice columns, whose taps each drive the
# clock pins of the north and south slice of a column
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_cells {}
set trunk_nets {}
proc add_trunk_buffer {name input x y} {
  global block trunk_master trunk_cells trunk_nets trunk_is_clock
  set inst [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  if {$trunk_is_clock} {
    $output setSigType CLOCK
    lappend trunk_cells $name
    lappend trunk_nets [$output getName]
  }
  return $output
}

proc split_trunk {clock input column_list level from_x} {
  global columns spine_y block trunk_span
  set first [lindex $column_list 0]
  set last [lindex $column_list end]
  set x [expr {($first + $last) / 2}]
  # a leg longer than the span gets repeaters of its own on the way
  set legs [expr {max(1, int(ceil(abs($x - $from_x) / $trunk_span)))}]
  for {set k 1} {$k < $legs} {incr k} {
    set input [add_trunk_buffer ${clock}_trunk_${level}_[expr {round($x)}]_leg_$k $input \
      [expr {$from_x + $k * ($x - $from_x) / $legs}] $spine_y]
  }
  set net [add_trunk_buffer ${clock}_trunk_${level}_[expr {round($x)}] $input $x $spine_y]
  if {[llength $column_list] == 1} {
    foreach name [dict get $columns $first] {
      [[$block findInst $name] findITerm $clock] connect $net
    }
    return
  }
  set half [expr {[llength $column_list] / 2}]
  split_trunk $clock $net [lrange $column_list 0 $half-1] [expr {$level + 1}] $x
  split_trunk $clock $net [lrange $column_list $half end] [expr {$level + 1}] $x
}

set north_bottom 1e9
set south_top 0
foreach name $slices {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
  } else {
    set south_top [expr {max($south_top, [um [$box yMax]])}]
  }
}
set spine_y [expr {($north_bottom + $south_top) / 2}]

# test_mode, held by case analysis in every mode, gets no repair and would
# cross the spine as one net, so it takes a trunk of the same form
foreach port $trunk_ports {
  foreach name $slices {
    [[$block findInst $name] findITerm $port] disconnect
  }
}
foreach clock [concat $trunk_clocks $trunk_ports] {
  set trunk_is_clock [expr {$clock in $trunk_clocks}]
  set columns {}
  foreach name $slices {
    set pin_box [[[$block findInst $name] findITerm $clock] getBBox]
    dict lappend columns [format %.3f [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]] $name
  }
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x $core_left
  set pin_y [um [$pin_box yMin]]
  set net [add_trunk_buffer ${clock}_trunk_root [[$block findBTerm $clock] getNet] $x $pin_y]
  set column_list [lsort -real [dict keys $columns]]
  set middle [expr {([lindex $column_list 0] + [lindex $column_list end]) / 2}]
  # the trunk runs from the pin along the west edge to the spine, then along
  # the spine: the repeaters are spaced over both legs, so that a pin far from
  # the spine (ring_clk) gets no longer first stretch than the others
  set leg [expr {abs($spine_y - $pin_y)}]
  set length [expr {$leg + $middle - $x}]
  set repeaters [expr {int(ceil($length / $trunk_span)) - 1}]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set distance [expr {$i * $length / ($repeaters + 1)}]
    if {$distance < $leg} {
      set location [list $x [expr {$pin_y + ($spine_y > $pin_y ? $distance : -$distance)}]]
    } else {
      set location [list [expr {$x + $distance - $leg}] $spine_y]
    }
    set net [add_trunk_buffer ${clock}_trunk_repeater_$i $net {*}$location]
  }
  split_trunk $clock $net $column_list 1 $middle
}

# the top's register trees hang from a trunk buffer near the port, so that
# launch and capture share the trunk up to it. a return leg with repeaters
# at the trunk's spacing takes the clock back to the trees' roots, and its
# stages scale with the corner as the trunk's own do
set trunk_is_clock 1
foreach clock $trunk_clocks {
  set tap [$block findInst ${clock}_trunk_$register_tree_tap]
  set net [[$tap findITerm Y] getNet]
  lassign [$tap getLocation] tap_x tap_y
  set tap_x [um $tap_x]
  set tap_y [um $tap_y]
  set roots [lmap pin [dict get $register_roots $clock] {[$block findInst [file dirname $pin]] findITerm [file tail $pin]}]
  lassign [[[lindex $roots 0] getInst] getLocation] root_x root_y
  set root_x [um $root_x]
  set root_y [um $root_y]
  set across [expr {abs($root_x - $tap_x)}]
  set length [expr {$across + abs($root_y - $tap_y)}]
  set legs [expr {max(1, int(ceil($length / $trunk_span)))}]
  for {set k 1} {$k < $legs} {incr k} {
    set distance [expr {$k * $length / $legs}]
    if {$distance < $across} {
      set location [list [expr {$tap_x + ($root_x > $tap_x ? $distance : -$distance)}] $tap_y]
    } else {
      set location [list $root_x [expr {$tap_y + ($root_y > $tap_y ? 1 : -1) * ($distance - $across)}]]
    }
    set net [add_trunk_buffer ${clock}_trunk_return_$k $net {*}$location]
  }
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $net
  }
  dict set register_taps $clock [$net getName]
}
source flow/supplies.tcl

detailed_placement

# balance at the slow corner: the mean arrival at the top's registers against
# that at the slices' registers, by delay buffers ahead of whichever is early
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set delay_cells {}
foreach clock $trunk_clocks {
  set gap [clock_balance $clock]
  set early [expr {$gap > $clock_balance_reserve ? "registers" : "trunk"}]
  puts [format "%s: slice registers after the top's by %.1f ps before balancing" $clock $gap]
  set root_net [[[$block findInst ${clock}_trunk_$register_tree_tap] findITerm Y] getNet]
  set trunk_heads [lmap iterm [$root_net getITerms] {
    set name [[$iterm getInst] getName]
    expr {[$iterm isInputSignal] && [string match ${clock}_trunk_* $name] && ![string match ${clock}_trunk_return_* $name] ? "$name/A" : [continue]}
  }]
  set added 0
  while {abs($gap - $clock_balance_reserve) > $clock_balance_tolerance && ($gap > $clock_balance_reserve) == ($early eq "registers") && $added < $clock_delay_limit} {
    if {$early eq "registers"} {
      set loads [get_pins [dict get $register_roots $clock]]
    } else {
      set loads [get_pins $trunk_heads]
    }
    set cell [insert_buffer -load_pins $loads -buffer_cell $clock_delay_buffer \
      -buffer_name ${clock}_delay -net_name ${clock}_delay_net]
    set name [get_full_name $cell]
    lappend delay_cells $name
    if {$early eq "registers"} {
      dict set register_roots $clock [list $name/A]
    } else {
      set trunk_heads [list $name/A]
    }
    incr added
    estimate_parasitics -placement
    set gap [clock_balance $clock]
    puts [format "%s: %.1f ps after %d delay buffers" $clock $gap $added]
  }
  if {abs($gap - $clock_balance_reserve) > 2 * $clock_balance_tolerance} {
    error "the top's registers and the slices' on $clock stay [format %.1f $gap] ps apart"
  }
}
set_dont_touch [get_cells [concat $trunk_cells $delay_cells]]
set_dont_touch [get_nets $trunk_nets]
source flow/supplies.tcl
detailed_placement

# the scan head latches hang on a buffer of their own beside them, driven
# from the net of the register tree on clk that brings their rising edge
# about scan_head_clock_lead before the registers' mean at the slow corner
# and that lies nearest to them. the net is a tree buffer's output with only
# buffers between it and the clk port, so that no clock gate stops the
# latches. the first choice assumes the buffer's delay; the second takes the
# delay measured on the first
read_sdc $::env(SDC)
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set head_target [::clock_arrival::mean [dict get [::clock_arrival::sinks $scan_port_clock] slow]]
set clock_term [$block findBTerm $scan_port_clock]
proc ungated_clock_net {net} {
  global clock_term
  for {set step 0} {$step < 64} {incr step} {
    if {[$net getName] eq [[$clock_term getNet] getName]} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}
set head_x 0.0
set head_y 0.0
foreach inst $head_latches {
  lassign [$inst getLocation] x y
  set head_x [expr {$head_x + [um $x] / [llength $head_latches]}]
  set head_y [expr {$head_y + [um $y] / [llength $head_latches]}]
}
set head_candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || ![ungated_clock_net $output]} continue
  lassign [$inst getLocation] x y
  lappend head_candidates [list $output [pin_arrival [get_pins [$inst getName]/Y] $scan_port_clock slow] \
    [expr {abs([um $x] - $head_x) + abs([um $y] - $head_y)}]]
}
if {[llength $head_candidates] == 0} {
  error "no ungated net of $scan_port_clock for the scan head latches"
}
set head_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] scan_head_clock]
set head_net [odb::dbNet_create $block scan_head_clock_net]
$head_net setSigType CLOCK
[$head_buffer findITerm Y] connect $head_net
foreach inst $head_latches {
  [$inst findITerm CLK] connect $head_net
}
$head_buffer setLocation [ord::microns_to_dbu $head_x] [ord::microns_to_dbu $head_y]
$head_buffer setPlacementStatus PLACED
source flow/supplies.tcl
detailed_placement
# the nets that a model of the buffer and its wire (20 ps and 0.2 ps a um)
# puts nearest to the lead are each tried, and the one whose measured lead
# comes nearest wins; within 5 ps of it, the nearest to the latches
proc head_model_cost {candidate} {
  global head_target scan_head_clock_lead
  lassign $candidate net arrival distance
  expr {abs($head_target - $arrival - 20.0 - 0.2 * $distance - $scan_head_clock_lead)}
}
set head_trials [lrange [lsort -real -command {apply {{a b} {
  expr {[head_model_cost $a] < [head_model_cost $b] ? -1 : [head_model_cost $a] > [head_model_cost $b] ? 1 : 0}
}}} $head_candidates] 0 11]
proc head_try {net} {
  global head_buffer head_latches scan_port_clock head_target
  [$head_buffer findITerm A] disconnect
  [$head_buffer findITerm A] connect $net
  estimate_parasitics -placement
  set arrivals [lmap inst $head_latches {pin_arrival [get_pins [$inst getName]/CLK] $scan_port_clock slow}]
  return [list [expr {$head_target - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set head_best ""
foreach candidate $head_trials {
  lassign $candidate net arrival distance
  set lead [lindex [head_try $net] 0]
  set miss [expr {max(0.0, abs($lead - $scan_head_clock_lead) - 5.0)}]
  puts [format "scan head latches on %s (%.0f um away): %.1f ps ahead of the registers' mean" [$net getName] $distance $lead]
  if {$head_best eq "" || $miss < [lindex $head_best 1] || ($miss == [lindex $head_best 1] && $distance < [lindex $head_best 2])} {
    set head_best [list $net $miss $distance]
  }
}
lassign [head_try [lindex $head_best 0]] lead earliest latest
puts [format "scan head latches on %s through scan_head_clock: rising at %.1f to %.1f ps, %.1f ps ahead of the registers' mean at the slow corner" \
  [[lindex $head_best 0] getName] $earliest $latest $lead]
set_dont_touch [get_cells scan_head_clock]

# port budgets now count from the mean arrival of the built tree
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# hold waits for the routed wires as sign-off extracts them (flow/top_hold.tcl):
# on this stage's estimates the repair put about 2,300 hold buffers on paths
# that sign-off's extraction of the routed top gives 140 to 230 ps of hold
# slack, and they cost the far slices' paths up to 190 ps of setup
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

write_db $results/4_1_cts.odb
source flow/report.tcl
source flow/clock_report.tcl
source flow/top_clock_report.tcl
