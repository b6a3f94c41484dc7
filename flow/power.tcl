# Power recovery on the routed layout: cells move back to a slower threshold voltage where their
# setup slack allows, at the slow corner alone

source [file join [file dirname [info script]] common.tcl]
load_design
read_constraints 1
set_dont_use $env(DONT_USE)
read_spef $build/[file rootname [file tail $env(INPUT)]].spef

# The cells of each threshold voltage share their footprint and pins, so a swap keeps the routes.
# Hold only gains from slower cells, which is why the fast corner is not loaded here.
set slower {SL L L R}
proc swap_target {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavor]} { return "" }
  set target "${base}_ASAP7_75t_[dict get $::slower $flavor]"
  if {[get_lib_cells -quiet */$target] eq ""} { return "" }
  return $target
}

proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet [get_full_name $inst]/*] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

tee -file $build/reports/power_before.txt {report_power}

# The clock tree keeps its threshold voltages: the cells that drive a clock net, and the clock
# gates.
set clock_cells {}
foreach inst [[block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match ICG* [[$inst getMaster] getName]]} { dict set clock_cells $name 1 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set clock_cells $name 1
    }
  }
}

set candidates {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[dict exists $clock_cells $name]} continue
  if {[get_property $inst liberty_cell] eq "" || [swap_target [get_property $inst ref_name]] eq ""} continue
  lappend candidates [list $name [cell_slack $inst]]
}

set margin $power_recovery_margin
set kept {}
set tried 0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  lassign $entry name slack
  if {$slack < $margin} break
  set inst [get_cells $name]
  set original [get_property $inst ref_name]
  while {[set target [swap_target [set master [get_property $inst ref_name]]]] ne ""} {
    incr tried
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
    if {[cell_slack $inst] < $margin} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      break
    }
  }
  if {[get_property $inst ref_name] ne $original} { lappend kept [list $name $original] }
}

# A swap also changes the load on the cells that drive it, so while a path ends under the margin
# the kept swap with the least slack is taken back.
set taken_back 0
while {[worst_slack -max] < $margin && [llength $kept]} {
  set worst_index 0
  set worst_slack 1e30
  for {set index 0} {$index < [llength $kept]} {incr index} {
    set slack [cell_slack [get_cells [lindex $kept $index 0]]]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_index $index
    }
  }
  lassign [lindex $kept $worst_index] name original
  replace_cell [get_cells $name] [lindex [get_lib_cells */$original] 0]
  set kept [lreplace $kept $worst_index $worst_index]
  incr taken_back
}
puts "power recovery: [llength $kept] cells at a slower threshold voltage, $tried swaps tried,\
  $taken_back taken back, [llength $candidates] candidates"
tee -file $build/reports/power_after.txt {report_power}

set worst [worst_slack -max]
if {$worst < $margin} { error "setup slack $worst ps is under the margin after the swaps" }

save_stage
extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef
report_stage
