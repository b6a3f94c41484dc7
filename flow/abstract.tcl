# Abstract of the placed partition for the top: LEF, and a timing model of one corner a session

source [file join [file dirname [info script]] common.tcl]
load_design
read_constraints
# The driving cell on the clock port would be counted into every arc of the model.
set_drive 0 [get_ports clk]
estimate_parasitics -placement

file mkdir $build/abstract
set corner $env(CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $build/abstract/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
