# Tracks of each gcell that rails, straps and blocks take, from a database before global route

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set database $env(INPUT)
if {![file exists $database]} { error "$database is missing" }
read_db $database
if {[[block] getGCellGrid] ne "NULL"} { error "$database has a global-route grid already, whose usage holds wires" }

# A net without pins gives the router nothing to route, so its grid holds the obstructions alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
odb::dbNet_create [block] gcell_blockage_empty
set_nets_to_route gcell_blockage_empty
global_route -allow_congestion
set grid [[block] getGCellGrid]
if {$grid eq "NULL"} { error "global route left no grid" }

# map: the grid lines, then a line a layer and gcell row with capacity and blocked tracks by column
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set channel [open $env(REPORT) w]
puts $channel "x [$grid getGridX]"
puts $channel "y [$grid getGridY]"
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  for {set y 0} {$y < $rows} {incr y} {
    set values {}
    for {set x 0} {$x < $columns} {incr x} {
      lappend values [expr {int([$grid getCapacity $layer $x $y])}] [expr {int([$grid getUsage $layer $x $y])}]
    }
    puts $channel "[$layer getName] $y $values"
  }
}
close $channel
puts "blockage of $columns x $rows gcells written to $env(REPORT)"
