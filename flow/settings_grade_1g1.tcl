# the 1.1 GHz grade: release 1.0's flow and layouts, then a threshold swap on
# the routed database at the grade's period (flow/grade_eco.tcl). SLVT cells
# have the footprints of their LVT and RVT twins, so a swap moves no cell and
# no wire
set vts {RVT LVT SLVT}
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# setup that the swap keeps in hand at SS on sign-off's extraction (ps)
set grade_setup_margin 10

# setup that the slice's outputs keep in hand at their budgets (ps). the top
# reads the slice's real output delay, and a slice's scan_out runs the spine
# to the west edge: with the top's own cells swapped, release 1.0's slices
# left the top's scan_out[7] 42.4 ps short in the layout tool's reading,
# which the flat timing check shares (sign-off's timer reads output ports up
# to 68 ps better), and the slice's scan_out[7] had 34.7 ps at its budget. at
# 120 ps the slice's swap took 57 ps off it. the top's outputs keep the setup
# margin
if {$design eq "bisf_slice"} {
  set grade_output_margin 120
} else {
  set grade_output_margin $grade_setup_margin
}

# hold that a swap must leave at SS and FF (ps): the flat unit reads a slice's
# hold 4 to 6 ps worse than the slice alone
set grade_hold_margin 8
