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
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pin_names || [$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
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
global_connect
detailed_placement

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
