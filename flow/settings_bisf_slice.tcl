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
# bottom, top, left, right: keeps the rails and straps inside the outline
set core_margin {0.54 0.54 0.216 0.216}
# width and height from the first synthesis of the RTL: 6,760 um2 of cells and
# 7,310 um2 of macros at 53% and 1.3:1
set outline {185.814 143.1}

# spine pins
set spine_edge bottom
set pin_layers {M3 M5}
set pin_end_gap 1.0

# power grid
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set strap_width {0.12 0.288}
set strap_spacing {0.072 0.096}
set strap_pitch {5.4 5.4}
set strap_offset {0.3 0.513}
set supply_pin_layer M6

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains 8
set scan_balance 0.10

# placement
set place_density 0.65
set estimate_signal_layer ""
set place_corners {slow fast}
