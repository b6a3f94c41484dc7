# wgacc_1g_eco2, scan shift mode of the spare top after ECO 2, as the spare top's (ps, fF)

# shift clocks
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 70 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# The chains never mix the clocks, and the functional crossings keep their bound and their
# two-flop synchronizers while the chains shift.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The capturing side samples asynchronously, so the crossings carry no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# test inputs
# scan_en is held high while the chains shift, so every scan flop takes its SI pin.
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high in test, so rst_n takes the place of the reset synchronizer's two flops.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The store SRAM has a typical view only, so its own delays carry twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# core reset
# rst_n stays asynchronous to the reset synchronizer while the chains shift, whose flops are
# off the chains and bypassed by test_mode, so its release there has no removal requirement.
# Elsewhere rst_n is timed as an input of clk.
set_false_path -hold -from [get_ports rst_n] \
  -to [get_pins {u_reset_control.u_reset_sync.stage1$_DFF_PN0_/RESETN u_reset_control.u_reset_sync.stage2$_DFF_PN0_/RESETN}]

# every port at 30% of the shift period, on the clock of its side
set budget [expr {0.30 * $period}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hready ahb_hwdata* hresetn scan_in[8]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[8]}]
set core_inputs [get_ports {rst_n ingress_data* ingress_tag* ingress_valid egress_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {ingress_ready egress_data* egress_tag* egress_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max $budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
