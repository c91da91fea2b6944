# clock figures of a stage behind the tree: spread and mean of the register
# clock arrivals at each corner, and the farthest port register from the mean
source /opt/signoff/sdc.tcl
# port registers: the registers that a data port reaches through buffers alone
set port_registers {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ne "SIGNAL" || [$term getName] in {clk ring_clk scan_en test_mode}} continue
  set input [expr {[$term getIoType] eq "INPUT"}]
  set nets [list [$term getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          dict set port_registers [$inst getName] 1
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach other [$inst getITerms] {
            if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
}

set out [open $figures a]
foreach clock {clk ring_clk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set port_offset 0.0
    dict for {pin time} $pins {
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        set port_offset [expr {max($port_offset, abs($time - $mean))}]
      }
    }
    set line [format "%s stage=%s clock=%s corner=%s sinks=%d insertion_mean_ps=%.1f insertion_min_ps=%.1f insertion_max_ps=%.1f skew_ps=%.1f port_register_offset_ps=%.1f" \
      $design $stage $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $port_offset]
    puts $line
    puts $out $line
  }
}
close $out
