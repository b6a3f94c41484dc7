# Worst paths at the activation store, one mode and corner a session: reads from the macros' rd_out,
# writes into their wd_in and the enables of their clock gates, by setup and hold, flat across both
# levels

source [file join [file dirname [info script]] analysis_load.tcl]
if {$view ne "flat"} { error "view $view: the store's paths are timed flat" }
set report $env(REPORT)

set macros {}
foreach master $env(STORE_CELLS) {
  lappend macros {*}[get_cells -quiet -filter "ref_name == $master" *]
}
if {[llength $macros] != $env(STORE_MACROS)} {
  error "[llength $macros] store macros of $env(STORE_CELLS), the design has $env(STORE_MACROS)"
}
set read_pins {}
set write_pins {}
foreach macro $macros {
  lappend read_pins {*}[get_pins [get_full_name $macro]/rd_out*]
  lappend write_pins {*}[get_pins [get_full_name $macro]/wd_in*]
}

set channel [open $report w]
puts $channel [format "%s, %s corner, %d store macros of %s" $env(MODE) $corner [llength $macros] $env(STORE_CELLS)]
foreach {name role pins} [list reads -through $read_pins writes -to $write_pins] {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay $role $pins -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "no $check path in the store's $name" }
    set end [lindex $ends 0]
    puts $channel [format "  %-7s %-6s %8.1f  %s -> %s" $name $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# the enables of the store's clock gates, which a register drives as it does the chip enable
set enables {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" u_activation_store.*] {
  lappend enables {*}[get_pins [get_full_name $gate]/ENA]
}
if {[llength $enables] != [llength $macros]} {
  error "[llength $enables] clock gates in u_activation_store for [llength $macros] store macros"
}
foreach {check delay} {setup max hold min} {
  set end [lindex [find_timing_paths -path_delay $delay -to $enables -group_path_count 1 -sort_by_slack] 0]
  puts $channel [format "  %-7s %-6s %8.1f  %s -> %s" "gate" $check [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $channel
puts "wrote $report"
