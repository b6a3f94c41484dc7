# Global route, judged on its parasitics before the detailed route

source [file join [file dirname [info script]] common.tcl]
load_design
read_constraints 1
set_dont_use $env(DONT_USE)

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# last repair on the routes, then the routes of what it moved
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin {*}[setup_margin_option]
buffer_bare_inputs $port_buffer $constant_ports
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_stage
save_stage
