# wgacc_eco1, functional mode of the top with ECO 1, as the released top's (ps, fF)

# core clock
set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
set hclk_period 2222
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 70 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Every crossing between the clocks goes through a two-flop synchronizer or holds its data
# while a synchronized flag qualifies it, so only the delay to the first flop is bounded.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The capturing side samples asynchronously, so the crossings carry no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# test inputs
# scan_en is held low in functional operation, so the scan multiplexers pass only functional data.
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low in functional operation, so the core reset comes from the synchronizer.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The store SRAM has a typical view only, so its own delays carry twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 6 [get_ports ahb_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# core reset
# rst_n is asserted asynchronously and released through the reset synchronizer, so only its
# delay to the synchronizer is bounded, and it has no hold requirement.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# wavelet links
set ingress_inputs [get_ports {ingress_data* ingress_tag* ingress_valid}]
set_input_delay {*}$core -max 450 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 500 [get_ports ingress_ready]
set_output_delay {*}$core -min 0 [get_ports ingress_ready]
set egress_outputs [get_ports {egress_data* egress_tag* egress_valid}]
set_output_delay {*}$core -max 500 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 450 [get_ports egress_ready]
set_input_delay {*}$core -min 0 [get_ports egress_ready]

# AHB-Lite slave and fabric reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hready ahb_hwdata* hresetn}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chains, used in the shift mode, at 30% of the period of each chain's clock
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max [expr {0.30 * $clk_period}] $core_chains
set_input_delay {*}$core -min 0 $core_chains
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max [expr {0.30 * $clk_period}] $core_chains
set_output_delay {*}$core -min 0 $core_chains
set_input_delay {*}$fabric -max [expr {0.30 * $hclk_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max [expr {0.30 * $hclk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]
