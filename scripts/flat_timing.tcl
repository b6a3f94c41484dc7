# Flat timing of wgacc with the four partitions as hierarchy, one mode and corner a session

source [file join [file dirname [info script]] analysis_load.tcl]
set mode $env(MODE)
set report $env(REPORT)
set summary $env(SUMMARY)
file mkdir [file dirname $report]

proc quoted {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

proc worst_path {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

proc pins {pattern} { get_pins -quiet $pattern }

# constraints: no unclocked register and no unconstrained endpoint
with_output_to_variable setup_text { check_setup -verbose -no_clock -unconstrained_endpoints }
set unused_inputs {}
set faults {}
foreach line [split $setup_text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    lappend unused_inputs $name
  } else {
    lappend faults $name
  }
}
if {[llength $faults]} {
  error "$mode, $corner: [llength $faults] pins unclocked or unconstrained: [join [lrange $faults 0 19] {, }]"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![llength [find_timing_paths -path_group $name -group_path_count 1]]} {
    error "$mode, $corner: the path group $name has no constrained path"
  }
}

# segments between the partitions, as pairs of hierarchical pins that a path passes
set last [expr {[llength $partitions] - 1}]
set segments {}
if {$mode eq "func"} {
  dict set segments "bus launch -> [lindex $partitions 0]" [list [pins [lindex $partitions 0]/bus_in_*]]
  for {set k 0} {$k < $last} {incr k} {
    set west [lindex $partitions $k]
    set east [lindex $partitions [expr {$k + 1}]]
    dict set segments "$west -> $east" [list [pins $west/bus_out_*] [pins $east/bus_in_*]]
  }
  for {set k $last} {$k > 0} {incr k -1} {
    set east [lindex $partitions $k]
    set west [lindex $partitions [expr {$k - 1}]]
    dict set segments "$east -> $west" [list [pins $east/drain_out_*] [pins $west/drain_in_*]]
  }
  dict set segments "[lindex $partitions 0] -> drain register" [list [pins [lindex $partitions 0]/drain_out_*]]
} else {
  dict set segments "top chains -> [lindex $partitions 0]" [list [pins [lindex $partitions 0]/scan_in*]]
  for {set k 0} {$k < $last} {incr k} {
    set west [lindex $partitions $k]
    set east [lindex $partitions [expr {$k + 1}]]
    dict set segments "$west -> $east" [list [pins $west/scan_out*] [pins $east/scan_in*]]
  }
  dict set segments "[lindex $partitions end] -> scan_out" [list [pins [lindex $partitions end]/scan_out*]]
}

# report head
set channel [open $report w]
puts $channel "wgacc flat timing, mode $mode, corner $corner, propagated clocks, 5% OCV"
foreach line $source_lines { puts $channel $line }
puts $channel "parasitics: one RC set for both corners, as the kit has one"
with_output_to_variable annotation { report_parasitic_annotation }
set counts [regexp -all -inline {[0-9]+} $annotation]
puts $channel "drivers without parasitics: [lindex $counts 0], in part: [lindex $counts 1] (constant nets have none)"
if {[llength $unused_inputs]} {
  puts $channel "inputs without a load (no endpoint): [join $unused_inputs { }]"
}
puts $channel ""
close $channel

# whole design
set results {}
foreach delay {max min} {
  with_output_to_variable text { report_worst_slack -$delay -digits 1 }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> wns
  with_output_to_variable text { report_tns -$delay -digits 1 }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> tns
  dict set results $delay [list $wns $tns]
}
set channel [open $report a]
puts $channel [format "%-8s %10s %12s" check "WNS (ps)" "TNS (ps)"]
foreach delay {max min} label {setup hold} {
  lassign [dict get $results $delay] wns tns
  puts $channel [format "%-8s %10s %12s" $label $wns $tns]
}
puts $channel "\nsegments between the levels (worst slack, ps)"
close $channel

# segments
set segment_json {}
dict for {name throughs} $segments {
  set through_args {}
  foreach group $throughs {
    if {![llength $group]} { error "$mode, $corner: segment $name has no pins" }
    lappend through_args -through $group
  }
  set entry {}
  set channel [open $report a]
  foreach delay {max min} label {setup hold} {
    set worst [worst_path $delay {*}$through_args]
    if {![llength $worst]} { error "$mode, $corner: segment $name has no constrained path ($label)" }
    lassign $worst slack start end
    puts $channel [format "  %-28s %-5s %8.1f  %s -> %s" $name $label $slack $start $end]
    lappend entry "[quoted $label]: {\"slack\": $slack, \"from\": [quoted $start], \"to\": [quoted $end]}"
  }
  close $channel
  lappend segment_json "    [quoted $name]: {[join $entry {, }]}"
}

# worst paths of the whole design, then those that cross a partition boundary
foreach delay {max min} {
  tee -file $report -append [list report_checks -path_delay $delay -group_path_count 10 -format end -digits 1]
}
set boundary {}
foreach partition $partitions {
  foreach pattern {bus_in_* bus_out_* drain_in_* drain_out_* scan_in* scan_out*} {
    lappend boundary {*}[pins $partition/$pattern]
  }
}
foreach delay {max min} {
  tee -file $report -append [list report_checks -path_delay $delay -through $boundary -group_path_count 20 \
    -format end -digits 1]
  tee -file $report -append [list report_checks -path_delay $delay -through $boundary -group_path_count 2 \
    -fields {slew cap fanout} -digits 1]
}

# summary for the bus plan
set channel [open $summary w]
puts $channel "{"
puts $channel "  \"mode\": [quoted $mode], \"corner\": [quoted $corner],"
puts $channel "  \"sources\": \[[join [lmap line $source_lines { quoted $line }] {, }]\],"
lassign [dict get $results max] wns tns
puts $channel "  \"setup\": {\"wns\": $wns, \"tns\": $tns},"
lassign [dict get $results min] wns tns
puts $channel "  \"hold\": {\"wns\": $wns, \"tns\": $tns},"
puts $channel "  \"segments\": {\n[join $segment_json ",\n"]\n  }"
puts $channel "}"
close $channel
puts "$mode $corner: setup WNS [lindex [dict get $results max] 0] ps, hold WNS [lindex [dict get $results min] 0] ps"
