# Clock slew at each SRAM clock pin of one level against the worst register clock pin, one corner

source [file join [file dirname [info script]] analysis_load.tcl]
set level $env(LEVEL)
set sram_cells $env(SRAM_CELLS)
set report $env(REPORT)
file mkdir [file dirname $report]

proc worst_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set instance [get_property $candidate instance]
    return [list [get_full_name $instance] [get_property $instance ref_name]]
  }
  return {- -}
}

# clock pins of the SRAMs and the registers on clk; partitions are timing models at the top
set sram_pins {}
foreach cell $sram_cells {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $cell"] {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} { lappend sram_pins $pin }
    }
  }
}
set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set reference [get_property [get_property $pin instance] ref_name]
  if {$reference in $sram_cells || $reference eq "wgacc_part"} continue
  if {"clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} { lappend register_pins $pin }
}
if {![llength $sram_pins]} { error "$level, $corner: no clock pin of $sram_cells" }
if {![llength $register_pins]} { error "$level, $corner: no register clock pin on clk" }

set channel [open $report w]
foreach line $source_lines { puts $channel "# $line" }

set worst 0.0
set worst_pin ""
foreach pin $register_pins {
  set slew [worst_slew $pin]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $channel [join [list registers $level $corner $worst_pin [llength $register_pins] [format %.1f $worst]] \t]

foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_pins] {
  lassign [driver_of $pin] driver driver_cell
  puts $channel [join [list sram $level $corner [get_full_name $pin] $driver $driver_cell \
    [format %.1f [worst_slew $pin]]] \t]
}
close $channel
puts "$level $corner: [llength $sram_pins] SRAM clock pins, [llength $register_pins] register clock pins, worst [format %.1f $worst] ps"
