# Global-route use by region against the die: the middle channel and east margin of a floorplan in two
# rows, or the pin edge strip, register bands and logic strip beside a level's store macro

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set database $env(INPUT)
set blockage $env(BLOCKAGE)
foreach file [list $database $blockage] {
  if {![file exists $file]} { error "$file is missing" }
}
read_db $database

# A level with a cell-free strip along its store's pin edge has its regions from the store.
set store_mode [info exists pin_edge_strip]
if {$store_mode} {
  set stores [lmap inst [macro_instances] {
    expr {[[$inst getMaster] getName] eq $store_master ? $inst : [continue]} }]
  if {[llength $stores] != $store_macros} {
    error "[llength $stores] store macros of $store_master in $database, the design has $store_macros"
  }
}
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

# The flop behind a store pin's net, through the buffers and inverters that repair put in between,
# or "" where there is none.
proc band_flop {net direction} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {$direction eq "load" && ![$iterm isInputSignal]} continue
      if {$direction eq "driver" && ![$iterm isOutputSignal]} continue
      if {[$master isSequential]} { return $inst }
      lappend next $inst
    }
    if {[llength $next] != 1} break
    set terms [lmap iterm [[lindex $next 0] getITerms] {
      expr {($direction eq "load" ? [$iterm isOutputSignal] : [$iterm isInputSignal]) ? $iterm : [continue]}
    }]
    if {[llength $terms] != 1} break
    set net [[lindex $terms 0] getNet]
  }
  return ""
}

proc union {boxes} {
  list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
}

