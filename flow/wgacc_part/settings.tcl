# wgacc_part layout settings (um)

# floorplan
set utilization 0.53
set site_name asap7sc7p5t
set core_margin 1.08
set macro_master fakeregfile_128x64
set bus_band 30.0
set column_channel 6.0
set lane_channel 6.0
set macro_halo 1.0
set channel_max_density 50

# bank macros by instance: column and row, counted from the west and the south
set macro_slots {
  {g_bank\[0\]*} 0 0
  {g_bank\[1\]*} 1 0
  {g_bank\[2\]*} 0 1
  {g_bank\[3\]*} 1 1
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
set place_density 0.62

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
