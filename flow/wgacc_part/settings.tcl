# wgacc_part layout settings (um)

# floorplan
# One row of bank macros under the band: 33.6 + 1 + 30 = 64.6 um, so 240 rows or 64.8 um. The
# cells (1,197 um2 as scan flops) and the macros (1,124 um2) at 53% need 4,380 um2, so the core
# is 67.6 um wide and the die 69.8 x 67.0 um.
set utilization 0.53
set site_name asap7sc7p5t
set core_margin 1.08
set macro_master fakeregfile_128x64
set bus_band 30.0
set column_channel 6.0
set lane_channel 6.0
set macro_halo 1.0
set channel_max_density 50
# Macro edges stand on a 0.432 um grid (sites and M5 tracks) at 0.27, so that the pin edge lies
# 0.03 um east of an M5 track. With 0.006 the router left spacing faults along the pins.
set macro_x_grid 0.432
set macro_x_offset 0.270

# bank macros by instance and column, west to east, lanes 0 and 1 on the west pair
set macro_slots {
  {g_bank\[0\]*} 0
  {g_bank\[2\]*} 1
  {g_bank\[1\]*} 2
  {g_bank\[3\]*} 3
}

# pins in the band, on every second track of each layer
set pin_layers {M4 M6}
set pin_tracks 2
set vertical_pin_layer M5
set bus_fields {reset acc_valid acc_bank acc_row delta act drain_valid drain_bank drain_row drain_select}

# grid: straps as width, spacing, pitch and offset
set signal_layers M2-M6
set supply_pin_layer M6
set m5_straps {0.12 0.072 5.4 0.3}
set m6_straps {0.288 0.096 5.4 0.513}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
# design repair at placement (percent of the slew limit kept free)
set repair_slew_margin 0
set place_density 0.62

# clock tree and repair (ps)
# Sign-off holds the port registers within 30 ps of the mean arrival and the clock pins to 60 ps
# of slew at the typical corner, so the skew bound leaves the router a share of it.
set sram_masters fakeregfile_128x64
set sram_clock_pin_names {rclk wclk}
set clock_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set sram_leaf_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 50
set hold_margin 15
set eco_hold_margin 10

# routing
set port_buffer BUFx3_ASAP7_75t_L
set constant_ports {scan_en}
set clock_layers M4-M6
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# scan
set scan_chains 8
set scan_flops {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set sync_first_stages {*stage1*}

# Flops with a reset, one of which ends each chain so that scan_out is known after a functional
# reset. Synthesis names a register whose synchronous reset it keeps after its cell type.
set reset_flops {*$_SDFF*}
