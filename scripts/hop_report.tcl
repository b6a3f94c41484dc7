# Clocks, skew and slack of the bus and drain hops at global route, the partitions by their timing models

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set database $env(INPUT)
if {![file exists $database]} { error "$database is missing" }
load_design
read_constraints 1
estimate_parasitics -global_routing

# partition that a pin belongs to, or top
proc owner {pin} {
  set name [get_full_name $pin]
  set head [lindex [split $name /] 0]
  expr {[string first / $name] > 0 && $head in $::partitions ? $head : "top"}
}

proc pins {pattern} {
  set found [get_pins -quiet $pattern]
  if {![llength $found]} { error "no pin matches $pattern" }
  return $found
}

# hops in bus order, each with the pins of all its bits and of its data bits alone
set hops {}
proc hop {name from to role all data} {
  lappend ::hops [list $name $from $to [list $role [pins $all]] [list $role [pins $data]]]
}
set first [lindex $partitions 0]
hop "bus launch -> $first" top $first to $first/bus_in_* $first/bus_in_act*
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  hop "$west -> $east" $west $east to $east/bus_in_* $east/bus_in_act*
}
foreach east [lreverse [lrange $partitions 1 end]] west [lreverse [lrange $partitions 0 end-1]] {
  hop "drain $east -> $west" $east $west to $west/drain_in_* $west/drain_in_data*
}
hop "drain $first -> drain register" $first top through $first/drain_out_* $first/drain_out_data*

# the hop between the rows
proc row_of {name} {
  if {![info exists ::partition_rows]} { return 0 }
  set index 0
  foreach row $::partition_rows {
    if {$name in $row} { return $index }
    incr index
  }
  return 0
}

# worst path of a hop, which must run between the hop's own ends
proc worst {name from to delay scene pins} {
  lassign $pins role group
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack -$role $group]
  if {![llength $ends]} { error "$name: no $delay path at $scene" }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  if {[owner $start] ne $from || [owner $stop] ne $to} {
    error "$name: the worst $delay path runs from [get_full_name $start] to [get_full_name $stop]"
  }
  return $end
}

# The pin after the startpoint on the way back is the clock pin that launches: a register's
# CLK, or a partition's clk, whose model arcs start there.
proc launch_pin {end} {
  set start [get_full_name [get_property $end startpoint]]
  set pins [[$end path] pins]
  set index [lsearch -exact [lmap pin $pins { get_full_name $pin }] $start]
  if {$index < 0 || $index + 1 >= [llength $pins]} { error "no clock pin launches $start" }
  lindex $pins [expr {$index + 1}]
}

# A pin's arrival properties span both corners. The latest is the slow corner's late arrival
# and the earliest the fast corner's early one, which are the launches of setup at slow and
# hold at fast. The path end's own methods give seconds.
proc clocks {end delay} {
  set launch_pin [launch_pin $end]
  set launch [get_property $launch_pin [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
  set capture [expr {1e12 * [$end target_clk_delay]}]
  set capture_pin [[$end target_clk_path] pin]
  set skew ""
  if {[owner $launch_pin] ne "top" && [owner $capture_pin] ne "top"} {
    set skew [format %+.1f [expr {$capture - $launch}]]
  }
  list [format %.1f $launch] [format %.1f $capture] $skew
}

proc slack_text {end} { format %+.1f [get_property $end slack] }

proc path_text {end} {
  return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}

# report head
set lines {}
lappend lines "wgacc_2x2 bus and drain hops at global route, mode func (ps)"
lappend lines "$database with parasitics estimated from its global routes, the partitions by their timing models"
lappend lines "clocks at the launching and capturing pins: setup at slow with a late launch and an early capture,"
lappend lines "hold at fast with an early launch and a late capture; skew is capture less launch, given between"
lappend lines "partitions only, because a model's clock arcs hold its own tree and a register's do not"
lappend lines "data bits: bus_in_act of the bus and drain_in_data of the drain chain"
lappend lines ""
set format "%-32s %8s %8s %8s %8s   %8s %8s %8s %8s   %10s %10s"
lappend lines [format $format "" "launch" "capture" "skew" "setup" "launch" "capture" "skew" "hold" "data bits" "data bits"]
lappend lines [format $format "hop" "slow" "slow" "slow" "slow" "fast" "fast" "fast" "fast" "setup" "hold"]

# one line a hop, then its worst ends
set ends_text {}
set worst_setup {}
set worst_hold {}
foreach item $hops {
  lassign $item name from to all data
  set label $name
  if {$from ne "top" && $to ne "top" && [row_of $from] != [row_of $to]} { append label " (U-turn)" }
  set setup [worst $name $from $to max slow $all]
  set hold [worst $name $from $to min fast $all]
  set data_setup [worst $name $from $to max slow $data]
  set data_hold [worst $name $from $to min fast $data]
  lappend lines [format $format $label {*}[clocks $setup max] [slack_text $setup] {*}[clocks $hold min] [slack_text $hold] \
    [slack_text $data_setup] [slack_text $data_hold]]
  lappend ends_text "$label: setup [path_text $setup], hold [path_text $hold]"
  lappend worst_setup [list [get_property $setup slack] $label]
  lappend worst_hold [list [get_property $hold slack] $label]
}
lappend lines "" "worst paths" {*}$ends_text ""

# summary, written only once every hop found its paths
lassign [lindex [lsort -real -index 0 $worst_setup] 0] setup_slack setup_hop
lassign [lindex [lsort -real -index 0 $worst_hold] 0] hold_slack hold_hop
lappend lines [format "reported %d hops: worst setup %+.1f at slow on %s, worst hold %+.1f at fast on %s" \
  [llength $hops] $setup_slack $setup_hop $hold_slack $hold_hop]
set channel [open $env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
