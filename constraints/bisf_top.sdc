# one file for the three modes: SDC_MODE is func, shift or bist
set mode $::env(SDC_MODE)
if {$mode ni {func shift bist}} {
  error "SDC_MODE is $mode, expected func, shift or bist"
}

# timing views are written without drivers
set with_drivers [expr {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)}]

# clocks
# the core clock's period in func and bist is 1000 ps, the specification's 1.0 GHz; a speed grade's
# sign-off configuration and build give CORE_PERIOD (909 ps for the 1.1 GHz grade)
if {$mode eq "shift"} {
  set core_period 10000
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 1000
}
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock crossings
if {$mode ne "shift"} {
  # the ring end and every slice's ring node move words between the clocks by a request and acknowledge
  # handshake with held data, so a crossing is bounded to one core cycle and carries no hold relation
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  # the same handshake in the other direction
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  # asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
} else {
  # in shift scan_en holds SE at 1 on every scan flop, so no D pin takes data, while the kit's scan flop
  # checks hold at D all the same; ring_clk reaches the slices 100 to 130 ps after clk, which flat timing
  # of spine-24 showed as 152 hold misses at FF on those D pins inside the slices
  set ring_scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" [all_registers -clock ring_clk -edge_triggered -cells]]
  if {[llength $ring_scan_flops]} {
    set_false_path -hold -from [get_clocks clk] -to [get_pins -of_objects $ring_scan_flops -filter "lib_pin_name == D"]
  }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# modes
switch $mode {
  func {
    # functional operation; the collar select stays free so that both legs of every SRAM input mux are timed
    set_case_analysis 0 [get_ports scan_en]
    # no test mode in functional operation
    set_case_analysis 0 [get_ports test_mode]
  }
  bist {
    # memory test runs with scan off
    set_case_analysis 0 [get_ports scan_en]
    # memory test runs outside test mode
    set_case_analysis 0 [get_ports test_mode]
    # the controller's select register holds 1 for the whole run and drives its complement on QN
    set_case_analysis 0 [get_pins {u_bist.bist_sel_q*/QN}]
  }
  shift {
    # scan shift through every chain
    set_case_analysis 1 [get_ports scan_en]
    # scan shift through every chain
    set_case_analysis 1 [get_ports test_mode]
  }
}

# drivers and loads
if {$with_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets, outside the west edge
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
# flat timing across both levels counts the budgets from the register that the top alone chose, because
# there the slices' registers outnumber the top's and would set the reference
if {[info exists ::env(PORT_REFERENCE_CLK)]} {
  set core [list -clock clk -reference_pin [get_pins $::env(PORT_REFERENCE_CLK)]]
  set ring [list -clock ring_clk -reference_pin [get_pins $::env(PORT_REFERENCE_RING_CLK)]]
}
if {$mode eq "shift"} {
  set budgets {write 4000 commit 4000 snoop 4000 response 4000 host_read 4000 completion 4000 ring 4000 control 4000}
} else {
  set budgets {write 500 commit 450 snoop 400 response 400 host_read 400 completion 450 ring 5000 control 500}
}

# write requests
set_input_delay {*}$core -max [dict get $budgets write] [get_ports {wreq_valid wreq_beat wreq_addr* wreq_rqid* wreq_tag* wreq_mask* wreq_data*}]
set_input_delay {*}$core -min 0 [get_ports {wreq_valid wreq_beat wreq_addr* wreq_rqid* wreq_tag* wreq_mask* wreq_data*}]
set_output_delay {*}$core -max [dict get $budgets write] [get_ports wreq_credit]
set_output_delay {*}$core -min 0 [get_ports wreq_credit]

# commits to the memory port
set_output_delay {*}$core -max [dict get $budgets commit] [get_ports {cmt_valid cmt_beat cmt_addr* cmt_mask* cmt_data*}]
set_output_delay {*}$core -min 0 [get_ports {cmt_valid cmt_beat cmt_addr* cmt_mask* cmt_data*}]
set_input_delay {*}$core -max [dict get $budgets commit] [get_ports cmt_credit]
set_input_delay {*}$core -min 0 [get_ports cmt_credit]

# snoops
set_output_delay {*}$core -max [dict get $budgets snoop] [get_ports {bisnp_valid bisnp_opcode bisnp_hosts* bisnp_addr* bisnp_bitag*}]
set_output_delay {*}$core -min 0 [get_ports {bisnp_valid bisnp_opcode bisnp_hosts* bisnp_addr* bisnp_bitag*}]
set_input_delay {*}$core -max [dict get $budgets snoop] [get_ports bisnp_credit]
set_input_delay {*}$core -min 0 [get_ports bisnp_credit]

# snoop responses
set_input_delay {*}$core -max [dict get $budgets response] [get_ports {birsp_valid* birsp_opcode* birsp_host* birsp_bitag*}]
set_input_delay {*}$core -min 0 [get_ports {birsp_valid* birsp_opcode* birsp_host* birsp_bitag*}]
set_output_delay {*}$core -max [dict get $budgets response] [get_ports birsp_credit*]
set_output_delay {*}$core -min 0 [get_ports birsp_credit*]

# host reads
set_input_delay {*}$core -max [dict get $budgets host_read] [get_ports {hrd_valid hrd_kind hrd_host* hrd_addr* hrd_tag*}]
set_input_delay {*}$core -min 0 [get_ports {hrd_valid hrd_kind hrd_host* hrd_addr* hrd_tag*}]
set_output_delay {*}$core -max [dict get $budgets host_read] [get_ports hrd_credit]
set_output_delay {*}$core -min 0 [get_ports hrd_credit]

# completions
set_output_delay {*}$core -max [dict get $budgets completion] [get_ports {cpl_valid* cpl_kind* cpl_id* cpl_tag*}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid* cpl_kind* cpl_id* cpl_tag*}]
set_input_delay {*}$core -max [dict get $budgets completion] [get_ports cpl_credit*]
set_input_delay {*}$core -min 0 [get_ports cpl_credit*]

# register ring
set_input_delay {*}$ring -max [dict get $budgets ring] [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max [dict get $budgets ring] [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# resets and test controls
set_input_delay {*}$core -max [dict get $budgets control] [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in*}]
if {$mode eq "shift"} {
  set core_reset $core
  set ring_reset $ring
} else {
  # outside shift the resets are asynchronous inputs, bounded below with clock latency left out, so
  # their delays count from the clock edge and not from the tree's mean arrival
  set core_reset [list -clock clk]
  set ring_reset [list -clock ring_clk]
}
set_input_delay {*}$core_reset -max [dict get $budgets control] [get_ports rst_n]
set_input_delay {*}$core_reset -min 0 [get_ports rst_n]
set_input_delay {*}$ring_reset -max [dict get $budgets control] [get_ports ring_rst_n]
set_input_delay {*}$ring_reset -min 0 [get_ports ring_rst_n]
set_output_delay {*}$core -max [dict get $budgets control] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set scan_heads [get_cells -quiet scan_head_*]
if {$mode ne "shift" && [llength $scan_heads]} {
  # once the chains are stitched, scan_in reaches only the scan head latches and, through them, the SI pins
  # of the chains' first flops, which pass no data while scan_en is held at 0: the equivalence check proves
  # the routed netlist equal to the RTL, which has no scan, with scan_en at 0. the head latches pass on the
  # port's late arrival, so outside shift their setup is left out and their hold kept
  set_false_path -setup -from [get_ports scan_in*]
  # each hop of a chain into a slice, from the top's segment or the slice before, ends on the slice's
  # scan_in, which the slice's own equivalence check leaves free with scan_en at 0: no output of the
  # slice but scan_out depends on it outside shift. a slice view written at 909 ps gives scan_in[2] to
  # scan_in[7] 602.7 ps of setup against clk at SS, the head latch's opening edge, where one written at
  # 1000 ps gives 148.2 ps against its closing edge, and the hops then read up to 250 ps short in func.
  # with SCAN_HOP_CYCLES 2, which a speed grade's build and sign-off set, they get a second cycle, with
  # hold on the first edge; the hops that cross to ring_clk keep their one-cycle bound, which wins over a
  # multicycle, and a false path ending on these pins matched no path. the 1.0 GHz slice views, written
  # at 1000 ps, meet the hops in one cycle, and the 1.0 GHz build and sign-off keep that tighter bound: the
  # second cycle changed the top's first repair after the tree, and a build of release 1.0 from a clean
  # checkout then grew another top of 39,281 cells in place of 37,341
  if {[info exists ::env(SCAN_HOP_CYCLES)] && $::env(SCAN_HOP_CYCLES) == 2} {
    set_multicycle_path 2 -setup -from [get_clocks clk] -to [get_pins u_slice_*/scan_in*]
    set_multicycle_path 1 -hold -from [get_clocks clk] -to [get_pins u_slice_*/scan_in*]
  } elseif {[info exists ::env(SCAN_HOP_CYCLES)] && $::env(SCAN_HOP_CYCLES) != 1} {
    error "SCAN_HOP_CYCLES is $::env(SCAN_HOP_CYCLES), expected 1 or 2"
  }
}

# asynchronous resets
if {$mode ne "shift"} {
  set synchronizers [get_pins {u_reset.*reset_q*/RESETN}]
  # both resets assert asynchronously at their synchronizers and release through two stages, so the path
  # to a synchronizer is bounded to one core cycle
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $synchronizers
  # an asynchronous assert has no removal relation
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $synchronizers
  # an assert also drops the synchronizer outputs at once, so the stage registers behind them take it
  # at any point of the cycle; the path is bounded to one core cycle like the one above
  set stages [get_pins {u_reset.core_stage_q*/D u_reset.ring_stage_q*/D}]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $stages
  # the asynchronous assert has no hold relation
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $stages
  # test_mode 0 closes the synchronizers' scan bypass, so a reset reaches the credit and ring outputs only
  # by the asynchronous clear of its synchronizer, which has no cycle to meet
  set_false_path -from [get_ports {rst_n ring_rst_n}] -to [all_outputs]
}
