# Synthesis of one level, set up by the Makefile through the environment

set top $env(TOP)
set out $env(OUT_DIR)
set_thread_count $env(THREADS)

# libraries, macros last
foreach lib $env(LIBERTY) { read_liberty $lib }
foreach lib $env(MACRO_LIBERTY) { read_liberty $lib }
set_dont_use $env(DONT_USE)

# sources
foreach box $env(BLACKBOXES) { read_rtl -blackbox $box }
read_rtl -top $top {*}$env(RTL_FILES)

# Registers must pair by name with the RTL for the sign-off's rtl check and the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $env(SIGNOFF_DIR) $env(SDC)

synthesize -stages $out/stages
write_netlist $out/synth.v

# reports
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 5 > $out/reports/synth_checks.txt
