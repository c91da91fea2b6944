# libraries
set vts {RVT LVT}
set macro_masters {}
set slice_views $::env(SLICE_VIEWS)
set block_lefs [list $slice_views/bisf_slice.lef]
set block_libs [dict create slow $slice_views/bisf_slice_slow.lib fast $slice_views/bisf_slice_fast.lib \
  typical $slice_views/bisf_slice_typical.lib]

# floorplan
# the west band holds ingress, egress, arbiters and the BIST controller, about
# 2,400 um2 of cells with the port buffers, at 45% or less; the spine carries
# about 1,500 signals at 22 tracks per um on M4 and M6, which needs 68 um, and
# rows for the spine cells
set slice_master bisf_slice
set west_band 42.0
set spine_height 80.0
set slice_channel 10.0
set slice_halo 1.08
set core_margin {0.54 0.54 0.216 0.216}

# west edge pins, south to north; the core clock sits between the commit and
# write request groups, at the middle of the edge
set pin_layers {M4 M6}
set pin_end_gap 2.0
set west_order {
  scan_in* scan_out* scan_en test_mode
  ring_rst_n ring_clk ring_in_* ring_out_*
  hrd_* birsp_*
  cmt_*
  clk
  rst_n wreq_*
  bisnp_* cpl_*
}

# power grid
set rail_layers {M1 M2}
set supply_pin_layer M9

# scan
set scan_chains 8
set scan_balance 0.10
set scan_port_clock clk
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_column_width 4.0
set scan_synchronizer {^(.*\.sync_q)\\?\[([0-9]+)\\?\]}

# placement
set place_density 0.55
# the spine buses are planned on M6 (about 360 ps over 700 um at the slow
# corner), so the placement estimate takes M6 wires in place of the kit's mean
set estimate_signal_layer M6

# top grid straps: layer width spacing pitch offset. Two M9 straps of the
# deck's widest 4 um lie under each 16 um bump pad column, at its edges (VDD
# at x = 25 + 50 i um, VSS 25 um further east), so that a pad's current enters
# over its whole width; M8 takes its widest 2 um at a 6 um pitch for each rail,
# at the wide-metal spacing of 1 um, because the current of a slice's middle
# runs on M8 for up to 20 um to the nearest strap of its rail on M9
set top_straps {
  M5 0.12 0.072 10.8 2.0
  M6 0.288 0.096 21.6 5.0
  M7 0.544 0.256 10.8 1.0
  M8 2.0 1.0 6.0 2.0
  M9 4.0 21.0 50.0 18.784
  M9 4.0 21.0 50.0 30.784
}

# width and spacing of the M7 strap pair over each slice's middle line
set slice_middle_strap {0.544 0.256}

# slices and row merges after placement
# the tracks of M3 and M5 meet every 0.144 um, the grid of the slices' pins
set slice_grid 0.144
set pin_keepout 3.0
set merge_gate OR2x2_ASAP7_75t_R
set merge_buffer BUFx2_ASAP7_75t_R

# spine buses: a repeater in each slice column, about 196 um apart, and one
# between columns, so that no repeater drives more wire along the spine than
# the span below. the chains stand in three bands across the spine, on levels
# two rows apart, clear of the pin strips
set spine_repeater_master BUFx12f_ASAP7_75t_L
set spine_band_margin 5.0
set spine_level_pitch 0.54
set spine_min_span 100.0
set spine_repeater_span 110.0
# the buffer at each column that drives its two slice pins
set spine_tap_master BUFx6f_ASAP7_75t_L
set spine_excluded_pins {clk ring_clk test_mode scan_in*}
# scan_en also loads the top's own scan flops, whose tree stays
set spine_split_pins {scan_en}

# clock tree
# the trunk's buffers stand at most 150 um apart along the spine and in each
# leg of its split over the columns. at the slow corner a BUFx16f stage over
# 143 um of M6 took 57 ps, most of it the buffer's own; a split buffer that
# drove both 196 um legs took 80 ps and slowed the next stage to 133 ps
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
# the tree builder otherwise spends skew on timing: spine-20's tree left the
# read ingress 35 ps ahead of the write ingress entries at the fast corner
set cts_max_skew 20
set trunk_clocks {clk ring_clk}
set trunk_ports {test_mode}
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_span 150.0
# the top's register trees hang from the output of this trunk buffer, with a
# return leg to their roots, so that the levels share the trunk's first
# stages and trunk stages, not delay buffers, make up most of the balance:
# delay buffers scale with the corner and the trunk much less (each BUFx4f
# took 16 ps at SS and 9 at FF on the routed top)
set register_tree_tap repeater_2
# the delay chain's falling edges lag its rising ones by about 1 ps a stage
# with BUFx4f (3.4 with BUFx4), which the scan head latches, open on the low
# phase, see against the rising edge of the port registers
set clock_delay_buffer BUFx4f_ASAP7_75t_L
# the scan head latches hang on a net of the register tree whose rising edge
# leads the registers' mean by this much at SS (ps). they open on the falling
# edge, which sign-off's port skew check takes for them; on spine-10 it came
# 69 ps after the rising one at SS (29 stages of delay buffers and the tree),
# and the latches 87 ps after the registers' mean. an earlier closing edge
# also shortens the hold that scan_in needs in shift
set scan_head_clock_lead 45.0
set clock_balance_tolerance 12.0
# the tree leaves the top's registers this much ahead of the slices' (ps at
# the slow corner): the routed trees came out slower than their estimate,
# the top's more than the trunks, and the routed database's balance can add
# delay but not take it out
set clock_balance_reserve 20.0
set clock_delay_limit 24
set cts_hold_margin 10
set cts_slew_margin 60
# the port buffers take the budgets' first stage: an input's fans out to the
# address hash and the ingress entries (about 11 fF), where BUFx4 in RVT took
# 58 ps at SS on spine-10's placement estimate, about twice what BUFx6f in LVT
# takes
set port_buffer_master BUFx6f_ASAP7_75t_L

# routing
set signal_layers M2-M7
set clock_layers M6-M7
set route_layer_adjustments {}
set route_repair_rounds 2
set routed_hold_margin 5
# setup the routed ECO keeps in hand (ps) on sign-off's extraction: sign-off
# read spine-24's birsp_valid[3] port path 4.2 ps short where this stage's
# reading of the same extraction met it
set routed_setup_margin 10
# a register subtree whose every register arrives this much after the mean
# at SS on the routed wires takes its clock one level up (ps)
set clock_late_margin 10
set clock_eco_delay_limit 4
# slew the routed ECO keeps in hand (percent of the limit), and the ports
# that every mode holds constant (0 in func and bist, 1 in shift), whose
# nets the timer gives no slew
set routed_slew_margin 10
set mode_constant_ports {scan_en test_mode}

# finishing
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
