# ECO on the routed layout: hold buffers and sizing on extracted parasitics, then the routes of
# what changed

source [file join [file dirname [info script]] common.tcl]
load_design
read_constraints 1
set_dont_use $env(DONT_USE)

extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef

remove_fillers
global_route -start_incremental
# Slew on the long trees of held inputs such as scan_en is repaired on the routed wires. The
# timer gives a held net no transitions, so the hold is lifted for the repair.
foreach port $constant_ports {
  unset_case_analysis [get_ports $port]
}
repair_design
foreach port $constant_ports {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -hold -hold_margin $eco_hold_margin {*}[setup_margin_option]
detailed_placement
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $build/reports/eco_antenna.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build/reports/eco_check.txt

save_stage
extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef
report_stage
