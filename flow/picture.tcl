# layout picture of a placed or routed level, for the run records
# env: DESIGN, DEF, IMAGE
set design $::env(DESIGN)
source flow/settings_$design.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
# every threshold, since a speed grade's layouts hold SLVT cells
foreach tag {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach lef [expr {[info exists block_lefs] ? $block_lefs : {}}] {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros only: no rows, supply nets or signal nets
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE)
