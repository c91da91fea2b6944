# one mode (SDC_MODE) and one corner (FLAT_CORNER) a session. FLAT_STEP is
# reference, for the top alone, or flat, for both levels
set corner $::env(FLAT_CORNER)
if {$corner ni {SS FF TT}} {
  error "FLAT_CORNER is $corner, expected SS, FF or TT"
}
set mode $::env(SDC_MODE)
set step $::env(FLAT_STEP)
set out $::env(FLAT_OUT)
set name ${mode}_$corner
file mkdir $out
set started [clock seconds]
proc elapsed {what} {
  puts "flat timing: $what after [expr {[clock seconds] - $::started}] s"
}
set_thread_count $::env(FLAT_THREADS)

# each level as its sign-off run wrote it: the layout netlist and the
# parasitics of this corner
set top_netlist $::env(FLAT_TOP)/layout/final.v
set top_spef $::env(FLAT_TOP)/parasitics/$corner.spef
set slice_netlist $::env(FLAT_SLICE)/layout/final.v
set slice_spef $::env(FLAT_SLICE)/parasitics/$corner.spef
set views $::env(FLAT_SLICE_VIEWS)
set role [dict get {SS slow FF fast TT typical} $corner]
if {$step eq "reference"} {
  set inputs [list $top_netlist $top_spef $views/bisf_slice.lef $views/bisf_slice_$role.lib $::env(SDC)]
} else {
  set inputs [list $top_netlist $top_spef $slice_netlist $slice_spef $::env(SDC)]
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    error "flat timing input $file is missing or empty"
  }
}

# kit and SRAM libraries of the corner. the sequential cells are read as
# sign-off prepared them, without the conditions on the falling arcs of the
# clock gates: the kit's conditions stop the clock at every gate in shift
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_libs {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
# sign-off prepares the sequential cells of the thresholds that a level uses,
# so a speed grade's SLVT flops come from there and the 1.0 GHz design has none; the
# grade swaps no clock gate, so the kit's own SLVT views serve otherwise
foreach vt {RVT LVT SLVT} {
  dict for {group release} $kit_libs {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
  set sequential $::env(FLAT_KIT)$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {![file isfile $sequential] && $vt eq "SLVT"} {
    set sequential $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  if {![file isfile $sequential]} {
    error "flat timing input $sequential is missing"
  }
  read_liberty $sequential
}
set sram_masters {fakeram_256x64 fakeram7_64x256 fakeram_32x46}
foreach master $sram_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# reference registers of the port budgets: the top alone with the slice's
# views, as its sign-off times it. the views' abstract marks the slices as
# blocks, which at_mean_arrival then leaves out of the clock's registers
if {$step eq "reference"} {
  foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
      asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_SRAM_1x_220121a fakeram_256x64 fakeram7_64x256 fakeram_32x46} {
    read_lef $platform/lef/$lef.lef
  }
  read_lef $views/bisf_slice.lef
  read_liberty $views/bisf_slice_$role.lib
  read_verilog $top_netlist
  link_design bisf_top
  read_spef $top_spef
  array unset ::env PORT_REFERENCE_*
  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  set pins {}
  foreach {clock words} [list clk $core ring_clk $ring] {
    if {[lsearch -exact $words -reference_pin] < 0} {
      error "the SDC took no reference register for $clock: $words"
    }
    dict set pins $clock [get_full_name [lindex $words end]]
  }

  # sign-off's own choice, where its timing of this mode and corner is at hand
  set effective $::env(FLAT_TOP)/timing/$mode/$corner/effective.sdc
  if {[file isfile $effective]} {
    set chosen {}
    set file [open $effective]
    foreach text [split [read $file] \n] {
      if {[regexp {get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{([^\}]*)\}\]} $text -> clock pin]} {
        dict set chosen $clock $pin
      }
    }
    close $file
    dict for {clock pin} $pins {
      if {![dict exists $chosen $clock] || [dict get $chosen $clock] ne $pin} {
        error "reference register of $clock: $pin here, [dict get [dict merge [list $clock none] $chosen] $clock] in $effective"
      }
      puts "flat timing: reference of $clock is sign-off's, $pin"
    }
  }
  set file [open $out/$name.reference w]
  dict for {clock pin} $pins {
    puts $file "$clock $pin"
  }
  close $file
  elapsed "references written"
  exit
}

