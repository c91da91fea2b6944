# libraries
set vts {RVT LVT}
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram_32x46}

# floorplan
set util_start 0.53
set aspect 1.3
set util_placed_range {0.50 0.62}
set way_master fakeram_256x64
set payload_master fakeram7_64x256
set tracker_master fakeram_32x46
set way_channel 7.0
set way_pair_gap 1.5
set way_end_gap 1.0
set macro_halo 0.54
# bottom, top, left, right: keeps the rails and straps inside the outline. the
# bottom margin of 2.16 um is eight rows and 45 M4 tracks, so the payload SRAM
# on the spine edge has its pins on the tracks
set core_margin {2.16 0.54 0.216 0.216}
# width and height from the first synthesis of the RTL: 6,760 um2 of cells and
# 7,310 um2 of macros at 53% and 1.3:1
set outline {185.814 143.1}

# spine pins
set spine_edge bottom
set pin_layers {M3 M5}
set pin_end_gap 1.0

# power grid
# the M5 straps stand 2.7 um apart, so that no rail runs more than about
# 2.7 um to a strap, also beside the macros, where the straps over a macro
# reach no rail; at 5.4 um the slice's own drop was 1.04%, twice its share
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set strap_width {0.12 0.288}
set strap_spacing {0.072 0.096}
set strap_pitch {2.7 5.4}
set strap_offset {0.3 0.513}
set supply_pin_layer M6
# over the SRAMs the M5 straps are 0.216 um wide, the width of the kit's wide
# via to M4, so that each supply bar meets a strap in two bar cuts instead of
# two single cuts. the tracker SRAMs draw about eight times the current per um2
# of the way SRAMs, and those single cuts gave half of their drop. the straps
# elsewhere stay 0.12 um wide, because the spine pins on M5 keep clear of them
set macro_strap_width 0.216

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set route_layer_adjustments {}
set route_hold_margin 5

# scan
set scan_chains 8
set scan_stitch 1
set scan_balance 0.10
set scan_port_clock clk
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_column_width 4.0
# stem and stage of a synchronizer's flops; the database keeps the escapes of
# the netlist's names
set scan_synchronizer {^(.*\.sync_q)\\?\[([0-9]+)\\?\]}

# placement
set place_density 0.65
set estimate_signal_layer ""
set place_corners {slow fast}

# clock tree
# low-Vt buffers keep the insertion delay short, and the skew bound keeps the
# port registers near the mean arrival that the port budgets count from
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 20
set cts_hold_margin 10
set port_buffer_master BUFx4_ASAP7_75t_R

# finishing
# rows of each threshold voltage take fillers of their own
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
