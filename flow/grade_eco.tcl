# threshold swap on a routed and filled level at the grade's period, on
# sign-off's extraction of its wires (RCX_SPEF). a cell changes only to its
# SLVT twin, of the same footprint, so placement, fill and routing stay as
# they are. each session has one corner and one round, as sign-off times a
# fresh layout: with two corners, or after swaps, the port budgets counted
# from another register than sign-off's and read the top's ports 20 ps off.
# GRADE_ECO_STEP setup runs at SS, on ECO_IN in round 1 and on the last
# round's database after it, and keeps the swaps in SWAP_LIST; hold runs at
# FF in the mode of SDC_MODE; final times setup and hold at SS and writes the
# grade's final database, netlist and DEF
source flow/load.tcl
set results $::env(RESULTS)
set step $::env(GRADE_ECO_STEP)
set corner [lindex [dict keys $corners] 0]
set_thread_count 8
set first [expr {$step eq "setup" && $::env(GRADE_ECO_ROUND) == 1}]
if {$first} {
  read_db $::env(ECO_IN)
  # the database holds the masters of release 1.0's thresholds only
  read_lef [glob $platform/lef/asap7sc7p5t_28_SL_1x_*.lef]
} elseif {$step eq "setup" || ($step eq "hold" && ![file exists $results/grade_hold.odb])} {
  read_db $results/grade_setup.odb
} else {
  read_db $results/grade_hold.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(RCX_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc swap_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells $name] $master
  $inst setDoNotTouch $kept
}

# the masters of every cell before the step, to tell the swaps
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set original [dict create]
if {!$first} {
  set list [open $::env(SWAP_LIST)]
  while {[gets $list line] >= 0} {
    lassign [split $line \t] name master
    dict set original $name $master
  }
  close $list
}

if {$step eq "setup"} {
  if {$corner ne "slow"} {
    error "the setup step runs at SS, not $corner"
  }

  # the slice's outputs first: every data cell on the worst path of each
  # output within grade_output_margin of its budget, since the top reads
  # their real delay
  if {$grade_output_margin > $grade_setup_margin} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -slack_max $grade_output_margin] {
      foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        if {$inst eq "NULL"} continue
        set master [get_property $inst ref_name]
        if {[string match DLL* $master] || [string match DHL* $master] || [string match ICG* $master]} continue
        if {[regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL twin]} {
          dict set cells [get_full_name $inst] $twin
        }
      }
    }
    dict for {name twin} $cells {
      swap_master $name $twin
    }
    puts "output paths: [dict size $cells] cells to SLVT"
  }

  # then the resizer's threshold moves alone, on every endpoint. the SLVT
  # views came after the database was linked, which leaves them all dont_use,
  # and the spine's repeaters and taps are dont_touch against the repairs;
  # both marks are lifted for the repair, which moves no cell, and the flow's
  # own dont_use list is set again (the resizer took INVxp33 for INVx1)
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend touched $inst
      $inst setDoNotTouch 0
    }
  }
  repair_timing -setup -sequence vt_swap -skip_last_gasp -setup_margin $grade_setup_margin
  foreach inst $touched {
    $inst setDoNotTouch 1
  }
}

# what the step swapped, against the masters before it; the resizer also
# takes RVT cells to LVT
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [dict get $before $name] ne $master && ![dict exists $original $name]} {
    # a cell of another size and footprint name with the same outline can have
    # its pins elsewhere, which the routed wires would miss: such a change
    # becomes the old cell's SLVT twin
    set stem [regsub {_ASAP7_75t_(R|L|SL)$} [dict get $before $name] {}]
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $master {}] ne $stem} {
      puts "$name: $master taken back for ${stem}_ASAP7_75t_SL"
      swap_master $name ${stem}_ASAP7_75t_SL
    }
    dict set original $name [dict get $before $name]
  }
}
if {$step eq "setup"} {
  puts "round $::env(GRADE_ECO_ROUND): [dict size $original] cells swapped in all"
}

# hold paths that keep less than grade_hold_margin get their swapped cells
# back one at a time, each round the one with the most setup slack through
# it, until every path keeps the margin. the cell nearest the start had been
# taken first: on the top it was often a port's buffer, shared with the port's
# long paths, which then missed setup again. at FF the setup slack of the
# corner stands for the one at SS
set restored {}
for {set round 1} {$round <= 20} {incr round} {
  set back {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $grade_hold_margin] {
    set best ""
    set best_slack -1e30
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_property $pin direction] ne "output"} continue
      set name [get_full_name $inst]
      if {![dict exists $original $name] || $name in $restored} continue
      set setup [get_property $pin slack_max]
      if {$setup > $best_slack} {
        set best $name
        set best_slack $setup
      }
    }
    if {$best ne ""} {
      dict set back $best 1
    }
  }
  if {[dict size $back] == 0} break
  foreach name [dict keys $back] {
    swap_master $name [dict get $original $name]
    lappend restored $name
  }
}
puts "swapped cells restored for hold at $corner: [llength $restored]"
foreach name $restored {
  dict unset original $name
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set list [open $::env(SWAP_LIST) w]
dict for {name master} $original {
  puts $list "$name\t$master"
}
close $list
set slvt [llength [lmap {name master} $original {expr {[string match *_SL [get_property [get_cells $name] ref_name]] ? 1 : [continue]}}]]
puts "cells swapped after the $step step: [dict size $original], $slvt of them to SLVT"
switch $step {
  setup {
    write_db $results/grade_setup.odb
  }
  hold {
    write_db $results/grade_hold.odb
  }
  final {
    if {$corner ne "slow"} {
      error "the final step runs at SS, not $corner"
    }
    set worst [sta::worst_slack_cmd max]
    if {$worst < 0} {
      error [format "setup at SS is %.1f ps after the hold steps" [expr {$worst * 1e12}]]
    }
    write_db $results/6_final.odb
    write_def $results/final.def
    write_verilog $results/final.v
  }
  default {
    error "GRADE_ECO_STEP is $step, expected setup, hold or final"
  }
}
