# Detailed route, antenna check and filler cells, then timing on extracted parasitics

source [file join [file dirname [info script]] common.tcl]
load_design
read_constraints 1

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $build/reports/antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build/reports/route_check.txt

# Extraction drops the router's patches, so the layout is saved first.
save_stage
extract_parasitics -ext_model_file $env(PLATFORM)/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef
report_stage
