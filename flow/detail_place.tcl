# Design repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_design
read_constraints
set_dont_use $env(DONT_USE)

estimate_parasitics -placement
buffer_ports -inputs -outputs
# scan_en is held by case analysis in this mode, so its net is only buffered when asked for.
# The level's slew margin leaves room for what routing adds to long trees such as scan_en's.
repair_design -case_ports -slew_margin $repair_slew_margin
repair_timing -setup {*}[setup_margin_option]

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/detail_place_check.txt

save_stage
