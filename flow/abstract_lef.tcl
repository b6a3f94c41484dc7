# Abstract LEF of a level with reserved routing bands: the bands stay open, and the supply
# straps above the signal layers are the supply pins

proc lef_rect {box} {
  format "        RECT  %.3f %.3f %.3f %.3f ;" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]
}

# Spans of a die edge that the given intervals leave free, sorted.
proc free_spans {low high taken} {
  set spans {}
  set at $low
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval start end
    if {$start > $at} { lappend spans [list $at $start] }
    set at [expr {max($at, $end)}]
  }
  if {$at < $high} { lappend spans [list $at $high] }
  return $spans
}

proc open_reserved_layers {lef} {
  global signal_layers
  set tech [ord::get_db_tech]
  set die [[block] getDieArea]

  # routing layers that the floorplan reserves in vertical bands
  set bands {}
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      error "obstruction on [$layer getName] does not span the die's height"
    }
    dict lappend bands [$layer getName] [list [$box xMin] [$box xMax]]
  }
  if {![dict size $bands]} return

  set channel [open $lef]
  set text [read $channel]
  close $channel

  # obstructions: the free spans between the bands
  dict for {layer taken} $bands {
    set rects {}
    foreach span [free_spans [$die xMin] [$die xMax] $taken] {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [microns [lindex $span 0]] [microns [$die yMin]] \
        [microns [lindex $span 1]] [microns [$die yMax]]]
    }
    set old "\n    LAYER $layer ;\n     RECT  [format "%g %g %g %g" [microns [$die xMin]] [microns [$die yMin]] \
      [microns [$die xMax]] [microns [$die yMax]]] ;\n"
    if {[string first $old $text] < 0} { error "no whole-die obstruction on $layer in $lef" }
    set text [string map [list $old "\n    LAYER $layer ;\n[join $rects \n]\n"] $text]
    puts "abstract: $layer open in [llength $taken] bands, [llength $rects] obstructions"
  }

  # supply pins: every strap above the top signal layer, with no obstruction there
  set top_signal [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set shapes {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] <= $top_signal} continue
        dict lappend shapes [$layer getName] [lef_rect $box]
      }
    }
    if {![dict size $shapes]} { error "[$net getName] has no strap above the signal layers" }
    set name [$net getName]
    set port {}
    dict for {layer rects} $shapes {
      lappend port "      LAYER $layer ;" {*}$rects
    }
    set pin [join [list "  PIN $name" "    DIRECTION INOUT ;" "    USE [$net getSigType] ;" "    PORT" \
      {*}$port "    END" "  END $name"] \n]
    if {![regsub -- "  PIN $name\n.*?\n  END $name" $text $pin text]} { error "no pin $name in $lef" }
    dict for {layer rects} $shapes {
      regsub -- "\n    LAYER $layer ;\n     RECT  \[^\n\]*\n" $text "\n" text
      puts "abstract: $name pins on $layer, [llength $rects] straps"
    }
  }

  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
}