set die [[block] getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set region_notes {}
if {$store_mode} {
  set store [lindex $stores 0]
  lassign [box_of [$store getName]] store_x0 store_y0 store_x1 store_y1

  # pin edge: the side of the macro that holds the mean of its signal pins
  set pin_x {}
  foreach iterm [$store getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend pin_x [microns $x] }
  }
  set east_edge [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > ($store_x0 + $store_x1) / 2}]
  if {!$east_edge} { error "[$store getName] has its pins on the west edge, so its strip faces no logic" }

  # the strip: the placement blockage along the pin edge, else the width that the settings give
  set strip [list $store_x1 $store_y0 [expr {$store_x1 + $pin_edge_strip}] $store_y1]
  set strip_source "pin_edge_strip"
  foreach placement_blockage [[block] getBlockages] {
    set box [$placement_blockage getBBox]
    if {abs([microns [$box xMin]] - $store_x1) < 1e-3 && [microns [$box yMin]] <= $store_y0 + 1e-3 &&
        [microns [$box yMax]] >= $store_y1 - 1e-3} {
      set strip [list $store_x1 $store_y0 [microns [$box xMax]] $store_y1]
      set strip_source "placement blockage"
    }
  }
  set regions [list "pin edge strip" $strip]
  lappend region_notes [format "pin edge strip: from the %s, %.3f um wide" $strip_source \
    [expr {[lindex $strip 2] - [lindex $strip 0]}]]

  # register bands: the placed flops behind each bus's pins
  foreach bus $band_pins {
    set boxes {}
    set pins 0
    foreach iterm [$store getITerms] {
      if {![string match "$bus\\\[*" [[$iterm getMTerm] getName]]} continue
      incr pins
      set flop [band_flop [$iterm getNet] [expr {[$iterm isOutputSignal] ? "load" : "driver"}]]
      if {$flop ne ""} { lappend boxes [box_of [$flop getName]] }
    }
    if {!$pins} { error "[$store getName] has no $bus pins" }
    if {[llength $boxes] != $pins} {
      error "a flop was found behind [llength $boxes] of the $pins $bus pins of [$store getName]"
    }
    lappend regions "$bus band" [union $boxes]
    lappend region_notes "$bus band: the $pins flops behind the pins, as placed"
  }

  # logic strip: the store's pin edge to the first partition, over the core
  set core [[block] getCoreArea]
  set first [tcl::mathfunc::min {*}[lmap name $partitions { lindex [box_of $name] 0 }]]
  lappend regions "logic strip" [list $store_x1 [microns [$core yMin]] $first [microns [$core yMax]]]
  lappend regions "whole die" $die_box
  set checked_regions [lrange [lmap {name box} $regions { set name }] 0 end-1]
} else {
  if {![info exists partition_rows] || [llength $partition_rows] != 2} {
    error "the floorplan of $level has no two rows of partitions, so it has no middle channel"
  }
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
  set checked_regions {}
}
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
set moved {}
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
      if {$usage < $blocked} {
        incr below
        # The global route's repair moves cells, whose pins block a few tracks elsewhere than on
        # the clock-tree database. Such a gcell is taken as blocked by its usage alone. Overflow
        # (usage over capacity) does not depend on it.
        if {$store_mode} {
          lappend moved [format "%s at (%.1f, %.1f)" $layer_name $centre_x $centre_y]
          set blocked $usage
        }
      }
      set wires [expr {$usage - $blocked}]
      set free [expr {$capacity - $blocked}]
      set share [expr {$free > 0 ? double($wires) / $free : 0.0}]
      if {"pin edge strip" in $inside && $layer_name in {M4 M6}} {
        set strip_use($layer_name,$x,$y) [list $wires $free]
      }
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
if {$below && !$store_mode} { error "$below gcell layers use fewer tracks than their obstructions take" }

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
lappend lines {*}$region_notes
if {[llength $moved]} {
  lappend lines "[llength $moved] gcell layers use fewer tracks than the obstructions of the map, taken as without wires:\
 [join [lrange $moved 0 4] {, }][expr {[llength $moved] > 5 ? ", ..." : ""}]"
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

# The strip's width is set from the use of M4, the pins' layer, and of M6, column by column.
if {$store_mode} {
  set columns [lsort -integer -unique [lmap key [array names strip_use M4,*] { lindex [split $key ,] 1 }]]
  set rows [lsort -integer -unique [lmap key [array names strip_use M4,*] { lindex [split $key ,] 2 }]]
  lappend lines "" "pin edge strip by gcell column, west to east: wires over free tracks, and the gcells whose"
  lappend lines "wires take every free track (full) or more (over)"
  set format "%-17s %-5s %6s %7s %7s %5s %5s %6s"
  lappend lines [format $format "column (um)" layer gcells free wires use full over]
  foreach layer_name {M4 M6} {
    foreach column $columns {
      set free 0
      set wires 0
      set full 0
      set over 0
      foreach row $rows {
        lassign $strip_use($layer_name,$column,$row) cell_wires cell_free
        incr free $cell_free
        incr wires $cell_wires
        if {$cell_free > 0 && $cell_wires >= $cell_free} { incr full }
        if {$cell_wires > $cell_free} { incr over }
      }
      set low [microns [lindex $grid_x $column]]
      set high [expr {$column + 1 < [llength $grid_x] ? [microns [lindex $grid_x $column+1]] : [microns [$die xMax]]}]
      lappend lines [format $format [format "%.2f to %.2f" $low $high] $layer_name [llength $rows] $free $wires \
        [format %.1f%% [percent $wires $free]] $full $over]
    }
  }
  lappend lines "" "pin edge strip by gcell, south to north: wires/free of each column, M4 then M6"
  foreach row $rows {
    set cells {}
    foreach layer_name {M4 M6} {
      foreach column $columns { lappend cells [join $strip_use($layer_name,$column,$row) /] }
    }
    lappend lines [format "  y %7.2f  M4 %s  M6 %s" [microns [lindex $grid_y $row]] \
      [join [lrange $cells 0 [llength $columns]-1]] [join [lrange $cells [llength $columns] end]]]
  }
}

# Detailed routing starts only with no overflow in the regions by the store.
set overflowing {}
foreach name $checked_regions {
  set layers_over {}
  foreach layer $layers {
    set over [lindex $sum($name,[$layer getName]) 4]
    if {$over} { lappend layers_over "[$layer getName] $over" }
  }
  if {[llength $layers_over]} { lappend overflowing "$name ([join $layers_over {, }])" }
}
if {[llength $checked_regions]} {
  lappend lines "" [expr {[llength $overflowing] ? "overflowing gcells in [join $overflowing {, }]: FAILED" :
    "no overflowing gcell in the [join $checked_regions {, }]: passed"}]
}
set channel [open $env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $overflowing]} { error "overflowing gcells in [join $overflowing {, }]" }