# both levels, linked with the slice hierarchy kept so that each slice's
# parasitics can be read under its instance
file delete $out/$name.figures
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier bisf_top
set slices [get_cells -filter "ref_name == bisf_slice" *]
if {![llength $slices]} {
  error "no instance of bisf_slice in $top_netlist"
}
set slice_names [lmap slice $slices { get_full_name $slice }]
foreach clock {CLK RING_CLK} {
  if {![info exists ::env(PORT_REFERENCE_$clock)] || [llength [get_pins -quiet $::env(PORT_REFERENCE_$clock)]] != 1} {
    error "PORT_REFERENCE_$clock names no pin of the flat netlist"
  }
}

proc level {name} {
  set head [lindex [split $name /] 0]
  expr {$head in $::slice_names ? $head : "top"}
}

read_spef $top_spef
foreach slice $slice_names {
  read_spef -path $slice $slice_spef
}
elapsed "parasitics read"

# constraints of the mode, with the port budgets counted from the registers
# that the top alone takes. the tree is not declared built, so
# at_mean_arrival measures no arrivals, which the given registers replace
read_sdc $::env(SDC)
foreach {clock words} [list CLK $core RING_CLK $ring] {
  if {[get_full_name [lindex $words end]] ne $::env(PORT_REFERENCE_$clock)} {
    error "the SDC did not count its budgets from $::env(PORT_REFERENCE_$clock)"
  }
}
set_propagated_clock [all_clocks]
# the SRAM views are typical only. the slice's constraints give their delays
# 10%, and the top's leave it out because the top holds no SRAM of its own
set sram_cells [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# annotation: every driver with a load must have parasitics. a driver with
# no load, such as the unused carry of an adder, has no wire to extract, and
# one left open has no net at all
proc loaded {pin} {
  set found 0
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    set direction [sta::pin_direction $other]
    if {[$other is_top_level_port] ? $direction eq "output" : [$other is_leaf] && $direction in {input bidirect}} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing [dict create top 0]
set nets [dict create top 0]
foreach slice $slice_names {
  dict set missing $slice 0
  dict set nets $slice 0
}
set listing [open $out/$name.unannotated w]
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq "" || [string match Found* $line]} continue
  set pin [get_pins -quiet $line]
  if {![llength $pin]} {
    error "unparsed line of the annotation report: $line"
  }
  if {[loaded $pin]} {
    dict incr missing [level $line]
    puts $listing $line
  }
}
close $listing
foreach net [get_nets -hierarchical *] {
  dict incr nets [level [get_full_name $net]]
}
set worst_share 0.0
dict for {part count} $missing {
  set share [expr {100.0 * $count / max(1, [dict get $nets $part])}]
  set worst_share [expr {max($worst_share, $share)}]
  if {$share > $::env(FLAT_UNANNOTATED_MAX_PCT)} {
    error [format "annotation: %d of the %d nets of %s without parasitics (%.1f%%)" $count [dict get $nets $part] $part $share]
  }
}
elapsed "annotation checked"

# the modes reach into the slices only through the top's case analysis, so
# the slice inputs that it holds are listed
set held {}
foreach pin [get_pins -of_objects $slices -filter "direction == input"] {
  set net [get_nets -quiet [get_full_name $pin]]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    set value [sta::pin_sim_logic_value [lindex $loads 0]]
    if {$value in {0 1}} {
      lappend held "[get_full_name $pin]=$value"
    }
  }
}

# figures in ns
proc ns {time} {
  if {abs($time) > 1e20} {
    return none
  }
  set text [format %.3f [expr {$time * 1e9}]]
  if {$text eq "-0.000"} {
    return 0.000
  }
  return $text
}

proc user_ns {time} {
  ns [sta::time_ui_sta $time]
}

proc worst {side args} {
  lindex [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack] 0
}

set line [format "bisf_top flat mode=%s corner=%s" $mode $corner]
foreach {side check} {max setup min hold} {
  append line [format " %s_wns_ns=%s %s_tns_ns=%s %s_violations=%d" \
    $check [user_ns [worst_slack -$side]] $check [user_ns [total_negative_slack -$side]] \
    $check [sta::endpoint_violation_count $side]]
}
elapsed "timed"

# clock arrival at the registers of each level, midway between early and
# late; the SRAMs are no sinks of the trees
set arrivals {}
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} continue
    set part [expr {[level [get_full_name $pin]] eq "top" ? "top" : "slices"}]
    set time [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    dict lappend arrivals "[get_name $clock] $part" $time
  }
}

