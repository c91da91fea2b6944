# slice outline against its targets; OUTLINE_DB is the floorplan database with
# its pins, or a DEF
set input $::env(OUTLINE_DB)
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
lassign $::env(OUTLINE_ASPECT) aspect_low aspect_high
lassign $::env(OUTLINE_UTILIZATION) utilization_low utilization_high

set_thread_count 2

set results {}
proc report {key ok detail} {
  global results
  lappend results [list $key $ok $detail]
}

if {![file readable $input]} {
  puts "FAIL outline_input: $input can't be read"
  exit 1
}
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
    read_lef $lef
  }
  foreach master {fakeram_256x64 fakeram7_64x256 fakeram_32x46} {
    read_lef $platform/lef/$master.lef
  }
  read_def $input
}
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$width <= 0 || $height <= 0 || $core_area <= 0} {
  puts "FAIL outline_input: $input has no outline or no rows"
  exit 1
}
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um" $width $height [um [$core dx]] [um [$core dy]]]

# aspect ratio, long over short edge
set aspect [expr {max($width, $height) / min($width, $height)}]
report outline_aspect [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
  [format "%.3f:1, accepted %.2f to %.2f" $aspect $aspect_low $aspect_high]

# spine edge: the one edge that holds every signal pin
set edges {}
set unplaced 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {SIGNAL CLOCK}} continue
  set pins [$term getBPins]
  if {![llength $pins]} {
    incr unplaced
    continue
  }
  set box [$term getBBox]
  set edge ""
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  dict incr edges $edge
}
set lengths [dict create south $width north $width west $height east $height]
if {$unplaced || [dict size $edges] != 1 || [dict exists $edges inside]} {
  report outline_spine_edge 0 "signal pins by edge: $edges, without a pin: $unplaced; the spine edge must hold them all"
} else {
  set edge [lindex [dict keys $edges] 0]
  set length [dict get $lengths $edge]
  set other [expr {$edge in {south north} ? $height : $width}]
  report outline_spine_edge [expr {$length >= $other}] \
    [format "%d signal pins on the %s edge, %.3f um long against %.3f um" [dict get $edges $edge] $edge $length $other]
}

# starting utilization: the synthesized cells and the macros over the core;
# taps, end caps and fillers are left out
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} \
      && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report outline_utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f%% of the core (%d cells %.1f um2, macros %.1f um2, core %.1f um2; %.1f%% of the outline), accepted %.1f%% to %.1f%%" \
    $utilization $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
    $utilization_low $utilization_high]

# verdict, with signoff/pending rows for the known misses
set pending {}
if {[file readable $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(outline_\w+)\s} $line -> key]} {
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
