# wgacc_part_lp, scan shift mode of the revision with gated SRAM clocks (ps, fF)

# shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test inputs
# scan_en is held high while the chains shift, so every scan flop takes its SI pin.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has a typical view only, so its own delays carry twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at 30% of the shift period
set budget [expr {0.30 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The same station registers launch the bus and the drain chain in every mode, so their inputs
# hold until 30 ps after the mean arrival here too, and every output as long.
set hold_delay 30
set_input_delay {*}$outside -min $hold_delay [get_ports {bus_in_* drain_in_*}]
set_output_delay {*}$outside -min -$hold_delay [get_ports {bus_out_* drain_out_*}]
