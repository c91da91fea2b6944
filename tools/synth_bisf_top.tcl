# the slice is a black box, timed by its view where one is given
set top bisf_top
set vts {RVT LVT}
set macros {}
set blackboxes {-blackbox bisf_slice}
set ::env(SDC_MODE) func
set sdc constraints/bisf_top.sdc
if {[info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} {
  set slice_lib $::env(SLICE_LIB)
}
source tools/synth_common.tcl
