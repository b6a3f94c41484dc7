# wgacc_2x2 clock: trees for the top's own registers, then one trunk in the order of the bus,
# east along the south corridor, north in the east margin and west along the middle channel,
# with one tap for each partition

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

# Trunk heights: the south corridor, and the middle channel between the rows, whose north side
# has the north row's clock pins.
set south_y [expr {$core_margin + $corridor / 2 - 0.5}]
set north_rows_y [microns [[[[block] findInst [lindex $partition_rows 1 0]] getBBox] yMin]]
set south_rows_top [microns [[[[block] findInst [lindex $partition_rows 0 0]] getBBox] yMax]]
set middle_y [expr {($south_rows_top + $north_rows_y) / 2 - 0.5}]
set core_right [microns [[[block] getCoreArea] xMax]]
set east_x [expr {$core_right - $east_margin / 2}]

# Head buffer by the clk pin, then a repeater and a tap under each partition's pin. The trunk
# turns north with two repeaters in the east margin before the first partition of the north row.
set previous [clock_net clk_trunk_head]
clock_buffer clkbuf_trunk_head [expr {$core_margin + 1.0}] $south_y $clock_net $previous
set trunk_nets [list $previous]
set turned 0
foreach name $partitions iterm $partition_clocks {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set pin_x [microns $pin_x]
  set north [expr {$name in [lindex $partition_rows 1]}]
  if {$north && !$turned} {
    foreach {corner y} [list south $south_y north $middle_y] {
      set net [clock_net clk_trunk_turn_$corner]
      clock_buffer clkbuf_trunk_turn_$corner $east_x $y $previous $net
      set previous $net
    }
    set turned 1
  }
  set net [clock_net clk_trunk_$name]
  if {$north} {
    clock_buffer clkbuf_trunk_$name [expr {$pin_x + 3.0}] $middle_y $previous $net
  } else {
    clock_buffer clkbuf_trunk_$name [expr {$pin_x - 3.0}] $south_y $previous $net
  }
  set tap [clock_net clk_tap_$name]
  clock_buffer clkbuf_tap_$name $pin_x [expr {($north ? $middle_y : $south_y) + 1.5}] $net $tap
  $iterm connect $tap
  lappend trunk_nets $net
  set previous $net
}

# The partitions' registers see the clock their insertion delay after their pins, so the top's
# own tree starts from the trunk (the head buffer's net is the first), late enough to meet the
# stations of the partition beside it.
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clkbuf_trunk_head" || ![string match BUF* [[$inst getMaster] getName]]} continue
  $iterm disconnect
  $iterm connect [lindex $trunk_nets $core_tree_tap]
  puts "tree root [$inst getName] taken from [[lindex $trunk_nets $core_tree_tap] getName]"
}
detailed_placement
