# Views of a routed level for the level above: LEF, netlist, SPEF, and a timing model of the
# corner that this session has loaded

source [file join [file dirname [info script]] common.tcl]
load_design

# A driving cell on a clock port can be counted into every arc of a model, and set_drive 0
# does not take it off, so the views are timed with a copy of the constraints that gives it to
# the data inputs only.
file mkdir $build/abstract
set corner $env(CORNER)
set channel [open $env(SDC)]
set constraints [read $channel]
close $channel
if {![regsub -all -line {^(set_driving_cell .*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]} {
  error "$env(SDC) sets no driving cell on all inputs"
}
set env(SDC) $build/abstract/${level}_$corner.sdc
set channel [open $env(SDC) w]
puts -nonewline $channel $constraints
close $channel
read_constraints 1

extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $build/abstract/${level}_$corner.spef
read_spef $build/abstract/${level}_$corner.spef
tee -file $build/reports/abstract_$corner.txt {report_clock_skew -digits 1}
# The library carries the level's name, so that the grades' models of one module differ.
write_timing_model -library_name ${level}_$corner -cell_name $env(TOP) $build/abstract/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
  source $flow_dir/abstract_lef.tcl
  open_reserved_layers $build/abstract/$level.lef
  write_verilog $build/abstract/$level.v
  file copy -force $build/abstract/${level}_$corner.spef $build/abstract/$level.spef
}
