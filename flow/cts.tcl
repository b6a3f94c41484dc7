# Clock tree, then setup and hold repair at both corners

source [file join [file dirname [info script]] common.tcl]
load_design
read_constraints
set_dont_use $env(DONT_USE)
estimate_parasitics -placement

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers, so their clock pins leave the clock net until the register tree stands.
set sram_clock_pins {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ni $sram_masters || [info exists sram_gate_rise]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pin_names || [$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Where each SRAM has a clock gate of its own, the gate leaves the clock net instead, and its
# macro keeps the gated net.
set sram_gates {}
if {[info exists sram_gate_rise]} {
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set driver [[[$inst findITerm [lindex $sram_clock_pin_names 0]] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName] has no clock gate of its own"
    }
    set clock_pin [[$driver getInst] findITerm CLK]
    lappend sram_gates $inst [$driver getInst] [$clock_pin getNet]
    $clock_pin disconnect
  }
}

# A level that names its store master must have found exactly its store macros.
if {[info exists store_macros]} {
  set found [llength [lmap inst [macro_instances] {
    expr {[[$inst getMaster] getName] eq $store_master ? $inst : [continue]} }]]
  set gated [expr {[llength $sram_gates] / 3}]
  if {$found != $store_macros || [info exists sram_gate_rise] && $gated != $store_macros} {
    error "$found macros of $store_master and $gated gated SRAMs of $sram_masters, the design has $store_macros"
  }
  puts "store: $found $store_master, $gated gated"
}

# clock wires as on M5
set_wire_rc -clock -layer $clock_layer
source $flow_dir/$level/clock.tcl

# Leaf buffers of the ungated register tree below a net, each as {instance depth}
proc ungated_leaves {root} {
  set found {}
  set queue [list $root 1]
  while {[llength $queue]} {
    set queue [lassign $queue net depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]] || [$master isBlock]} continue
      set output [[$inst findITerm Y] getNet]
      set registers 0
      foreach load [$output getITerms] {
        if {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "CLK"} { incr registers }
      }
      if {$registers} { lappend found [list $inst $depth] }
      lappend queue $output [expr {$depth + 1}]
    }
  }
  return $found
}

# Each SRAM takes a leaf buffer of its own beside the nearest of the deepest leaves of the
# ungated register tree, on the same parent net, so that it is clocked with the registers. The
# two clock pins of an SRAM load its leaf with about 50 fF, so the leaf is a strong buffer.
set sram_leaves {}
foreach {iterm root} $sram_clock_pins {
  set inst [$iterm getInst]
  if {![dict exists $sram_leaves [$inst getName]]} {
    lassign [$iterm getAvgXY] ok x y
    set leaves [ungated_leaves $root]
    set deepest [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 1 }]]
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf depth
      if {$depth < $deepest} continue
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "no register leaf for [$inst getName]" }
    set parent [[$best findITerm A] getNet]
    # Behind the clock gates the registers see the clock later than a sibling of their leaves
    # does, so a level may hang its SRAMs that many tree levels higher.
    if {[info exists sram_leaf_rise]} {
      for {set step 0} {$step < $sram_leaf_rise} {incr step} {
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
        set parent [[[$driver getInst] findITerm A] getNet]
      }
    }
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_leaf_buffer] clkbuf_sram_$name]
    $buffer setLocation [expr {$x - [dbu 3.0]}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create [block] clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set sram_leaves [$inst getName] $net
    puts "[$inst getName]: leaf [$buffer getName] beside [$best getName], [microns $best_distance] um away"
  }
  $iterm connect [dict get $sram_leaves [$inst getName]]
}

