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
  # the ring node moves words between the clocks by a request and acknowledge handshake with held data,
  # so a crossing is bounded to one core cycle and carries no hold relation
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  # the same handshake in the other direction
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  # asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram_32x46}]
# the SRAM views are typical only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay $sram_cells
# the SRAM views are typical only, so their delays carry 10%
set_timing_derate -late 1.10 -cell_delay $sram_cells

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
    # every collar connects its SRAM to the command bus
    set_case_analysis 1 [get_ports bist_sel]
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

# port budgets
# every slice port is registered next to its pin. of a 1000 ps core cycle the
# top takes 700 ps (its register, the spine wire, the row merge and buffers),
# so an input arrives 700 ps after the edge and an output is due 700 ps before
# the next one. the slice keeps 1000 - 700 - 30 (uncertainty) - about 30
# (setup or clock to output) = 240 ps, of which a registered port needs about
# 100 and the rest covers clock skew between the levels. ring ports take the
# top's 5 ns, and in scan shift every port takes the top's 4 ns. at a speed
# grade the slice keeps the same 300 ps and the top's side gives up the rest
# (609 ps at 909 ps), since the slice's side is a register and a buffer that
# no period shortens, while the top's side is planned again for the grade.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
if {$mode eq "shift"} {
  set core_budget 4000
  set ring_budget 4000
} else {
  set core_budget [expr {$core_period - 300}]
  set ring_budget 5000
}

# request and host read
set_input_delay {*}$core -max $core_budget [get_ports {req_valid req_beat req_addr* req_rqid* req_tag* req_mask* req_data*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_beat req_addr* req_rqid* req_tag* req_mask* req_data*}]
set_input_delay {*}$core -max $core_budget [get_ports {hrd_valid hrd_kind hrd_host* hrd_addr* hrd_tag*}]
set_input_delay {*}$core -min 0 [get_ports {hrd_valid hrd_kind hrd_host* hrd_addr* hrd_tag*}]
set_output_delay {*}$core -max $core_budget [get_ports {req_credit hrd_credit}]
set_output_delay {*}$core -min 0 [get_ports {req_credit hrd_credit}]

# responses
set_input_delay {*}$core -max $core_budget [get_ports {rsp_valid* rsp_opcode* rsp_host* rsp_tracker*}]
set_input_delay {*}$core -min 0 [get_ports {rsp_valid* rsp_opcode* rsp_host* rsp_tracker*}]

# commit, snoop and completion buses
set_input_delay {*}$core -max $core_budget [get_ports {cmt_grant snp_grant cpl_grant}]
set_input_delay {*}$core -min 0 [get_ports {cmt_grant snp_grant cpl_grant}]
set_output_delay {*}$core -max $core_budget [get_ports {cmt_req cmt_valid cmt_beat cmt_addr* cmt_mask* cmt_data*}]
set_output_delay {*}$core -min 0 [get_ports {cmt_req cmt_valid cmt_beat cmt_addr* cmt_mask* cmt_data*}]
set_output_delay {*}$core -max $core_budget [get_ports {snp_req snp_valid snp_opcode snp_hosts* snp_addr* snp_tracker*}]
set_output_delay {*}$core -min 0 [get_ports {snp_req snp_valid snp_opcode snp_hosts* snp_addr* snp_tracker*}]
set_output_delay {*}$core -max $core_budget [get_ports {cpl_req cpl_valid cpl_kind cpl_id* cpl_tag*}]
set_output_delay {*}$core -min 0 [get_ports {cpl_req cpl_valid cpl_kind cpl_id* cpl_tag*}]

# memory test and initialization
set_input_delay {*}$core -max $core_budget [get_ports {bist_hold init_req bist_sel bist_en bist_we bist_addr* bist_bg bist_data bist_cmp bist_clear}]
set_input_delay {*}$core -min 0 [get_ports {bist_hold init_req bist_sel bist_en bist_we bist_addr* bist_bg bist_data bist_cmp bist_clear}]
set_output_delay {*}$core -max $core_budget [get_ports {idle init_done}]
set_output_delay {*}$core -min 0 [get_ports {idle init_done}]

# core reset and test controls
set_input_delay {*}$core -max $core_budget [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en test_mode scan_in*}]
set_output_delay {*}$core -max $core_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# register ring
set_input_delay {*}$ring -max $ring_budget [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max $ring_budget [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]
