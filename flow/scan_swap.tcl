# plain flops become scan flops before placement; SDFH has only QN, as DFFHQN,
# so D and QN keep their nets and the chains invert along their length
source flow/load.tcl
set results $::env(RESULTS)
read_db $results/2_3_grid.odb
set db [ord::get_db]
set block [ord::get_db_block]

set enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    if {[$master isSequential] && ![$master isBlock]} {
      dict incr kept [$master getName]
    }
    continue
  }
  set scan [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan eq "NULL"} {
    error "no scan twin for [$inst getName] ([$master getName])"
  }

  # the pin sets differ, so the flop is made anew under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable

  # until the chains are stitched each flop shifts its own output back in
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $output
  incr swapped
}
puts "scan flops: $swapped swapped"
source flow/supplies.tcl
dict for {name count} $kept {
  puts "left as they are: $count $name"
}

write_db $results/2_4_scan.odb
