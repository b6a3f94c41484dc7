# ECO 2 on the routed spare top: the links' gate holds them closed through a core reset. Metal
# only: spare cells are rewired, and no cell is added, removed, moved or resized.
#
# The patched RTL adds a third reset synchronizer stage and gates the links with it and with
# core_reset:  link_enable' = link_enable & stage3 & !core_reset.
# Synthesis maps that to the old AND gate, one asynchronous flop and a few gates, which are taken
# here from the spare groups:
#   stage3       DFFASRHQNx1  D = stage2, RESETN = rst_n, SETN tied high, QN = !stage3
#   hold         NOR2x1       !(QN3 | core_reset)          = stage3 & !core_reset
#   gate_n       NAND2x1      !(link_enable & hold)
#   link_enable' INVx2        !gate_n, to the link pins of both port gates

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
load_design
read_constraints 1

set report [open $build/reports/eco2_changes.txt w]
set base {}
foreach inst [[block] getInsts] {
  dict set base [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts $report "cells of the spare top: [dict size $base]"

# nets whose pins change, to be routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc find_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[block] getInsts] { $inst getName }] $pattern]
  if {[llength $found] != 1} { error "[llength $found] instances match $pattern" }
  [block] findInst [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin has no net" }
  return $net
}

# The true value of a flop that has only QN: the output of an inverter that reads QN.
proc true_net {flop} {
  foreach iterm [[pin_net $flop QN] getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [pin_net $inst Y]
    }
  }
  error "no inverter reads [$flop getName]/QN"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The spare cell of a kind in the group nearest to a point, taken once.
set taken {}
proc nearest_spare {suffix point} {
  lassign $point x y
  set best ""
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match spare_g*_$suffix $name] || $name in $::taken} continue
    lassign [centre $inst] spare_x spare_y
    set gap [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "no free spare $suffix" }
  lappend ::taken [$best getName]
  puts $::report [format "uses %s, %.1f um from its logic" [$best getName] [microns $best_gap]]
  return $best
}

# Moves an input of a spare from its tie to a net of the design. The spare step marked the
# spares and their ties do-not-touch, which holds for the tie while this pin leaves it.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  touch $tie
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch 1
  $iterm connect $net
  touch $net
}

proc output {inst pin name} {
  set net [odb::dbNet_create [block] $name]
  [$inst findITerm $pin] connect $net
  touch $net
  return $net
}

# the released logic by query
set stage2 [find_inst {u_reset_control.u_reset_sync.stage2*}]
set core_reset [find_inst {u_reset_control.core_reset*}]
set stage2_net [true_net $stage2]
set reset_net [pin_net $stage2 RESETN]
set core_reset_net [true_net $core_reset]

# The port gates: the logic cell behind each link port's buffer, and the net that they share.
set gates {}
foreach port {ingress_ready egress_valid} {
  set driver [[[[block] findBTerm $port] getNet] getFirstOutput]
  set inst [$driver getInst]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set inst [[[$inst findITerm A] getNet] getFirstOutput]
    set inst [$inst getInst]
  }
  lappend gates $inst
}
set shared {}
foreach iterm [[lindex $gates 0] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  foreach other [[lindex $gates 1] getITerms] {
    if {[$other isInputSignal] && [$other getNet] eq [$iterm getNet]} { set shared [$iterm getNet] }
  }
}
if {$shared eq ""} { error "the port gates share no input net" }
set link_pins {}
foreach iterm [$shared getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[$iterm getInst] ni $gates} { error "link_enable also drives [[$iterm getInst] getName]" }
  lappend link_pins $iterm
}
puts $report "link_enable: [$shared getName], read by [join [lmap gate $gates { $gate getName }] {, }]"
lassign [centre [lindex $gates 0]] x0 y0
lassign [centre [lindex $gates 1]] x1 y1
set gate_point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]

# third stage: the asynchronous spare nearest the synchronizer
set stage3 [nearest_spare dffasr0 [centre $stage2]]
rewire $stage3 D $stage2_net
rewire $stage3 RESETN $reset_net
set stage3_n [output $stage3 QN eco2_link_stage_n]

# the gate, from the group nearest the port gates
set hold [nearest_spare nor0 $gate_point]
rewire $hold A $stage3_n
rewire $hold B $core_reset_net
set hold_net [output $hold Y eco2_link_hold]
set nand [nearest_spare nand0 $gate_point]
rewire $nand A $shared
rewire $nand B $hold_net
set gate_n [output $nand Y eco2_link_gate_n]
set inverter [nearest_spare inv0 $gate_point]
rewire $inverter A $gate_n
set link_net [output $inverter Y eco2_link_enable]
foreach iterm $link_pins {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $link_net
  puts $report "reconnected [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to eco2_link_enable"
}

# metal only: the touched nets are routed again, the rest keeps its wires
global_route -start_incremental
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/eco2_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $build/reports/eco2_antenna.rpt

# what the edit did to the cells
set changed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} { lappend changed "added $name"; continue }
  if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $base $name]} {
    lappend changed "changed $name"
  }
}
if {[llength [[block] getInsts]] != [dict size $base]} { lappend changed "cell count [llength [[block] getInsts]]" }
puts $report "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $report "  $name" }
puts $report "cells added, removed, moved or resized: [llength $changed]"
foreach line $changed { puts $report "  $line" }
close $report
if {[llength $changed]} { error "ECO 2 changed cells: [join $changed {, }]" }

save_stage
extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef
report_stage
