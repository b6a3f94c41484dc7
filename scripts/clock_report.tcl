# Clock insertion delay and skew of one view of wgacc at one corner

source [file join [file dirname [info script]] analysis_load.tcl]
set report $env(REPORT)
set summary $env(SUMMARY)
set sram_cells $env(SRAM_CELLS)
file mkdir [file dirname $report]

proc quoted {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

# Latency of a rising edge at a clock pin, midway between early and late as the port
# budgets count it, or "" where the clock does not reach the pin.
proc latency {pin clock} {
  # A partition's clk pin in the flat view can share its name with a pin inside, which
  # report_arrival refuses, so the pin's own arrival properties stand in there.
  if {[catch { with_output_to_variable text { report_arrival -digits 3 $pin } }]} {
    if {$clock ni [lmap item [get_property $pin clocks] { get_name $item }]} { return "" }
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2.0}
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]
}

# clock pins by group: registers of the top or of each partition, SRAMs, partition taps
set register_pins {}
set sram_pins {}
set tap_pins {}
set clock_pin_of {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set instance [get_property $pin instance]
  set reference [get_property $instance ref_name]
  set name [get_full_name $pin]
  if {$reference in $sram_cells} {
    lappend sram_pins $pin
  } elseif {$reference eq "wgacc_part"} {
    lappend tap_pins $pin
  } else {
    set group [expr {$view eq "part" ? "wgacc_part" : "wgacc"}]
    if {$view eq "flat" && [regexp {^([^/]+)/} $name -> prefix] && $prefix in $partitions} { set group $prefix }
    dict lappend register_pins $group $pin
    dict set clock_pin_of [get_full_name $instance] $pin
  }
}

# A level that gives its count of store macros has each store's clock pin reported against the
# registers that drive its inputs or take its outputs.
set store_lines {}
if {[info exists env(STORE_MACROS)] && $env(STORE_MACROS) ne "" && $view ne "part"} {
  set stores {}
  foreach master $env(STORE_CELLS) {
    lappend stores {*}[get_cells -quiet -hierarchical -filter "ref_name == $master"]
  }
  if {[llength $stores] != $env(STORE_MACROS)} {
    error "$view, $corner: [llength $stores] store macros of $env(STORE_CELLS), the design has $env(STORE_MACROS)"
  }
  foreach store [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $stores] {
    set clock_pins [lmap pin $sram_pins { expr {[get_property $pin instance] eq $store ? $pin : [continue]} }]
    if {[llength $clock_pins] != 1} { error "[get_full_name $store] has [llength $clock_pins] clock pins" }
    set inputs [lmap pin [get_pins -of_objects $store -filter "direction == input"] {
      expr {$pin in $clock_pins ? [continue] : $pin} }]
    set outputs [get_pins -of_objects $store -filter "direction == output"]
    set neighbours {}
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
        [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
      set name [get_full_name $cell]
      if {[dict exists $clock_pin_of $name]} { dict set neighbours $name [dict get $clock_pin_of $name] }
    }
    if {![dict size $neighbours]} { error "no register drives or takes [get_full_name $store]" }
    lappend store_lines [lindex $clock_pins 0] [dict values $neighbours]
  }
}
foreach pin [get_pins -quiet -hierarchical */clk] {
  if {[get_property [get_property $pin instance] ref_name] eq "wgacc_part" && $pin ni $tap_pins} {
    lappend tap_pins $pin
  }
}
if {![dict size $register_pins]} { error "$view, $corner: no register clock pins" }

set channel [open $report w]
puts $channel "wgacc clock report, view $view, corner $corner, propagated clocks, 5% OCV"
foreach line $source_lines { puts $channel $line }
puts $channel "latency: rising edge at the clock pin, midway between early and late (ps)"
close $channel

