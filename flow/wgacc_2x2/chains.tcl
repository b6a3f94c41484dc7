# wgacc_2x2 scan chains. Chain i (0 to 7) runs from scan_in[i] through chain i of each partition
# in the order of the bus, which leaves u_part3 at its west edge beside the west end, and then
# through a band of the top's core flops from east to west to scan_out[i]. Chain 8 holds the hclk
# flops. Each ends on a flop with a reset.

# Finds the clock port behind a flop, through buffers, inverters and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [expr {[$cell findITerm CLK] ne "NULL" ? [$cell findITerm CLK] : [$cell findITerm A]}]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set core_flops {}
set fabric_flops {}
foreach flop [scan_flops] {
  switch [clock_port [lindex $flop 0]] {
    clk { lappend core_flops $flop }
    hclk { lappend fabric_flops $flop }
    default { error "no clock port found for [[lindex $flop 0] getName]" }
  }
}

# The partitions come first, so that their scan inputs keep the connections of the RTL, where
# scan_in feeds u_part0.
set core_bands [lmap band [bands $core_flops $core_chains] { lreverse $band }]
set chain 0
foreach band [end_on_reset_flops $core_bands] {
  set elements {}
  foreach name $partitions {
    lappend elements [list [[block] findInst $name] "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  lappend elements {*}[lmap flop $band { list [lindex $flop 0] SI QN }]
  stitch_chain $chain $elements
  puts "chain $chain: [llength $band] top flops and [llength $partitions] partition chains"
  incr chain
}

set band [lindex [end_on_reset_flops [bands $fabric_flops 1] $fabric_reset_flops] 0]
stitch_chain $chain [lmap flop $band { list [lindex $flop 0] SI QN }]
puts "chain $chain: [llength $band] hclk flops"
