# wgacc layout settings (um)

# floorplan
set site_name asap7sc7p5t
set core_margin 1.08
set utilization 0.45
set partition_master wgacc_part
set partitions {u_part0 u_part1 u_part2 u_part3}
set partition_channel 8.0
set partition_x_grid 1.728
set partition_y_grid 0.192
set corridor 6.0
set east_margin 2.0
set store_master fakeram_256x128
set store_channel 5.0
set logic_strip_least 20.0
# The released footprint: 1,225.9 um2 of the top's own cells at 45% in the 93.96 um core of
# release 1.0 gave a logic strip of 28.99 um, and every later top keeps the same outline.
set fixed_logic_strip 28.99
set macro_halo 1.0

# The 84 um store macros stand over the 80 west pins (7.7 um at 0.096 um), 1 um above the core's
# edge and with 1 um to spare, so the core is 93.96 um high. With a west end of about 65 um, four
# partitions of 69.8 um and channels of 8 to 9.7 um the die comes to about 385 x 96 um, 4:1.
set west_pin_start 1.0
set store_clearance 1.0

# One third of M7 stays free for the core's own wiring, in bands a third of their pitch wide. The
# pitch is half the partitions' pitch, so every partition sees the same bands, and the windows
# between them stand over the middle of each partition and over each channel.
set m7_bands_per_partition 2
set m7_band_share [expr {1.0 / 3}]

# pins
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_tracks 2

# grid and routing
set signal_layers M2-M7
# The M8 and M9 straps are both supply pins, so the level above can join the grid on either.
set supply_pin_layers {M8 M9}
set m5_straps {0.12 0.072 5.4 0.3}
set m6_straps {0.288 0.096 5.4 0.513}
# M7: pairs of the widest strap the kit allows, spread over each window between the bands, 0.6 um
# in from its edges. M8 and M9 carry only power: straps of the widest M8 and one a net every 10 um
# on M8 and every 8 um on M9. The M9 straps of each net stand 4 um either side of the core's
# bumps (VDD every 40 um from x = 12 um, VSS 20 um east of each), so that every 16 um bump pad
# covers two M9 straps of its net.
set m7_straps {0.544 0.544}
set m7_pairs_per_window 3
set m7_window_margin 0.6
set m8_straps {2.0 3.0 10.0 2.0}
set m9_straps {2.0 2.0 8.0 2.92}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
# design repair at placement (percent of the slew limit kept free): the top's scan_en tree reached
# 0.40 ns against 0.32 after routing with none
set repair_slew_margin 20
set place_density 0.55

# clock trees and repair (ps)
set sram_masters fakeram_256x128
set sram_clock_pin_names {clk}
set clock_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set sram_leaf_buffer BUFx12_ASAP7_75t_L
set trunk_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 50
set hold_margin 15
set eco_hold_margin 10
# A partition's registers see the clock about 155 ps after its pin at the slow corner (its
# timing view). The trunk brings the pins the clock at about 105, 140, 180 and 205 ps, so the
# stations lie at about 255 to 360 ps. The top's own tree (about 190 ps) starts after the head
# buffer, which puts the top's registers at about 205 ps, ahead of every partition. Starting it
# one repeater later moved them 35 ps and left the hold buffers as they were (1,232 against 1,242).
set core_tree_tap 0

# routing
set port_buffer BUFx3_ASAP7_75t_L
set constant_ports {scan_en test_mode}
set clock_layers M4-M7
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# scan
set scan_chains 9
set core_chains 8
set scan_flops {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set sync_first_stages {*u_*sync*.stage1*}

# Flops with a reset, one of which ends each chain so that scan_out is known after a functional
# reset. Synthesis names a register whose synchronous reset it keeps after its cell type, but it
# folds most of the core's resets into the logic ahead of the flop, so valid and state bits that
# the RTL resets are named as well.
set reset_flops {
  *$_SDFF*
  u_sequencer.issue_valid$*
  u_sequencer.read_valid$*
  u_bus_launch.bus_acc_valid$*
  u_bus_launch.bus_drain_valid$*
  u_drain_scheduler.drain_valid$*
  u_ingress.classify_valid$*
  u_egress_register.egress_valid$*
  u_core_control.tile_open$*
  u_core_control.configured$*
  u_core_control.ingress_open$*
}
# The hclk chain ends on an AHB register, which hresetn resets, so that a fabric reset alone
# makes scan_out[8] known.
set fabric_reset_flops {u_control.u_ahb_slave.*$_SDFF*}
