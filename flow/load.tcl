# kit views and corners; DESIGN names the level
set design $::env(DESIGN)
source flow/settings_$design.tcl
# a speed grade's settings follow the level's own
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/settings_grade_$::env(GRADE).tcl
}
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_lef [glob $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach lef [expr {[info exists block_lefs] ? $block_lefs : {}}] {
  read_lef $lef
}

# a timing view is written in a session of its one corner, so that its
# clock to output is that corner's own
set corners {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER) [dict get {slow SS fast FF typical TT} $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corners]
set kit_libs {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib}
foreach {corner kit_corner} $corners {
  foreach vt $vts {
    dict for {group release} $kit_libs {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
  if {[info exists block_libs]} {
    read_liberty -corner $corner [dict get $block_libs $corner]
  }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
