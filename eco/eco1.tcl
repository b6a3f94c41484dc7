# ECO 1 on the released top's routed database: the cones of STATUS.tile_drained built in, the
# new flops on scan chains and clock leaves of their own clocks, then the routes of what changed.
# Every cell of the released layout keeps its place.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

load_design
read_constraints 1
set_dont_use $env(DONT_USE)

set prefix eco1
set channel [open $env(ECO_EDIT)]
set edit [read $channel]
close $channel
set report [open $build/reports/eco1_changes.txt w]

# released cells, their places and placement states
set released {}
foreach inst [[block] getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient] \
    [[$inst getMaster] getName]]
}
puts $report "released cells: [dict size $released]"

global_route -start_incremental

# nets that gain or lose pins, whose wires are redone
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc eco_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create [block] $name] }
  return $net
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "no master $name" }
  return $found
}

# Output net of a pin, made when the pin drives nothing yet
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "${::prefix}_[string map {. _ [ _ ] _ $ _ \\ {}} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  touch $net
  return $net
}

# An input port's net after its port buffer, where it has one
proc port_net {name} {
  set port [[block] findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
      }
    }
  }
  touch $net
  return $net
}

proc tie_net {value} {
  set name "${::prefix}_tie$value"
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create [block] [master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]] $name]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect [eco_net "${name}_net"]
  }
  return [eco_net "${name}_net"]
}

proc reference_net {ref} {
  switch [dict get $ref kind] {
    net { return [eco_net [dict get $ref name]] }
    register - new_register {
      set inst [[block] findInst [dict get $ref instance]]
      if {$inst eq "NULL"} { error "no register [dict get $ref instance]" }
      return [output_net $inst [dict get $ref pin]]
    }
    port { return [port_net [dict get $ref name]] }
    const { return [tie_net [dict get $ref value]] }
    default { error "unknown reference [dict get $ref kind]" }
  }
}

# new flops, as the scan flops that the scan swap would have made of them
array set scan_master $scan_flops
set new_flops {}
foreach register [dict get $edit registers] {
  set name [dict get $register name]
  regexp {^([^_]+)(_.*)$} [dict get $register master] -> base suffix
  if {![info exists scan_master($base)]} { error "no scan flop for [dict get $register master]" }
  # named as the netlist reader names an escaped identifier, brackets escaped
  set inst [odb::dbInst_create [block] [master $scan_master($base)$suffix] [string map {[ \\[ ] \\]} $name]]
  lappend new_flops [list $inst [dict get $register pins]]
}

set new_cells {}
foreach cell [dict get $edit cells] {
  lappend new_cells [odb::dbInst_create [block] [master [dict get $cell master]] [dict get $cell name]]
}

# cone pins
foreach cell [dict get $edit cells] {
  set inst [[block] findInst [dict get $cell name]]
  dict for {pin ref} [dict get $cell pins] {
    [$inst findITerm $pin] connect [reference_net $ref]
  }
}
set clocked {}
foreach flop $new_flops {
  lassign $flop inst pins
  dict for {pin ref} $pins {
    switch [dict get $ref kind] {
      output {}
      clock { dict set clocked [$inst getName] [dict get $ref port] }
      default { [$inst findITerm $pin] connect [reference_net $ref] }
    }
  }
}

# released endpoints onto their new cones
foreach entry [dict get $edit reconnect] {
  set net [reference_net [dict get $entry net]]
  if {[dict get $entry kind] eq "pin"} {
    set inst [[block] findInst [dict get $entry instance]]
    set iterm [$inst findITerm [dict get $entry pin]]
  } else {
    # an output port keeps its port buffer, whose input moves to the new cone
    set port_net [[[block] findBTerm [dict get $entry name]] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "output [dict get $entry name] has no port buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts $report "reconnected [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([dict get $entry why])"
}

# Sweep: logic whose outputs nothing reads any more goes, until none is left.
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} { return 0 }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} { return 0 }
  if {![dict exists $::released [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { return 0 }
    }
  }
  return 1
}
set removed {}
set candidates [dict keys $touched]
while {[llength $candidates]} {
  set next {}
  foreach name $candidates {
    set net [[block] findNet $name]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dead [$driver getInst]]} continue
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] ni {SIGNAL CLOCK}} continue
      $iterm disconnect
      if {[$iterm isInputSignal]} {
        lappend next [$pin_net getName]
        touch $pin_net
      } elseif {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
        dict unset touched [$pin_net getName]
        odb::dbNet_destroy $pin_net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  set candidates [lsort -unique $next]
}
puts $report "removed as dead: [llength $removed]"
foreach name $removed { puts $report "  $name" }

