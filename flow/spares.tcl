# Spare groups, fixed before global placement at the places that the level's spare plan gives

source $build/spare_plan.tcl

set db [ord::get_db]
proc spare_master {type} {
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_$::spare_flavor]
  if {$master eq "NULL"} { error "no spare master ${type}_ASAP7_75t_$::spare_flavor" }
  return $master
}

# Everything already placed, macros with their halos, and the full blockages, as boxes in
# database units. The partial blockages in front of the macros' pin edges only thin the cells
# out there, and a group may stand in them.
set obstacles {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
  lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [[block] getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The free span of a stack of rows nearest to a point, as {distance x}, or {} if it has none
proc nearest_span {stack width x y} {
  set lower [lindex $stack 0]
  lassign [$lower getOrigin] row_x row_y
  set step [$lower getSpacing]
  set height [expr {[llength $stack] * [[$lower getSite] getHeight]}]
  set row_end [expr {$row_x + [$lower getSiteCount] * $step}]
  set busy {}
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $row_y || $y0 >= $row_y + $height || $x1 <= $row_x || $x0 >= $row_end} continue
    lappend busy [list $x0 $x1]
  }
  lappend busy [list $row_end $row_end]
  set best {}
  set free $row_x
  foreach interval [lsort -integer -index 0 $busy] {
    lassign $interval x0 x1
    set first [expr {$row_x + int(ceil(double($free - $row_x) / $step)) * $step}]
    set last [expr {$row_x + int(floor(double($x0 - $width - $row_x) / $step)) * $step}]
    if {$last >= $first} {
      set wanted [expr {$row_x + round(double($x - $width / 2 - $row_x) / $step) * $step}]
      set at [expr {min(max($wanted, $first), $last)}]
      set gap [expr {hypot($at + $width / 2 - $x, $row_y + $height / 2 - $y)}]
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $at] }
    }
    set free [expr {max($free, $x1)}]
  }
  return $best
}

# A group that stands in a partial blockage is taken out of it: the blockage is split around the
# group, since the placer's checks refuse a fixed cell under a blockage.
proc cut_blockages {x0 y0 x1 y1} {
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
    set density [$blockage getMaxDensity]
    set soft [$blockage isSoft]
    odb::dbBlockage_destroy $blockage
    set low [expr {max($by0, $y0)}]
    set high [expr {min($by1, $y1)}]
    foreach piece [list [list $bx0 $by0 $bx1 $y0] [list $bx0 $y1 $bx1 $by1] [list $bx0 $low $x0 $high] \
        [list $x1 $low $bx1 $high]] {
      lassign $piece px0 py0 px1 py1
      if {$px1 <= $px0 || $py1 <= $py0} continue
      set part [odb::dbBlockage_create [block] $px0 $py0 $px1 $py1]
      $part setMaxDensity $density
      if {$soft} { $part setSoft }
    }
    puts "spare group at [microns $x0] [microns $y0] um: blockage split"
  }
}

# Stacks of rows of the same extent. A group takes three rows, so that it fits the 4 um left
# between the halos of two macros, less their end caps.
set row_at {}
foreach row [[block] getRows] {
  dict set row_at [concat [$row getOrigin] [$row getSiteCount]] $row
}
set stacks {}
foreach row [[block] getRows] {
  set stack [list $row]
  while {[llength $stack] < $spare_rows} {
    set last [lindex $stack end]
    lassign [$last getOrigin] row_x row_y
    set above [list $row_x [expr {$row_y + [[$last getSite] getHeight]}] [$last getSiteCount]]
    if {![dict exists $row_at $above]} break
    lappend stack [dict get $row_at $above]
  }
  if {[llength $stack] == $spare_rows} { lappend stacks $stack }
}

