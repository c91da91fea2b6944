# parasitics of a routed DEF from OpenROAD's extractor, which sign-off uses too,
# for the steps that must see the trunks and spine buses as sign-off does
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
foreach lef [split $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# the technology LEF gives the cuts no resistance: take the kit's via values
# (kohm in the platform's RC file)
set tech [ord::get_db_tech]
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line - layer kohms]} {
    [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  }
}
close $channel
if {[[$tech findLayer V1] getResistance] <= 0} {
  error "no via resistance read from $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