# Placement: each new cell starts at the mean of the pins that it connects to, then takes the
# nearest free sites among the fill cells cleared around them, with every released cell locked.
proc pin_center {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} { return {} }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new_insts [concat [lmap flop $new_flops { lindex $flop 0 }] $new_cells]
foreach inst [[block] getInsts] {
  if {[string match "${prefix}_tie*" [$inst getName]] && [$inst ni $new_insts]} { lappend new_insts $inst }
}
set placed {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {![dict exists $released [[$other getInst] getName]] && ![dict exists $placed [[$other getInst] getName]]} continue
        set center [pin_center $other]
        if {[llength $center]} { lappend xs [lindex $center 0]; lappend ys [lindex $center 1] }
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] [list $x $y]
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} { error "no connection places [$inst getName]" }
}

# fill cells of the released layout in the window around the new cells
set fill_margin 4.0
set margin [dbu $fill_margin]
set xs [lmap inst $new_insts { lindex [$inst getLocation] 0 }]
set ys [lmap inst $new_insts { lindex [$inst getLocation] 1 }]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set cleared {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  if {$x < [lindex $window 0] || $x > [lindex $window 2] || $y < [lindex $window 1] || $y > [lindex $window 3]} continue
  lappend cleared [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts $report "window [lmap value $window { microns $value }] um: [llength $cleared] fill cells cleared"

proc lock_released {status} {
  foreach inst [[block] getInsts] {
    if {![dict exists $::released [$inst getName]]} continue
    set original [lindex [dict get $::released [$inst getName]] 1]
    if {$original ne "PLACED"} continue
    $inst setPlacementStatus $status
  }
}
lock_released LOCKED
detailed_placement
lock_released PLACED

set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} continue
  if {[$inst getLocation] ne [lindex [dict get $released $name] 0]} { incr moved }
}
if {$moved} { error "$moved released cells moved in the legalization" }

# Clock: each new flop joins the leaf net that clocks the nearest released flop of its clock
# behind a tree buffer, not behind a clock gate.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]] && ![string match INV* [[$cell getMaster] getName]]} break
    set net [[$cell findITerm A] getNet]
  }
  return ""
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set flops_of {}
foreach inst [[block] getInsts] {
  if {![dict exists $released [$inst getName]]} continue
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ne ""} { dict lappend flops_of $root $inst }
}
proc nearest {inst candidates} {
  set best ""
  foreach other $candidates {
    set d [distance $inst $other]
    if {$best eq "" || $d < $best_distance} { set best $other; set best_distance $d }
  }
  return $best
}
foreach flop $new_flops {
  set inst [lindex $flop 0]
  set clock [dict get $clocked [$inst getName]]
  set leaf [[[nearest $inst [dict get $flops_of $clock]] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  puts $report "clock [$inst getName]: $clock, leaf [$leaf getName]"
}

# Scan: the new flops of each clock go into the middle of that clock's chain, ahead of the
# nearest released flop there, which keeps every chain's last flop. They take that flop's scan
# enable net.
proc scan_input_driver {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return port }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    if {[string match SDF* [[$cell getMaster] getName]]} { return $cell }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
foreach clock [lsort -unique [dict values $clocked]] {
  set chain_flops [lmap flop $new_flops {
    set inst [lindex $flop 0]
    expr {[dict get $clocked [$inst getName]] eq $clock ? $inst : [continue]}
  }]
  set sorted [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by))}
  }}} $chain_flops]
  # the released flop ahead of which they go: nearest to the first, fed by another scan flop
  set candidates [lmap inst [dict get $flops_of $clock] {
    expr {[scan_input_driver $inst] ni {"" port} ? $inst : [continue]}
  }]
  set next_flop [nearest [lindex $sorted 0] $candidates]
  set previous_flop [scan_input_driver $next_flop]
  set scan_in_net [[$next_flop findITerm SI] getNet]
  set enable_net [[$next_flop findITerm SE] getNet]
  touch $scan_in_net
  touch $enable_net
  [$next_flop findITerm SI] disconnect
  set net $scan_in_net
  foreach inst $sorted {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $enable_net
    set net [output_net $inst QN]
  }
  [$next_flop findITerm SI] connect $net
  puts $report "scan $clock: [llength $sorted] flops after [$previous_flop getName], ahead of [$next_flop getName]"
}

