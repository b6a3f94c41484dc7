# Timing of ECO 2's link gate on the routed database, with the parasitics that the ECO stage
# extracted and both corners loaded as that stage loads them

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set database $env(INPUT)
set spef [file rootname $database].spef
foreach file [list $database $spef] {
  if {![file exists $file]} { error "$file is missing" }
}
load_design
read_constraints 1
read_spef $spef

proc one_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} { error "[llength $cells] cells match $pattern" }
  return $cells
}

proc output_pin {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $pins] != 1} { error "[get_full_name $cell] has [llength $pins] outputs" }
  return $pins
}

# The worst path of one check, listed in full in the log and in a line of the report. A check
# that finds no path fails.
set lines {}
set slacks {max {} min {}}
proc check {label delay scene args} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { error "no path for $label" }
  set end [lindex $ends 0]
  puts "\n$label"
  report_checks -path_delay $delay -scenes $scene -group_path_count 1 -digits 1 -fields {cap slew input_pins} \
    {*}$args
  lappend ::lines [format "%s: %+.1f, %s to %s" $label [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  dict lappend ::slacks $delay [get_property $end slack]
  return $end
}

# link gate cells and ports
set flop [one_cell $env(LINK_FLOP)]
set flop_name [get_full_name $flop]
set gates [lmap name $env(LINK_GATES) { one_cell $name }]
set gate_names [lmap gate $gates { get_full_name $gate }]
set sync_stage [one_cell {u_reset_control.u_reset_sync.stage2*}]
set ports [get_ports -quiet {ingress_ready egress_valid}]
if {[llength $ports] != 2} { error "the link ports ingress_ready and egress_valid are not both found" }
set flop_d [get_pins -quiet $flop_name/D]
if {![llength $flop_d]} { error "$flop_name has no D pin" }
set through {}
foreach gate $gates { lappend through -through [output_pin $gate] }

# setup at the slow corner
lappend lines "wgacc_1g_eco2 link gate, mode func, $database with [file tail $spef] (ps)"
set setup [check "setup at slow, through the link gates" max slow {*}$through -to $ports]

# Each gate is charged with the wire into it as well as its own arc, so the sum is the time
# from the driver of link_enable to the output of the last gate.
set cells {}
set previous ""
set first ""
foreach point [get_property $setup points] {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  if {[get_property $pin direction] ne "output"} continue
  set cell [get_property $pin instance]
  set name [get_full_name $cell]
  if {$name eq ""} { set name [get_full_name $pin] }
  if {$name in $gate_names} {
    if {$first eq ""} { set first $previous }
    lappend lines [format "  %s (%s): %.1f" $name [get_property $cell ref_name] [expr {$arrival - $previous}]]
    set last $arrival
  }
  lappend cells $name
  set previous $arrival
}
if {$first eq ""} { error "the setup path passes none of $gate_names" }
lappend lines [format "  link gates together: %.1f" [expr {$last - $first}]]
lappend lines "  cells: [join $cells { -> }]"

check "setup at slow, $flop_name to the link ports" max slow -from $flop -to $ports
check "setup at slow, into $flop_name/D" max slow -from $sync_stage -to $flop_d

# hold at the fast corner
check "hold at fast, through the link gates" min fast {*}$through -to $ports
check "hold at fast, $flop_name to the link ports" min fast -from $flop -to $ports
check "hold at fast, into $flop_name/D" min fast -from $sync_stage -to $flop_d

# summary, written only once every check found its path
set count [expr {[llength [dict get $slacks max]] + [llength [dict get $slacks min]]}]
lappend lines [format "reported %d paths of the link gate through %s: worst setup %+.1f at slow, worst hold %+.1f at fast" \
  $count [join $gate_names " and "] [tcl::mathfunc::min {*}[dict get $slacks max]] \
  [tcl::mathfunc::min {*}[dict get $slacks min]]]
set channel [open $env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
