# Set-up shared by the layout stages

set level $env(LEVEL)
set stage $env(STAGE)
set build $env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/$level/settings.tcl
source $env(HOOKS)

# Reads the libraries and the input of the stage: the netlist for the floorplan, else the
# database that the stage before saved. With FAST_LIBERTY set, the slow and the fast corner are
# loaded side by side.
proc load_design {} {
  global env level
  if {[file extension $env(INPUT)] eq ".v"} {
    read_lef $env(TECH_LEF)
    foreach lef [concat $env(CELL_LEF) $env(MACRO_LEF)] { read_lef $lef }
  }
  if {[info exists env(FAST_LIBERTY)] && $env(FAST_LIBERTY) ne ""} {
    define_corners slow fast
    foreach lib [concat $env(LIBERTY) $env(MACRO_LIBERTY)] { read_liberty -corner slow $lib }
    foreach lib [concat $env(FAST_LIBERTY) $env(FAST_MACRO_LIBERTY)] { read_liberty -corner fast $lib }
  } else {
    foreach lib [concat $env(LIBERTY) $env(MACRO_LIBERTY)] { read_liberty $lib }
  }
  if {[file extension $env(INPUT)] eq ".v"} {
    read_verilog $env(INPUT)
    link_design $env(TOP)
  } else {
    read_db $env(INPUT)
  }
}

# Reads the functional constraints and fails on any name that matches nothing. Once the tree
# is built, the port budgets count from the mean arrival at the registers.
proc read_constraints {{tree_built 0}} {
  global env
  set sdc $env(SDC)
  set ::clock_tree_built $tree_built
  set shift_scene [expr {[info exists ::shift_hold_repair] && $tree_built && [info exists env(FAST_LIBERTY)] &&
    $env(FAST_LIBERTY) ne "" && $::stage in {cts global_route detail_route eco}}]
  if {$shift_scene} { set_mode func }
  set log [file join $::build logs $::stage.sdc.log]
  tee -file $log [list read_sdc $sdc]
  if {$shift_scene} { read_shift_scene [string map {_func.sdc _shift.sdc} $sdc] $log }
  set text [read [set channel [open $log]]]
  close $channel
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $text]
  if {[llength $unmatched]} { error "$sdc matches nothing here:\n[join $unmatched \n]" }
  source $env(PLATFORM)/setRC.tcl
}

# The shift constraints at the fast corner as a second mode of the repairing stages, so that repair
# mends hold in both.
# scan_en holds every clock gate open in shift, and a gate whose test enable is constant passes
# no edge in this timer, so the flow's copy of the mode holds the gates' test enables low instead.
proc read_shift_scene {sdc log} {
  global env
  tee -file $log -append [list read_sdc -mode shift $sdc]
  set_mode shift
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
  set_mode func
  define_scene shift_fast -mode shift -liberty [concat $env(FAST_LIBERTY) $env(FAST_MACRO_LIBERTY)]
}

# Setup repair keeps a margin in hand only where the level's settings give one.
proc setup_margin_option {} {
  if {[info exists ::setup_margin]} { return [list -setup_margin $::setup_margin] }
  return {}
}

proc save_stage {} {
  global build stage
  write_db $build/$stage.odb.tmp
  write_def $build/$stage.def
  write_verilog $build/$stage.v
  file rename -force $build/$stage.odb.tmp $build/$stage.odb
}

proc block {} { ord::get_db_block }

proc microns {dbu} { expr {double($dbu) / [[block] getDbUnitsPerMicron]} }

proc dbu {microns} { expr {round($microns * [[block] getDbUnitsPerMicron])} }

proc macro_instances {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Fails unless every macro is fixed inside the core, on the site grid, and clear of the others.
proc check_macros {} {
  set core [[block] getCoreArea]
  set site [[lindex [[block] getRows] 0] getSite]
  set step [$site getWidth]
  set faults {}
  set boxes {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $step} { lappend faults "$name is off the site grid" }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} { error "illegal macro placement:\n[join $faults \n]" }
  puts "macros: [llength [macro_instances]] placed legally"
}

# Fails if check_setup found anything: unconstrained endpoints, unclocked registers, loops.
proc check_clean_setup {report} {
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} { error "check_setup is not clean:\n[string range $text 0 2000]" }
}

# Worst setup and hold slack of each corner with its worst endpoints, the total negative slack
# over both corners and the cell area
proc report_stage {} {
  set report $::build/reports/$::stage.txt
  set channel [open $report w]
  puts $channel "$::level, stage $::stage, mode func"
  close $channel
  foreach scene [sta::scenes] {
    foreach delay {max min} {
      set channel [open $report a]
      puts $channel "\n[$scene name] corner, [dict get {max setup min hold} $delay]"
      close $channel
      tee -file $report -append [list report_checks -path_delay $delay -scenes [$scene name] -format slack_only \
        -digits 1]
      tee -file $report -append [list report_checks -path_delay $delay -scenes [$scene name] -format end \
        -group_path_count 3 -digits 1]
    }
  }
  foreach command {
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -min -digits 1}
    {report_design_area}
  } {
    tee -file $report -append $command
  }
}

# Puts a buffer on each switching input whose net meets logic directly, since repair can take
# out the buffers that buffer_ports gave them. Clocks and constant_ports are left alone.
proc buffer_bare_inputs {buffer constant_ports} {
  set added 0
  foreach port [[block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$port getName] in $constant_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set name [string map {[ _ ] _} [$port getName]]
    insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name port_$name -net_name port_$name
    incr added
    puts "input [$port getName]: buffer added"
  }
  puts "bare inputs buffered: $added"
}