global_connect

# Wires of the nets whose pins changed are redone, and the global routes follow the edit.
proc redo_wires {} {
  foreach name [dict keys $::touched] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
redo_wires
global_route -end_incremental
estimate_parasitics -global_routing
report_stage
file rename -force $build/reports/$stage.txt $build/reports/${stage}_placed.txt

# Hold of the new paths: the repair may add buffers and size new cells only. The released layout
# met setup with margin at the west end, and a design repair here also buffered released nets.
global_route -start_incremental
proc hold_released {value} {
  foreach inst [[block] getInsts] {
    if {[dict exists $::released [$inst getName]]} { $inst setDoNotTouch $value }
  }
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {![dict exists $::touched [$net getName]] && [$net getWire] ne "NULL"} { $net setDoNotTouch $value }
  }
}
hold_released 1
set before [llength [[block] getInsts]]
repair_timing -hold -hold_margin $eco_hold_margin
puts $report "repair added [expr {[llength [[block] getInsts]] - $before}] cells"
hold_released 0
foreach inst [[block] getInsts] {
  if {![dict exists $released [$inst getName]]} {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}
lock_released LOCKED
detailed_placement
lock_released PLACED
redo_wires
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/eco1_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $build/reports/eco1_antenna.rpt

# The cleared fill cells return where no new cell stands, under their own names, and new fill
# closes the gaps that are left.
set boxes {}
foreach inst [[block] getInsts] {
  if {[dict exists $released [$inst getName]]} continue
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set returned 0
foreach fill $cleared {
  lassign $fill name master_name x y orient
  set width [[master $master_name] getWidth]
  set height [[master $master_name] getHeight]
  set free 1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} { set free 0; break }
  }
  if {!$free} continue
  set inst [odb::dbInst_create [block] [master $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr returned
}
puts $report "fill cells returned: $returned of [llength $cleared]"
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
check_placement -verbose -report_file_name $build/reports/eco1_check.txt

# what the edit did to the released cells
set moved {}
set resized {}
set gone {}
foreach name [dict keys $released] {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} { lappend gone $name; continue }
  if {[$inst getLocation] ne [lindex [dict get $released $name] 0]} { lappend moved $name }
  if {[[$inst getMaster] getName] ne [lindex [dict get $released $name] 3]} { lappend resized $name }
}
set added [expr {[llength [[block] getInsts]] - [dict size $released] + [llength $gone]}]
puts $report "cells added: $added"
puts $report "released cells removed: [llength $gone]"
puts $report "released cells moved: [llength $moved]"
foreach name $moved { puts $report "  moved $name" }
puts $report "released cells resized: [llength $resized]"
foreach name $resized { puts $report "  resized $name" }
puts $report "nets with new wires: [dict size $touched]"
close $report
if {[llength $moved] || [llength $resized]} {
  error "[llength $moved] released cells moved and [llength $resized] resized"
}

save_stage
extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef
report_stage