set spare_count 0
foreach group $spare_groups {
  lassign $group name x y clock asynchronous label
  set cells $spare_mix
  if {$asynchronous} { lappend cells dffasr0 $spare_async }
  lappend cells tielo TIELOx1 tiehi TIEHIx1
  # Each cell goes to the narrowest row so far, the widest first.
  set widths [lmap {cell type} $cells { [spare_master $type] getWidth }]
  set row_cells [lrepeat $spare_rows {}]
  set row_widths [lrepeat $spare_rows 0]
  foreach index [lsort -integer -decreasing -indices $widths] {
    set side [lindex [lsort -integer -indices $row_widths] 0]
    lset row_cells $side [concat [lindex $row_cells $side] [lrange $cells [expr {2 * $index}] [expr {2 * $index + 1}]]]
    lset row_widths $side [expr {[lindex $row_widths $side] + [lindex $widths $index]}]
  }
  set width [tcl::mathfunc::max {*}$row_widths]

  set best {}
  set x [dbu $x]
  set y [dbu $y]
  foreach stack $stacks {
    set span [nearest_span $stack $width $x $y]
    if {$span ne "" && ($best eq "" || [lindex $span 0] < [lindex $best 0])} { set best [concat $span [list $stack]] }
  }
  if {$best eq ""} { error "no free row span for spare group $name" }
  lassign $best gap west stack
  set row_y [lindex [[lindex $stack 0] getOrigin] 1]

  # cells abutted west to east in each row
  set low [odb::dbNet_create [block] spare_${name}_lo]
  set high [odb::dbNet_create [block] spare_${name}_hi]
  set clock_net [[[block] findBTerm $clock] getNet]
  foreach row $stack members $row_cells {
    set at $west
    foreach {cell type} $members {
      set inst [odb::dbInst_create [block] [spare_master $type] spare_${name}_$cell]
      $inst setOrient [$row getOrient]
      $inst setLocation $at [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      set at [expr {$at + [[$inst getMaster] getWidth]}]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$type eq "TIELOx1" && $pin eq "L"} {
          $iterm connect $low
        } elseif {$type eq "TIEHIx1" && $pin eq "H"} {
          $iterm connect $high
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin in {SETN RESETN}} {
          $iterm connect $high
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      # Repair leaves the gates and ties alone. The flops stay free, so that the tree builder
      # can hang them on its leaves.
      if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
      incr spare_count
    }
  }
  # The ties' nets stay as they are, the high one too where nothing uses it yet, so that an ECO
  # finds both by name.
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  set box [list $west $row_y [expr {$west + $width}] [expr {$row_y + $spare_rows * [[[lindex $stack 0] getSite] getHeight]}]]
  lappend obstacles $box
  cut_blockages {*}$box
  puts [format "spare group %s (%s, %s): %.2f %.2f um, %.2f um from the plan" $name $label $clock \
    [microns $west] [microns $row_y] [microns $gap]]

  # The logic gates that drive the link ports stand beside the group at the link gates, so that
  # a change of the links finds its spares there, wherever the placer puts the units around.
  if {$label eq "link gates"} {
    lassign $box x0 y0 x1 y1
    foreach port $spare_link_ports {
      set gate [[[[[block] findBTerm $port] getNet] getFirstOutput] getInst]
      while {[string match BUF* [[$gate getMaster] getName]]} {
        set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
      }
      set best {}
      foreach row [[block] getRows] {
        set span [nearest_span [list $row] [[$gate getMaster] getWidth] $x1 [expr {($y0 + $y1) / 2}]]
        if {$span ne "" && ($best eq "" || [lindex $span 0] < [lindex $best 0])} { set best [concat $span [list $row]] }
      }
      if {$best eq ""} { error "no place for [$gate getName] beside spare group $name" }
      lassign $best gap at row
      $gate setOrient [$row getOrient]
      $gate setLocation $at [lindex [$row getOrigin] 1]
      $gate setPlacementStatus FIRM
      set gate_box [$gate getBBox]
      lappend obstacles [list [$gate_box xMin] [$gate_box yMin] [$gate_box xMax] [$gate_box yMax]]
      puts [format "  %s, the gate of %s, beside it at %.2f %.2f um" [$gate getName] $port [microns $at] \
        [microns [lindex [$row getOrigin] 1]]]
    }
  }
}
global_connect
puts "spares: $spare_count cells in [llength $spare_groups] groups"
