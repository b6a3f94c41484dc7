# Timing of wgacc across both levels, flat or with the partitions' timing models, one mode and corner a session

source [file join [file dirname [info script]] analysis_load.tcl]
if {$view ni {flat top}} { error "view $view: the segments are timed flat or at the top only" }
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

# partition that a pin or port belongs to, or top
proc owner {name} {
  set head [lindex [split $name /] 0]
  expr {[string first / $name] > 0 && $head in $::partitions ? $head : "top"}
}

# A segment names the owners of its two ends and the pin groups that its paths take, each as
# from, through, to or in (a partition's input). In the top view a path into a timing model ends
# at the model's input pin, so an in group is the path's -to there.
proc segment {table name from to args} {
  upvar $table segments
  dict set segments $name [list $from $to $args]
}

proc path_arguments {groups} {
  global view
  set arguments {}
  foreach {role group} $groups {
    if {![llength $group]} { return {} }
    if {$role eq "in"} { set role [expr {$view eq "top" ? "to" : "through"}] }
    lappend arguments -$role $group
  }
  return $arguments
}

# constraints: no unclocked register and no unconstrained endpoint
with_output_to_variable setup_text { check_setup -verbose -no_clock -unconstrained_endpoints }
set unused_inputs {}
set faults {}
foreach line [split $setup_text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name] || [string match {\[WARNING *} $name]} continue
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

# Segments that cross a partition boundary. A path into a partition from its neighbour is named
# by the input pins alone, and the owner check confirms where it starts, because two -through
# lists on the pins of one net lose the paths that pass both.
set first [lindex $partitions 0]
set last [lindex $partitions end]
set segments {}
if {$mode eq "func"} {
  segment segments "bus launch -> $first" top $first in [pins $first/bus_in_*]
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    segment segments "$west -> $east" $west $east in [pins $east/bus_in_*]
  }
  foreach east [lreverse [lrange $partitions 1 end]] west [lreverse [lrange $partitions 0 end-1]] {
    segment segments "$east -> $west" $east $west in [pins $west/drain_in_*]
  }
  segment segments "$first -> drain register" $first top through [pins $first/drain_out_*]
} else {
  segment segments "scan_in -> $first" top $first in [pins $first/scan_in*]
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    segment segments "$west -> $east" $west $east in [pins $east/scan_in*]
  }
  segment segments "$last -> top chains" $last top through [pins $last/scan_out*]
}

# the top's own buses and port budgets, for the bus plan
set top_paths {}
if {$view eq "flat" && $mode eq "func"} {
  set store_pins {}
  foreach master $env(STORE_CELLS) {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      lappend store_pins {*}[pins [get_full_name $cell]/rd_out*]
    }
  }
  segment top_paths "store read -> bus launch" top top through $store_pins
  segment top_paths "ingress ports" top top from [get_ports -quiet {ingress_data* ingress_tag* ingress_valid}]
  segment top_paths "ingress_ready" top top to [get_ports -quiet ingress_ready]
  segment top_paths "egress ports" top top to [get_ports -quiet {egress_data* egress_tag* egress_valid}]
  segment top_paths "egress_ready" top top from [get_ports -quiet egress_ready]
} elseif {$view eq "flat"} {
  set returns [lmap pin [pins $last/scan_out*] { regsub {^.*/} [get_full_name $pin] {} }]
  segment top_paths "top chains -> scan_out" top top to [get_ports -quiet $returns]
}

# report head
if {$view eq "top"} { lappend source_lines "wgacc_part: timing model $env(PART_LIBERTY)" }
set title [expr {$view eq "flat" ? "flat timing" : "timing with the partition's timing model"}]
set channel [open $report w]
puts $channel "wgacc $title, mode $mode, corner $corner, propagated clocks, 5% OCV"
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

# Every segment must have a path of each check, from and to the owners it names.
proc time_segments {table} {
  global view mode corner report
  set entries {}
  dict for {name segment} $table {
    lassign $segment from to groups
    set arguments [path_arguments $groups]
    if {![llength $arguments]} { error "$view $mode $corner: segment $name has no pins" }
    set entry {}
    foreach delay {max min} label {setup hold} {
      set worst [worst_path $delay {*}$arguments]
      if {![llength $worst]} { error "$view $mode $corner: segment $name has no constrained path ($label)" }
      lassign $worst slack start end
      if {[owner $start] ne $from || [owner $end] ne $to} {
        error "$view $mode $corner: segment $name ($label) runs from $start to $end, not from $from to $to"
      }
      set channel [open $report a]
      puts $channel [format "  %-28s %-5s %8.1f  %s -> %s" $name $label $slack $start $end]
      close $channel
      lappend entry "[quoted $label]: {\"slack\": $slack, \"from\": [quoted $start], \"to\": [quoted $end]}"
    }
    lappend entries "    [quoted $name]: {[join $entry {, }]}"
  }
  return $entries
}

set segment_json [time_segments $segments]
set top_json {}
if {[dict size $top_paths]} {
  set channel [open $report a]
  puts $channel "\nbuses and ports of the top (worst slack, ps)"
  close $channel
  set top_json [time_segments $top_paths]
}

# worst path of each segment in full
foreach table [list $segments $top_paths] {
  dict for {name segment} $table {
    set arguments [path_arguments [lindex $segment 2]]
    foreach delay {max min} {
      set channel [open $report a]
      puts $channel "\n$name, [dict get {max setup min hold} $delay]"
      close $channel
      tee -file $report -append [list report_checks -path_delay $delay {*}$arguments -fields {slew cap} -digits 1]
    }
  }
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
puts $channel "  \"view\": [quoted $view], \"mode\": [quoted $mode], \"corner\": [quoted $corner],"
puts $channel "  \"sources\": \[[join [lmap line $source_lines { quoted $line }] {, }]\],"
lassign [dict get $results max] wns tns
puts $channel "  \"setup\": {\"wns\": $wns, \"tns\": $tns},"
lassign [dict get $results min] wns tns
puts $channel "  \"hold\": {\"wns\": $wns, \"tns\": $tns},"
puts $channel "  \"segments\": {\n[join $segment_json ",\n"]\n  },"
puts $channel "  \"top_paths\": {[expr {[llength $top_json] ? "\n[join $top_json ",\n"]\n  " : ""}]}"
puts $channel "}"
close $channel
puts "$view $mode $corner: setup WNS [lindex [dict get $results max] 0] ps, hold WNS [lindex [dict get $results min] 0] ps"
