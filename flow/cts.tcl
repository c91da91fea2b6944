# clock trees of clk and ring_clk from their pins on the spine edge, then setup
# and hold repair against the built trees at both corners
source flow/load.tcl
set results $::env(RESULTS)
set_thread_count 4
read_db $results/3_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$estimate_signal_layer ne ""} {
  set_wire_rc -signal -layer $estimate_signal_layer
}

# port buffers stay through every repair
source $::env(PORT_BUFFERS)

# an input that meets logic or a clock gate gets a buffer at its pin, so that
# the top drives one known load; inputs into a register have that cell already
set block [ord::get_db_block]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT" || [$term getName] in {clk ring_clk}} continue
  set net [$term getNet]
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {!([$master isSequential] && ![string match ICG* [$master getName]]) && ![regexp {^(BUF|HB|INV)} [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} continue
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_master \
    -buffer_name port_buffer -net_name port_net \
    -location [list [ord::dbu_to_microns [$pin_box xMin]] $core_bottom]
  # setup repair would take a late load back onto the pin
  set_dont_touch [get_nets [$net getName]]
}
source flow/supplies.tcl
detailed_placement

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
source flow/supplies.tcl
if {[info exists scan_stitch] && $scan_stitch} {
  source flow/scan_reorder.tcl
}

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

repair_timing -setup
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_db $results/4_1_cts.odb
source flow/report.tcl
source flow/clock_report.tcl
