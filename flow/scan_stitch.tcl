# Scan stitch by location, after global placement

source [file join [file dirname [info script]] common.tcl]
load_design

# Joins the elements of one chain, each a list {instance input_pin output_pin}, from the port
# scan_in[chain] to the port scan_out[chain]. A scan_out port that a buffer drives keeps its buffer.
proc stitch_chain {chain elements} {
  set block [block]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach element $elements {
    lassign $element inst input output
    set pin [$inst findITerm $input]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $previous
    set out [$inst findITerm $output]
    set previous [$out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $out connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" &&
      [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$net ne "NULL"} { $port disconnect }
    $port connect $previous
  }
}

# A spare flop stays off the chains while its scan enable is on a tie.
proc spare_idle {inst} {
  if {![string match spare_* [$inst getName]]} { return 0 }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} { return 0 }
  string match TIE* [[[$driver getInst] getMaster] getName]
}

# Flops of the level's own scan chains, each as {instance x y}.
proc scan_flops {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL" && ![spare_idle $inst]} {
      lassign [$inst getLocation] x y
      lappend found [list $inst $x $y]
    }
  }
  return $found
}

# Parts a list of {instance x y} into count bands by height, equal within one, each band
# ordered west to east.
proc bands {flops count} {
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set total [llength $flops]
  set result {}
  set start 0
  for {set band 0} {$band < $count} {incr band} {
    set size [expr {$total / $count + ($band < $total % $count)}]
    set members [lsort -integer -index 1 [lrange $flops $start [expr {$start + $size - 1}]]]
    if {[info exists ::scan_order_by_clock]} { set members [order_by_clock $members] }
    lappend result $members
    incr start $size
  }
  return $result
}

# Orders a band by the net at its flops' clock pins, each group west to east and the groups by
# their mean x, so that a shift hop leaves its clock branch only between groups.
proc order_by_clock {band} {
  set groups [dict create]
  foreach flop $band {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
  }
  set keyed {}
  dict for {net flops} $groups {
    set sum 0
    foreach flop $flops { incr sum [lindex $flop 1] }
    lappend keyed [list [expr {double($sum) / [llength $flops]}] $flops]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $keyed] { lappend ordered {*}[lindex $entry 1] }
  return $ordered
}

# Ends every chain on a flop with a reset, and never on the first stage of a synchronizer. The
# free reset flop nearest to the chain's end trades places with its last flop, in whichever chain
# it stood, so the chains keep their lengths. Each chain is a list of {instance x y}, and the
# reset flops are those that match one of patterns, by default the level's reset_flops.
proc end_on_reset_flops {chains {patterns ""}} {
  global reset_flops sync_first_stages
  if {$patterns eq ""} { set patterns $reset_flops }
  set tails {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index end] last x y
    set best {}
    set nearest {}
    for {set other 0} {$other < [llength $chains]} {incr other} {
      set position 0
      foreach flop [lindex $chains $other] {
        lassign $flop inst flop_x flop_y
        set name [$inst getName]
        set candidate 0
        foreach pattern $patterns {
          if {[string match $pattern $name]} { set candidate 1 }
        }
        if {[lsearch -exact $tails $name] >= 0} { set candidate 0 }
        foreach pattern $sync_first_stages {
          if {[string match $pattern $name]} { set candidate 0 }
        }
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$candidate && ($nearest eq "" || $distance < $nearest)} {
          set nearest $distance
          set best [list $other $position]
        }
        incr position
      }
    }
    if {$best eq ""} { error "no flop with a reset is left for the end of chain $index" }
    lassign $best other position
    set moved [lindex $chains $other $position]
    lset chains $other $position [lindex $chains $index end]
    lset chains $index end $moved
    lappend tails [[lindex $moved 0] getName]
    puts "chain $index ends on [lindex $tails end]"
  }
  return $chains
}

source $flow_dir/$level/chains.tcl

# drop ties and buffers left without loads, spares aside
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master] && ![string match BUF* $master]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}

save_stage
