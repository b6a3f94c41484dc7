# wgacc_2x2 layout settings: the released top's, with the partitions in two rows (um)
source [file join [file dirname [info script]] .. wgacc settings.tcl]

# floorplan
# South row west to east in R0, north row west to east mirrored about the y axis, so that the bus
# runs east along the south row, turns north in the east margin and runs west along the north row.
set partition_rows {{u_part0 u_part1} {u_part3 u_part2}}
set row_orientations {R0 MY}
# The middle channel carries the north row's clock trunk, whose partition pins face it.
set middle_channel 8.0
# The east margin takes the turn of the bus, the drain chain and the scan lines between the rows.
set east_margin 8.0
# Pin heights of the mirrored row stay those of the released partition, so the y grid keeps its
# M4 and M6 pins on track. The x grid is a whole number of M5 pitches and sites, and the M5 pins
# of the partition (clk, scan_en) lie at the same offset from a track whether it is mirrored or not.
set partition_x_grid 1.728

# clock trees
# The store macros were clocked after the registers that write them, and hold repair spent 730
# buffers on their data inputs in release 1.0, so their leaves hang one tree level higher.
set sram_leaf_rise 1

# scan
# Shift hops between flops on different clock branches took most of the hold buffers of the scan
# paths, so each chain runs through one clock net's flops before the next.
set scan_order_by_clock 1
