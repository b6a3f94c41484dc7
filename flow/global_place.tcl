# Global placement

source [file join [file dirname [info script]] common.tcl]
load_design
read_constraints
set_dont_use $env(DONT_USE)

# spare cells, where the level has them
if {[info exists spare_mix]} { source $flow_dir/spares.tcl }

# registers placed in bands by the pins they serve, where the level has them, held while the
# rest is placed around them
if {[info exists band_pins]} { source $flow_dir/$level/bands.tcl }

global_placement -timing_driven -density $place_density
if {[info exists band_pins]} { foreach flop $band_flops { $flop setPlacementStatus PLACED } }
estimate_parasitics -placement

# no endpoint may be left without a constraint
tee -file $build/reports/global_place_checks.txt {check_setup -verbose -unconstrained_endpoints}
report_worst_slack -max
report_tns
check_clean_setup $build/reports/global_place_checks.txt

save_stage
