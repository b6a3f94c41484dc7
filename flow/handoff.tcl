# Hand-off netlists and self-contained constraints of a routed level, one mode a session. With
# CHECK set, the session reads the written constraints instead and fails unless they time the
# layout exactly as the project's own do.

source [file join [file dirname [info script]] common.tcl]
load_design
set mode $env(MODE)
set views $env(VIEWS_DIR)
set handoff_sdc $views/${level}_$mode.sdc
set timing_text $views/timing_$mode.txt
file delete $timing_text.check
file mkdir $views

# Worst paths to every endpoint group at each corner, as text that two sessions can compare.
proc timing_summary {} {
  with_output_to_variable warnings { report_worst_slack -max }
  set text ""
  foreach scene [sta::scenes] {
    foreach delay {max min} {
      with_output_to_variable report [list report_checks -path_delay $delay -scenes [$scene name] -format end \
        -group_path_count 50 -digits 2]
      append text "[$scene name] $delay\n$report\n"
    }
  }
  return $text
}

# at_mean_arrival of the sign-off's procedures, with the reference pin as a query and its mean
# arrival noted in the written file
proc reference_clock {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "$clock has no reference pin: the clock tree is not seen" }
  set pin [get_full_name [lindex $words $at+1]]
  lset words $at+1 "\[get_pins [list $pin]\]"
  set arrivals [lmap scene [sta::scenes] {
    format "%.1f ps (%s)" [mean_clock_arrival $clock [$scene name]] [$scene name]
  }]
  interp eval $::expander [list lappend ::lines \
    "# $clock: mean register arrival [join $arrivals {, }], reference pin $pin"]
  return $words
}

# Copies an SDC with every variable, expression and procedure resolved. Object queries stay as
# they are, comments are kept, and the sourced procedures give way to propagated clocks and a
# named reference pin.
proc expand_sdc {source target header} {
  set ::expander [interp create]
  interp alias $::expander at_mean_arrival {} reference_clock
  interp eval $::expander {
    set lines {}
    proc word {text} {
      if {[regexp {^\[[a-z_]+ .*\]$|^\[[a-z_]+\]$} $text]} { return $text }
      return [list $text]
    }
    proc unknown {name args} {
      lappend ::lines [join [lmap text [list $name {*}$args] { word $text }]]
      return
    }
    proc query_text {name words} {
      set text "\[$name"
      foreach word $words { append text " " [list $word] }
      return "$text\]"
    }
    foreach query {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks} {
      proc $query args "query_text $query \$args"
    }
    proc source {file} {
      lappend ::lines "# Clocks are propagated through the routed tree. The port delays count from a reference pin,"
      lappend ::lines "# the register clock pin whose arrival lies nearest the mean of all registers."
      lappend ::lines "set_propagated_clock \[all_clocks\]"
    }
  }

  set channel [open $source]
  set text [read $channel]
  close $channel
  set command ""
  foreach line [split [string trimright $text \n] \n] {
    append command $line \n
    if {![info complete $command]} continue
    set trimmed [string trim $command]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      interp eval $::expander [list lappend ::lines [string trimright $command \n]]
    } else {
      interp eval $::expander $command
    }
    set command ""
  }
  set lines [interp eval $::expander {set ::lines}]
  interp delete $::expander

  set channel [open $target w]
  puts $channel [lindex $lines 0]
  foreach line $header { puts $channel "# $line" }
  puts $channel [join [lrange $lines 1 end] \n]
  close $channel
  foreach line $lines {
    regsub -all {\{[^\}]*\}} $line {} bare
    if {[string index $line 0] ne "#" && [regexp {\$|\mexpr\M|\msource\M|at_mean_arrival} $bare]} {
      error "$target keeps an unresolved line: $line"
    }
  }
}

# The reference pin is chosen on the extracted parasitics, and the SPEF is read again after the
# constraints since loads set later are timed wrongly until it is.
if {![info exists env(CHECK)]} {
  read_spef $env(SPEF)
  read_constraints 1
  read_spef $env(SPEF)
  set channel [open $timing_text w]
  puts -nonewline $channel [timing_summary]
  close $channel
  expand_sdc $env(SDC) $handoff_sdc [list \
    "Hand-off copy of [file tail $env(SDC)] for the routed layout of commit $env(COMMIT), written by" \
    "flow/handoff.tcl: every value resolved and nothing sourced. Times in ps, loads in fF."]
  puts "handoff: $handoff_sdc written"

  # netlists with and without the cells that have no timing view (fill, tap cells)
  if {$mode eq "func"} {
    set physical {}
    foreach inst [[block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![llength [get_lib_cells -quiet */$master]]} { lappend physical $master }
    }
    set physical [lsort -unique $physical]
    puts "handoff: physical-only cells [join $physical {, }]"
    write_verilog -remove_cells $physical $views/$level.v
    write_verilog -include_pwr_gnd $views/${level}_physical.v
  }
} else {
  set ::clock_tree_built 1
  read_sdc $handoff_sdc
  read_spef $env(SPEF)
  set channel [open $timing_text]
  set expected [read $channel]
  close $channel
  set seen [timing_summary]
  if {$seen ne $expected} {
    set channel [open $timing_text.check w]
    puts -nonewline $channel $seen
    close $channel
    error "$handoff_sdc times the layout differently from [file tail $env(SDC)]: see $timing_text.check"
  }
  puts "handoff: $handoff_sdc times the layout as [file tail $env(SDC)] does"
}
