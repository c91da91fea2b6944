# clock figures of the slices in a top stage, after those of the top's own
# registers: each slice's clock pin and the registers inside it by its view
source flow/slice_clock.tcl

set out [open $figures a]
foreach clock {clk ring_clk} {
  set top [dict create]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict set top $corner [::clock_arrival::mean $pins]
  }
  set arrivals [slice_clock_arrivals $clock]
  foreach corner [dict keys $corners] {
    set pins {}
    set inside {}
    dict for {slice by_corner} $arrivals {
      lassign [dict get $by_corner $corner] pin internal
      lappend pins $pin
      lappend inside [expr {$pin + $internal}]
    }
    set mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
    set line [format "%s stage=%s clock=%s corner=%s slice_pin_min_ps=%.1f slice_pin_max_ps=%.1f slice_pin_skew_ps=%.1f slice_insertion_mean_ps=%.1f slice_insertion_skew_ps=%.1f slice_after_top_ps=%.1f" \
      $design $stage $clock $corner [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
      [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] $mean \
      [expr {[tcl::mathfunc::max {*}$inside] - [tcl::mathfunc::min {*}$inside]}] [expr {$mean - [dict get $top $corner]}]]
    puts $line
    puts $out $line
  }
}
close $out
