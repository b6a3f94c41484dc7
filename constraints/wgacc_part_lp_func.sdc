# wgacc_part_lp, functional mode of the revision with gated SRAM clocks (ps, fF)

# core clock
set period 1111
set setup_uncertainty 35
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test inputs
# scan_en is held low in functional operation, so the scan multiplexers pass only functional data.
set_case_analysis 0 [get_ports scan_en]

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

# An output is valid at the pin by 40% of the period and an input is captured within 45%.
# The setup uncertainty is charged again inside the partition, so it comes off both delays.
set output_delay [expr {$period - round(0.40 * $period) - $setup_uncertainty}]
set input_delay [expr {$period - round(0.45 * $period) - $setup_uncertainty}]

# A neighbour launches the bus and the drain chain from its station registers, so an input
# holds until 30 ps after the mean arrival, and every output must hold as long.
set hold_delay 30

# eastward bus
set_input_delay {*}$outside -max $input_delay [get_ports bus_in_*]
set_input_delay {*}$outside -min $hold_delay [get_ports bus_in_*]
set_output_delay {*}$outside -max $output_delay [get_ports bus_out_*]
set_output_delay {*}$outside -min -$hold_delay [get_ports bus_out_*]

# westward drain chain
set_input_delay {*}$outside -max $input_delay [get_ports drain_in_*]
set_input_delay {*}$outside -min $hold_delay [get_ports drain_in_*]
set_output_delay {*}$outside -max $output_delay [get_ports drain_out_*]
set_output_delay {*}$outside -min -$hold_delay [get_ports drain_out_*]

# scan chains, used in the shift mode, at 30% of the period as there
set scan_budget [expr {0.30 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