# A gated SRAM's gate hangs sram_gate_rise tree levels above the nearest of the deepest register
# leaves, and drives one strong leaf buffer of its own beside the macro, so that gate and leaf
# reach the leaf depth. The kit gate can't drive the two clock pins itself.
set gate_candidates {}
foreach {inst gate root} $sram_gates {
  lassign [[$inst findITerm [lindex $sram_clock_pin_names 0]] getAvgXY] ok x y
  set leaves [ungated_leaves $root]
  set deepest [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 1 }]]
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf depth
    if {$depth < $deepest} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no register leaf for [$inst getName]" }
  set parent [[$best findITerm A] getNet]
  set candidates [list $parent]
  for {set step 0} {$step < $sram_gate_rise} {incr step} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    set parent [[[$driver getInst] findITerm A] getNet]
    lappend candidates $parent
  }
  lappend gate_candidates $inst $gate $candidates
  # gate and leaf in the channel that the clock pin faces
  set box [$inst getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  $gate setLocation [expr {$x + $side * [dbu 5.0]}] $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $parent
  set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_leaf_buffer] clkbuf_sram_$name]
  $buffer setLocation [expr {$x + $side * [dbu 3.0]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
  set net [odb::dbNet_create [block] clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $sram_clock_pin_names {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  puts "[$inst getName]: gate [$gate getName] beside leaf [$best getName], [microns $best_distance] um away,\
    leaf buffer [$buffer getName]"
}
global_connect
detailed_placement

# The gate and its leaf are two cells where the tree has three levels, and one level moved a macro
# by about 30 ps. So each gate takes the level on the way to its leaf, up to sram_gate_rise levels
# above the leaves' parents, with or without one of sram_gate_delay_buffers in front of its clock
# pin, and its leaf the size from sram_gate_leaf_buffers, at which its macro is clocked nearest
# sram_gate_offset after the mean arrival at the registers that drive its inputs or take its
# outputs, at the slow corner. A delay buffer moves a macro by about 15 ps and the leaf's size by 5.
proc mean_arrival {pins} {
  set arrivals [lmap pin $pins { expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0} }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

if {[llength $gate_candidates]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach {inst gate candidates} $gate_candidates {
    set pin [get_pins "[$inst getName]/[lindex $sram_clock_pin_names 0]"]
    set macro [get_cells [$inst getName]]
    set registers [concat \
      [get_fanin -to [get_pins -of_objects $macro -filter "direction == input"] -startpoints_only -only_cells] \
      [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] -endpoints_only -only_cells]]
    set clock_pins {}
    foreach register $registers {
      if {[get_full_name $register] in [list "" [$inst getName]]} continue
      set clock_pins [concat $clock_pins [get_pins -quiet -of_objects $register -filter "name == CLK"]]
    }
    set mean [mean_arrival [lsort -unique $clock_pins]]
    puts "[$inst getName]: [llength [lsort -unique $clock_pins]] registers, their mean clock arrival [format %.1f $mean] ps"
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
    set clock_pin [$gate findITerm CLK]
    set delay [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $sram_gate_delay_buffers 0]] \
      clkbuf_sram_gate_$name]
    $delay setLocation {*}[$gate getLocation]
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create [block] clknet_sram_gate_$name]
    $delayed setSigType CLOCK
    [$delay findITerm Y] connect $delayed
    set leaf [[block] findInst clkbuf_sram_$name]
    set best ""
    foreach net $candidates {
      foreach master [concat none $sram_gate_delay_buffers] {
        $clock_pin disconnect
        [$delay findITerm A] disconnect
        if {$master eq "none"} {
          $clock_pin connect $net
        } else {
          $delay swapMaster [[ord::get_db] findMaster $master]
          [$delay findITerm A] connect $net
          $clock_pin connect $delayed
        }
        foreach leaf_master $sram_gate_leaf_buffers {
          $leaf swapMaster [[ord::get_db] findMaster $leaf_master]
          estimate_parasitics -placement
          set offset [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 - $mean}]
          puts [format "  %s, gate on %s behind %s, %s leaf: %+.1f ps" [$inst getName] [$net getName] $master \
            $leaf_master $offset]
          if {$best eq "" || abs($offset - $sram_gate_offset) < abs($best_offset - $sram_gate_offset)} {
            set best [list $net $master $leaf_master]
            set best_offset $offset
          }
        }
      }
    }
    lassign $best net master leaf_master
    $leaf swapMaster [[ord::get_db] findMaster $leaf_master]
    $clock_pin disconnect
    [$delay findITerm A] disconnect
    if {$master eq "none"} {
      $clock_pin connect $net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
    } else {
      $delay swapMaster [[ord::get_db] findMaster $master]
      [$delay findITerm A] connect $net
      $clock_pin connect $delayed
    }
    puts "[$inst getName]: gate on [$net getName] behind $master, $leaf_master leaf,\
      [format %+.1f $best_offset] ps from its registers' mean"
  }
  detailed_placement
}

# The port budgets follow the tree, so the constraints are read again before repair.
read_constraints 1
estimate_parasitics -placement
tee -file $build/reports/cts_skew.txt {report_clock_skew -digits 1}
tee -file $build/reports/cts_skew.txt -append {report_clock_skew -hold -digits 1}

repair_design
repair_timing -setup -hold -hold_margin $hold_margin {*}[setup_margin_option]
detailed_placement
check_placement -verbose -report_file_name $build/reports/cts_check.txt
estimate_parasitics -placement

report_stage
save_stage
