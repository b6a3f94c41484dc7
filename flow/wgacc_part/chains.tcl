# wgacc_part scan chains: eight bands by height, each stitched west to east and ending on a
# flop with a reset

set chain 0
foreach band [end_on_reset_flops [bands [scan_flops] $scan_chains]] {
  stitch_chain $chain [lmap flop $band { list [lindex $flop 0] SI QN }]
  puts "chain $chain: [llength $band] flops"
  incr chain
}
