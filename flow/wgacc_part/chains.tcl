# wgacc_part scan chains: eight bands by height, each stitched west to east

set chain 0
foreach band [bands [scan_flops] $scan_chains] {
  set band [guard_chain_end $band]
  stitch_chain $chain [lmap flop $band { list [lindex $flop 0] SI QN }]
  puts "chain $chain: [llength $band] flops"
  incr chain
}
