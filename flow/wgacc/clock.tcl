# wgacc clock: trees for the top's own registers, then a trunk along the south corridor with one
# tap for each partition

# The partitions leave the clock net while the register trees are built.
set partition_clocks {}
foreach name $partitions {
  set iterm [[[block] findInst $name] findITerm clk]
  lappend partition_clocks $iterm
  set clock_net [$iterm getNet]
  $iterm disconnect
}

build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew

# Places a new clock buffer and joins it to its nets.
proc clock_buffer {name x y input output} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $::trunk_buffer] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

# trunk: a head buffer by the clk pin, then one repeater and one tap under each partition's pin
set trunk_y [expr {$core_margin + $corridor / 2 - 0.5}]
set previous [clock_net clk_trunk_head]
clock_buffer clkbuf_trunk_head [expr {$core_margin + 1.0}] $trunk_y $clock_net $previous
set trunk_nets [list $previous]
foreach name $partitions iterm $partition_clocks {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set pin_x [microns $pin_x]
  set net [clock_net clk_trunk_$name]
  clock_buffer clkbuf_trunk_$name [expr {$pin_x - 3.0}] $trunk_y $previous $net
  set tap [clock_net clk_tap_$name]
  clock_buffer clkbuf_tap_$name $pin_x [expr {$trunk_y + 1.5}] $net $tap
  $iterm connect $tap
  lappend trunk_nets $net
  set previous $net
}

# The partitions' registers see the clock their insertion delay after their pins, so the top's
# own tree starts from the trunk (the head buffer's net is the first), late enough to meet the
# stations of the partitions beside it.
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clkbuf_trunk_head" || ![string match BUF* [[$inst getMaster] getName]]} continue
  $iterm disconnect
  $iterm connect [lindex $trunk_nets $core_tree_tap]
  puts "tree root [$inst getName] taken from [[lindex $trunk_nets $core_tree_tap] getName]"
}
detailed_placement
