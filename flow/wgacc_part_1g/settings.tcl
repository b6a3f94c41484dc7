# wgacc_part_1g layout settings: the released partition's, with its outline held and the grade's repair targets (um, ps)
source [file join [file dirname [info script]] .. wgacc_part settings.tcl]

# floorplan
# The grade keeps the released outline whatever synthesis gives at 1 GHz: 1,252 sites, 67.61 um.
set core_sites 1252

# repair
# Flat timing across both levels read 11.5 ps less setup than the partition's own run did in
# release 1.1, so setup repair keeps more than that in hand.
set setup_margin 15

# routing
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# clock tree and repair
# The register files were clocked 22 to 27 ps after the flops that write them, and their inputs
# need 50 ps of hold, so their leaves hang one tree level higher.
set sram_leaf_rise 1
# The bus and drain inputs have 30 ps of minimum delay now, which the old margin spent again.
set hold_margin 10

# scan
# Shift hops between flops on different clock branches took most of the hold buffers of the scan
# paths, so each chain runs through one clock net's flops before the next.
set scan_order_by_clock 1

# power
# Setup slack above 20 ps, the flat-timing margin with 5 ps to spare, goes back to slower
# threshold voltages on the routed database.
set power_recovery_margin 20
