# wgacc_lp_ram256 register bands: the flops that take the store's read pins and drive its write
# pins, placed against the cell-free strip in the order of the pins, before global placement

# The flop behind a store pin's net, through at most one buffer or inverter.
proc band_flop {net direction} {
  for {set depth 0} {$depth < 2} {incr depth} {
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
    set inst [lindex $next 0]
    set terms [lmap iterm [$inst getITerms] {
      expr {($direction eq "load" ? [$iterm isOutputSignal] : [$iterm isInputSignal]) ? $iterm : [continue]}
    }]
    if {[llength $terms] != 1} break
    set net [[lindex $terms 0] getNet]
  }
  return ""
}

set store [lindex [lmap inst [macro_instances] {
  expr {[[$inst getMaster] getName] eq $store_master ? $inst : [continue]} }] 0]
set store_box [$store getBBox]
set strip_east [expr {[microns [$store_box xMax]] + $pin_edge_strip}]
set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]

# the rows that pass the bands, by height, each with the endcaps and taps fixed in its first 20 um
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[microns [$box xMin]] < [microns [$store_box xMax]] || [microns [$box xMin]] > $strip_east + 1.0} continue
  lappend rows [list [microns [$box yMin]] [$row getOrient] [microns [$box xMin]]]
}
set rows [lsort -real -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[microns [$box xMin]] > $strip_east + 20.0 || [microns [$box xMax]] < [microns [$store_box xMax]]} continue
  lappend fixed([microns [$box yMin]]) [list [microns [$box xMin]] [microns [$box xMax]]]
}

# The next free place of a given width in a row at or east of x.
proc free_place {row_y x width} {
  if {![info exists ::fixed($row_y)]} { return $x }
  foreach span [lsort -real -index 0 $::fixed($row_y)] {
    lassign $span low high
    if {$x + $width > $low + 1e-6 && $x < $high - 1e-6} { set x $high }
  }
  return $x
}

set band_flops {}
foreach bus $band_pins {
  # pins of the bus by height, each with its flop
  set pins {}
  foreach iterm [$store getITerms] {
    if {![string match "$bus\\\[*" [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    set direction [expr {[$iterm isOutputSignal] ? "load" : "driver"}]
    set flop [band_flop [$iterm getNet] $direction]
    if {$flop eq ""} { error "no flop behind [$store getName]/[[$iterm getMTerm] getName]" }
    lappend pins [list [microns $y] $flop]
  }
  set pins [lsort -real -index 0 $pins]
  set column_width [expr {ceil(max(0, [tcl::mathfunc::max {*}[lmap pin $pins {
    microns [[[lindex $pin 1] getMaster] getWidth]}]]) / $site_width) * $site_width}]

  # Each flop takes the lowest row at or above its pin's with fewer than band_columns band flops, and the
  # first free place from the west in it.
  set taken {}
  set band_east 0
  set first_row [expr {int(floor(([lindex $pins 0 0] - [lindex $rows 0 0]) / $row_height))}]
  set last_row $first_row
  foreach pin $pins {
    lassign $pin y flop
    set row [expr {max($last_row, int(floor(($y - [lindex $rows 0 0]) / $row_height)))}]
    while {1} {
      set used [llength [lsearch -all -exact $taken $row]]
      if {$used < $band_columns} break
      incr row
    }
    lappend taken $row
    set last_row $row
    lassign [lindex $rows $row] row_y orient row_x
    set x [free_place $row_y $row_x $column_width]
    $flop setOrient $orient
    $flop setLocation [dbu $x] [dbu $row_y]
    $flop setPlacementStatus FIRM
    lappend fixed($row_y) [list $x [expr {$x + [microns [[$flop getMaster] getWidth]]}]]
    set band_east [expr {max($band_east, $x + $column_width)}]
    lappend band_flops $flop
  }
  puts [format "band %s: %d flops, rows %d to %d (y %.2f to %.2f um), x %.2f to %.2f um" $bus [llength $pins] \
    $first_row $last_row [lindex $rows $first_row 0] [expr {[lindex $rows $last_row 0] + $row_height}] \
    $strip_east $band_east]
}
