# Global-route use of the middle channel and the east margin of a floorplan in two rows, against the die

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set database $env(INPUT)
set blockage $env(BLOCKAGE)
foreach file [list $database $blockage] {
  if {![file exists $file]} { error "$file is missing" }
}
read_db $database
set grid [[block] getGCellGrid]
if {$grid eq "NULL"} { error "$database has no global-route grid" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# blockage map, on the same grid
set channel [open $blockage]
set map_x [lrange [gets $channel] 1 end]
set map_y [lrange [gets $channel] 1 end]
if {$map_x ne $grid_x || $map_y ne $grid_y} { error "$blockage was taken on another grid" }
while {[gets $channel line] >= 0} {
  set values [lassign $line layer_name y]
  set x 0
  foreach {capacity blocked} $values {
    set map($layer_name,$x,$y) [list $capacity $blocked]
    if {$capacity} { set tracks($layer_name) 1 }
    incr x
  }
}
close $channel

# regions in microns
proc box_of {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

if {![info exists partition_rows] || [llength $partition_rows] != 2} {
  error "the floorplan of $level has no two rows of partitions, so it has no middle channel"
}
set die [[block] getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set row_boxes {}
foreach row $partition_rows {
  set boxes [lmap name $row { box_of $name }]
  lappend row_boxes [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
}
set row_boxes [lsort -real -index 1 $row_boxes]
lassign $row_boxes south north
set west [expr {min([lindex $south 0], [lindex $north 0])}]
set east [expr {max([lindex $south 2], [lindex $north 2])}]
set regions [list \
  "middle channel" [list $west [lindex $south 3] $east [lindex $north 1]] \
  "east margin" [list $east [lindex $die_box 1] [lindex $die_box 2] [lindex $die_box 3]] \
  "whole die" $die_box]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} { error [format "the %s is empty: (%.3f, %.3f) to (%.3f, %.3f) um" $name {*}$box] }
}

# gcell centres in microns
proc centres {lines end} {
  set result {}
  foreach low $lines high [concat [lrange $lines 1 end] $end] {
    lappend result [expr {([microns $low] + [microns $high]) / 2}]
  }
  return $result
}
set centres_x [centres $grid_x [$die xMax]]
set centres_y [centres $grid_y [$die yMax]]

# routing layers that have tracks in the grid
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [info exists tracks([$layer getName])]} { lappend layers $layer }
}
if {![llength $layers]} { error "$blockage gives no layer with tracks" }

# sums by region and layer, each gcell counted in the regions that hold its centre
set mismatches 0
set below 0
foreach {name box} $regions {
  foreach layer [concat $layers all] {
    set layer_name [expr {$layer eq "all" ? "all" : [$layer getName]}]
    set sum($name,$layer_name) {0 0 0 0 0 0 {}}
  }
  set gcells($name) 0
}
set y 0
foreach centre_y $centres_y {
  set x 0
  foreach centre_x $centres_x {
    set inside {}
    foreach {name box} $regions {
      lassign $box x0 y0 x1 y1
      if {$centre_x > $x0 && $centre_x < $x1 && $centre_y > $y0 && $centre_y < $y1} {
        lappend inside $name
        incr gcells($name)
      }
    }
    foreach layer $layers {
      set layer_name [$layer getName]
      set capacity [expr {int([$grid getCapacity $layer $x $y])}]
      set usage [expr {int([$grid getUsage $layer $x $y])}]
      lassign $map($layer_name,$x,$y) map_capacity blocked
      if {$map_capacity != $capacity} { incr mismatches }
      if {$usage < $blocked} { incr below }
      set wires [expr {$usage - $blocked}]
      set free [expr {$capacity - $blocked}]
      set share [expr {$free > 0 ? double($wires) / $free : 0.0}]
      foreach name $inside {
        foreach key [list $name,$layer_name $name,all] {
          lassign $sum($key) total_capacity total_blocked total_wires full over peak where
          incr total_capacity $capacity
          incr total_blocked $blocked
          incr total_wires $wires
          if {$free > 0 && $wires >= $free} { incr full }
          if {$wires > $free} { incr over }
          if {$wires > 0 && $share > $peak} {
            set peak $share
            set where [format "%s at (%.1f, %.1f)" $layer_name $centre_x $centre_y]
          }
          set sum($key) [list $total_capacity $total_blocked $total_wires $full $over $peak $where]
        }
      }
    }
    incr x
  }
  incr y
}
if {$mismatches} { error "$mismatches gcell layers differ in capacity from $blockage" }
if {$below} { error "$below gcell layers use fewer tracks than their obstructions take" }

# report
proc percent {part whole} { expr {$whole > 0 ? 100.0 * $part / $whole : 0.0} }
set lines {}
lappend lines "$level global-route use by region, $database (tracks summed over gcells)"
lappend lines [format "gcells of %.2f x %.2f um, counted in a region by their centre; obstructions from %s" \
  [microns [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]] [microns [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]] \
  $blockage]
lappend lines "blocked: tracks that rails, straps, macros and partitions take; wires: usage less blocked;"
lappend lines "use: wires over the free tracks; full: gcells, layer by layer, whose wires take every free track;"
lappend lines "over: gcells, layer by layer, with more wires than free tracks"
foreach {name box} $regions {
  lappend lines [format "%s: (%.3f, %.3f) to (%.3f, %.3f) um, %d gcells" $name {*}$box $gcells($name)]
}
lappend lines ""
set format "%-15s %-5s %9s %8s %8s %7s %6s %5s %6s  %s"
lappend lines [format $format region layer tracks blocked wires use full over peak "peak at"]
set summary {}
foreach {name box} $regions {
  if {!$gcells($name)} { error "the $name holds no gcell" }
  foreach layer [concat $layers all] {
    set layer_name [expr {$layer eq "all" ? "all" : [$layer getName]}]
    lassign $sum($name,$layer_name) capacity blocked wires full over peak where
    set use [percent $wires [expr {$capacity - $blocked}]]
    lappend lines [format $format $name $layer_name $capacity [format %.1f%% [percent $blocked $capacity]] $wires \
      [format %.1f%% $use] $full $over [format %.0f%% [expr {100 * $peak}]] $where]
    if {$layer eq "all"} { lappend summary [format "%s %.1f%%" $name $use] }
  }
}
lappend lines "" "wires over free tracks, all layers: [join $summary {, }]"
set channel [open $env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
