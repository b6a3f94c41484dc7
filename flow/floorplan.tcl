# Floorplan: outline, rows, tracks, pins, macros, blockages and taps

source [file join [file dirname [info script]] common.tcl]
load_design
read_constraints

source $flow_dir/$level/floorplan.tcl

check_macros
save_stage
