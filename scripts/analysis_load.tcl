# Loads one view of wgacc for analysis: the partition alone, the top with partition views, or both flat

set view $env(VIEW)
set corner $env(CORNER)
set partitions $env(PARTITIONS)

proc require_files {files} {
  set missing {}
  foreach file $files {
    if {![file isfile $file]} { lappend missing $file }
  }
  if {[llength $missing]} { error "missing input: [join [lsort -unique $missing] {, }]" }
}

# inputs of the view
set netlists {}
set inputs [concat $env(LIBERTY) $env(SDC)]
if {$view in {part flat}} {
  lappend netlists $env(PART_NETLIST)
  lappend inputs $env(PART_NETLIST) $env(PART_SPEF)
}
if {$view in {top flat}} {
  lappend netlists $env(TOP_NETLIST)
  lappend inputs $env(TOP_NETLIST) $env(TOP_SPEF)
}
if {$view eq "top"} { lappend inputs $env(PART_LIBERTY) }
require_files $inputs

# libraries of the corner
foreach lib $env(LIBERTY) { read_liberty $lib }
if {$view eq "top"} { read_liberty $env(PART_LIBERTY) }

# netlists
foreach netlist $netlists { read_verilog $netlist }
set top_cell [expr {$view eq "part" ? "wgacc_part" : "wgacc"}]
if {![link_design -hier $top_cell]} { error "$top_cell does not link" }
if {$view eq "flat"} {
  foreach partition $partitions {
    if {![llength [get_cells -quiet $partition/*]]} { error "$partition is not linked to the partition netlist" }
  }
}

# parasitics
if {$view in {part flat}} {
  set part_paths [expr {$view eq "flat" ? $partitions : {{}}}]
  foreach path $part_paths {
    if {$path eq ""} {
      read_spef $env(PART_SPEF)
    } else {
      read_spef -path $path $env(PART_SPEF)
    }
  }
}
if {$view in {top flat}} { read_spef $env(TOP_SPEF) }

# The port budgets of the SDC count from the mean register arrival once the clocks are
# propagated, so the sign-off's SDC procedures are told that the tree stands before the file is read.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# Only the partition's own constraints derate its register files, so the flat view adds
# their typical-view margin here.
if {$view eq "flat"} {
  foreach cell $env(TYPICAL_VIEW_CELLS) {
    set lib_cells [get_lib_cells -quiet */$cell]
    if {![llength $lib_cells]} continue
    set_timing_derate -early -cell_delay 0.90 $lib_cells
    set_timing_derate -late -cell_delay 1.10 $lib_cells
  }
}

# what was read, for the head of every report
set source_lines {}
if {$view in {part flat}} { lappend source_lines "wgacc_part: $env(PART_SOURCE)" }
if {$view in {top flat}} { lappend source_lines "wgacc: $env(TOP_SOURCE)" }