# header of the report
set report $out/$name.rpt
set file [open $report w]
puts $file "flat timing of bisf_top, mode $mode, corner $corner"
puts $file "top: $top_netlist, $top_spef"
puts $file "slice: $slice_netlist, $slice_spef, read under [join $slice_names {, }]"
puts $file "constraints: $::env(SDC)"
puts $file "port budgets from $::env(PORT_REFERENCE_CLK) (clk) and $::env(PORT_REFERENCE_RING_CLK) (ring_clk)"
puts $file "\nloaded drivers without parasitics, against nets:"
dict for {part count} $missing {
  puts $file [format "  %-10s %6d of %7d nets" $part $count [dict get $nets $part]]
}
puts $file "\nslice inputs held by case analysis: [llength $held]"
foreach pin $held {
  if {[level $pin] eq [lindex $slice_names 0]} {
    puts $file "  $pin"
  }
}
puts $file "\nmean clock arrival at the registers:"
dict for {key times} $arrivals {
  puts $file [format "  %-16s %6d registers %7.1f ps" $key [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
close $file

# five worst paths of each check
set fields {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
foreach {side check} {max setup min hold} {
  set ends [lrange [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4]
  set file [open $report a]
  puts $file "\n\nfive worst $check paths"
  foreach end $ends {
    puts $file [format "  %9s ns  %s -> %s" [ns [$end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  close $file
  foreach end $ends {
    report_checks -path_delay $side -from [get_property $end startpoint] -to [get_property $end endpoint] {*}$fields >> $report
  }
}
elapsed "worst paths reported"

# worst paths by kind. a path between registers of both levels crosses the
# slice boundary wherever it runs, so registers bound the search: two lists
# of boundary pins in a row would miss the nets that join two slices directly.
# inside a slice means between registers of one slice
set top_registers {}
set slice_registers {}
set own_registers {}
foreach cell [all_registers -cells] {
  set part [level [get_full_name $cell]]
  if {$part eq "top"} {
    lappend top_registers $cell
  } else {
    lappend slice_registers $cell
    dict lappend own_registers $part $cell
  }
}
set registers [concat $top_registers $slice_registers]
set inside {}
dict for {slice cells} $own_registers {
  lappend inside [list -from $cells -to $cells]
}
set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
set kinds [list \
  registers [list [list -from $registers -to $registers]] \
  inside_slice $inside \
  top_to_slice [list [list -from [concat [all_inputs] $top_registers] -to $slice_registers]] \
  slice_to_top [list [list -from $slice_registers -to [concat [all_outputs] $top_registers]]] \
  slice_to_slice [list [list -from $slice_registers -through $slice_outputs -to $slice_registers]] \
  ports [list [list -from [all_inputs]] [list -to [all_outputs]]]]
dict for {kind searches} $kinds {
  foreach {side check} {max setup min hold} {
    set found ""
    foreach search $searches {
      set end [worst $side {*}$search]
      if {$end ne "" && ($found eq "" || [$end slack] < [$found slack])} {
        set found $end
      }
    }
    set file [open $report a]
    puts $file "\n\nworst $check path, [string map {_ " "} $kind]"
    if {$found eq ""} {
      puts $file "  none"
      close $file
      append line " ${kind}_${check}_ns=none"
      continue
    }
    puts $file [format "  %9s ns  %s -> %s" [ns [$found slack]] \
      [get_full_name [get_property $found startpoint]] [get_full_name [get_property $found endpoint]]]
    close $file
    report_checks -path_delay $side -from [get_property $found startpoint] -to [get_property $found endpoint] {*}$fields >> $report
    append line " ${kind}_${check}_ns=[ns [$found slack]]"
  }
  elapsed "$kind searched"
}

# the figures are written last, so that a session that stops early leaves none
set unannotated_slices 0
foreach slice $slice_names {
  incr unannotated_slices [dict get $missing $slice]
}
append line [format " slices=%d slice_inputs_held=%d unannotated_top=%d unannotated_slices=%d unannotated_worst_pct=%.3f" \
  [llength $slice_names] [llength $held] [dict get $missing top] $unannotated_slices $worst_share]
puts $line
set file [open $out/$name.figures w]
puts $file $line
close $file
