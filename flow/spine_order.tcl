# slice port bits along the spine edge, in rising x of the slice's own
# coordinates; every level reads this list and none reorders it

proc spine_bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set spine_order {}

# write data and commit data, byte by byte, beside the payload SRAM; the core
# clock sits after byte 20 so that it lands at the middle of the edge
for {set byte 0} {$byte < 32} {incr byte} {
  lappend spine_order "req_mask\[$byte\]" "cmt_mask\[$byte\]"
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend spine_order "req_data\[$bit\]" "cmt_data\[$bit\]"
  }
  if {$byte == 20} {
    lappend spine_order clk
  }
}

# request header
lappend spine_order req_valid req_beat
lappend spine_order {*}[spine_bus req_addr 3 45] {*}[spine_bus req_rqid 0 11] {*}[spine_bus req_tag 0 15]
lappend spine_order req_credit

# commit header
lappend spine_order cmt_req cmt_grant cmt_valid cmt_beat {*}[spine_bus cmt_addr 3 45]

# host reads
lappend spine_order hrd_valid hrd_kind {*}[spine_bus hrd_host 0 3] {*}[spine_bus hrd_addr 3 45] {*}[spine_bus hrd_tag 0 15]
lappend spine_order hrd_credit

# response lanes
for {set lane 0} {$lane < 8} {incr lane} {
  lappend spine_order "rsp_valid\[$lane\]" "rsp_opcode\[$lane\]"
  lappend spine_order {*}[spine_bus rsp_host [expr {4 * $lane}] [expr {4 * $lane + 3}]]
  lappend spine_order {*}[spine_bus rsp_tracker [expr {6 * $lane}] [expr {6 * $lane + 5}]]
}

# snoops
lappend spine_order snp_req snp_grant snp_valid snp_opcode {*}[spine_bus snp_hosts 0 15]
lappend spine_order {*}[spine_bus snp_addr 3 45] {*}[spine_bus snp_tracker 0 5]

# completions
lappend spine_order cpl_req cpl_grant cpl_valid cpl_kind {*}[spine_bus cpl_id 0 11] {*}[spine_bus cpl_tag 0 15]

# memory test and initialization
lappend spine_order bist_hold init_req init_done idle bist_sel bist_en bist_we {*}[spine_bus bist_addr 0 7]
lappend spine_order bist_bg bist_data bist_cmp bist_clear

# core reset and scan
lappend spine_order rst_n scan_en test_mode
for {set chain 0} {$chain < 8} {incr chain} {
  lappend spine_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# register ring
lappend spine_order ring_clk ring_rst_n ring_in_valid {*}[spine_bus ring_in_data 0 15]
lappend spine_order ring_out_valid {*}[spine_bus ring_out_data 0 15]
