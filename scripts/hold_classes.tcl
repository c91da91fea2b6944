# hold buffers of a routed level by the path they sit on: scan shift, input
# ports, the wires between the levels, and registers of the level alone
source flow/load.tcl
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

read_sdc $::env(SDC)
estimate_parasitics -placement

# each buffer by the shortest path through it in func: none there means a
# path of scan shift alone
set counts [dict create shift 0 ports 0 levels 0 registers 0]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set paths [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    dict incr counts shift
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set names [list [get_full_name $start] [get_full_name $end]]
  if {[string match */SI [lindex $names 1]] || [lsearch -glob $names *scan_*] >= 0} {
    dict incr counts shift
  } elseif {[get_property $start is_port] && [get_property $start direction] eq "input"} {
    dict incr counts ports
  } elseif {[lsearch -glob $names u_slice_*] >= 0} {
    dict incr counts levels
  } else {
    dict incr counts registers
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "hold buffers %s: total=%d %s" [$block getName] $total [join [lmap {key value} $counts {format %s=%d $key $value}] " "]]
