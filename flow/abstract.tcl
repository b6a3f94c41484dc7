# Views of the routed partition for the top: LEF, netlist, SPEF, and a timing model of the
# corner that this session has loaded

source [file join [file dirname [info script]] common.tcl]
load_design
read_constraints 1
# The driving cell on the clock port would be counted into every arc of the model.
set_drive 0 [get_ports clk]

file mkdir $build/abstract
set corner $env(CORNER)
extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $build/abstract/${level}_$corner.spef
read_spef $build/abstract/${level}_$corner.spef
tee -file $build/reports/abstract_$corner.txt {report_clock_skew -digits 1}
write_timing_model -library_name ${level}_$corner -cell_name $level $build/abstract/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
  write_verilog $build/abstract/$level.v
  file copy -force $build/abstract/${level}_$corner.spef $build/abstract/$level.spef
}
