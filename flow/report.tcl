# figures of a stage at both corners; STAGE names it in the run table
set stage $::env(STAGE)
set report $results/$stage.rpt
set figures $results/$stage.figures

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match TAPCELL* [$master getName]] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set line [format "%s stage=%s wns_ns=%.3f tns_ns=%.3f hold_ns=%.3f cells=%d cell_area_um2=%.1f utilization_pct=%.1f" \
  $design $stage [expr {[worst_slack -max] / 1000.0}] [expr {[total_negative_slack -max] / 1000.0}] \
  [expr {[worst_slack -min] / 1000.0}] $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $die_area}]]
puts $line
set out [open $figures w]
puts $out $line
close $out
