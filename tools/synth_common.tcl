# read by synth_bisf_slice.tcl and synth_bisf_top.tcl
# argv: netlist, report folder, then the sources
set netlist [lindex $argv 0]
set out_dir [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

# slow corner libraries, standard cells first for the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_libs {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib}
foreach vt $vts {
  dict for {group release} $kit_libs {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists slice_lib]} {
  read_liberty $slice_lib
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}

# cells
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock gates come
# from the scan step and the RTL's own wrappers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R
set_thread_count 4

# registers keep their names and polarity for equivalence and the rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -ignore_assertions {*}$blackboxes $sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_stat.txt
report_checks -path_delay max -group_path_count 10 > $out_dir/synth_paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $netlist
