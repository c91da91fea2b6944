set top bisf_slice
set vts {RVT LVT}
set macros {fakeram_256x64 fakeram7_64x256 fakeram_32x46}
set blackboxes {}
set ::env(SDC_MODE) func
set sdc constraints/bisf_slice.sdc
source tools/synth_common.tcl