set clock_json {}
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set channel [open $report a]
  puts $channel "\nclock $clock"
  puts $channel [format "  %-14s %9s %8s %8s %8s %8s" registers count min mean max spread]

  # register latencies by group, and all together
  set group_json {}
  set every {}
  set means {}
  dict for {group pins} $register_pins {
    set values {}
    foreach pin $pins {
      set value [latency $pin $clock]
      if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} continue
    lappend every {*}$values
    lassign [statistics $values] count least mean most
    dict set means $group $mean
    puts $channel [format "  %-14s %9d %8.1f %8.1f %8.1f %8.1f" $group $count $least $mean $most [expr {$most - $least}]]
    lappend group_json "[quoted $group]: {\"count\": $count, \"min\": $least, \"mean\": $mean, \"max\": $most}"
  }
  if {![llength $every]} {
    close $channel
    continue
  }
  if {[dict size $means] > 1} {
    lassign [statistics $every] count least mean most
    puts $channel [format "  %-14s %9d %8.1f %8.1f %8.1f %8.1f" all $count $least $mean $most [expr {$most - $least}]]
    lappend group_json "\"all\": {\"count\": $count, \"min\": $least, \"mean\": $mean, \"max\": $most}"
  }

  # partition taps of the top's trunk
  set tap_json {}
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $tap_pins] {
    set value [latency $pin $clock]
    if {$value eq ""} continue
    if {![llength $tap_json]} { puts $channel "  partition clk pins (taps)" }
    puts $channel [format "    %-30s %8.1f" [get_full_name $pin] $value]
    lappend tap_json "[quoted [get_full_name $pin]]: $value"
  }

  # SRAM clock pins against the mean of the registers of their own level
  set sram_json {}
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_pins] {
    set value [latency $pin $clock]
    if {$value eq ""} continue
    set name [get_full_name $pin]
    set group [expr {$view eq "part" ? "wgacc_part" : "wgacc"}]
    if {$view eq "flat" && [regexp {^([^/]+)/} $name -> prefix] && $prefix in $partitions} { set group $prefix }
    if {![dict exists $means $group]} continue
    set offset [expr {$value - [dict get $means $group]}]
    set slew [get_property $pin slew_max_rise]
    if {![llength $sram_json]} {
      puts $channel [format "  %-44s %8s %8s %8s" "SRAM clock pins" arrival "- mean" slew]
    }
    puts $channel [format "    %-42s %8.1f %+8.1f %8.1f" $name $value $offset $slew]
    lappend sram_json "[quoted $name]: {\"arrival\": $value, \"offset\": $offset, \"slew\": $slew}"
  }

  # store clock pins against the mean of their own registers
  set store_json {}
  foreach {pin registers} $store_lines {
    set value [latency $pin $clock]
    if {$value eq ""} continue
    set values [lmap register $registers { set at [latency $register $clock]; expr {$at eq "" ? [continue] : $at} }]
    if {![llength $values]} { error "[get_full_name $pin]: no register of the store sees $clock" }
    lassign [statistics $values] count least mean most
    set offset [expr {$value - $mean}]
    set slew [get_property $pin slew_max_rise]
    if {![llength $store_json]} {
      puts $channel [format "  %-44s %8s %8s %9s %8s %8s" "store clock pins" arrival slew registers mean "- mean"]
    }
    puts $channel [format "    %-42s %8.1f %8.1f %9d %8.1f %+8.1f" [get_full_name $pin] $value $slew $count $mean $offset]
    lappend store_json "[quoted [get_full_name $pin]]: {\"arrival\": $value, \"slew\": $slew, \"registers\": $count,\
 \"register_mean\": $mean, \"offset\": $offset}"
  }
  puts $channel ""
  close $channel

  # skew between registers joined by a path, uncertainty and CRPR included
  foreach side {-setup -hold} {
    tee -file $report -append [list report_clock_skew $side -clocks $clock -digits 1]
  }
  set store_entry [expr {[llength $store_lines] ? ", \"stores\": {[join $store_json {, }]}" : ""}]
  lappend clock_json "    [quoted $clock]: {\"registers\": {[join $group_json {, }]}, \"taps\": {[join $tap_json {, }]}, \"srams\": {[join $sram_json {, }]}$store_entry}"
}

set channel [open $summary w]
puts $channel "{\n  \"view\": [quoted $view], \"corner\": [quoted $corner],"
puts $channel "  \"sources\": \[[join [lmap line $source_lines { quoted $line }] {, }]\],"
puts $channel "  \"clocks\": {\n[join $clock_json ",\n"]\n  }\n}"
close $channel
