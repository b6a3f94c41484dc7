# wgacc_1g layout settings: the released top's, with its outline held (um, ps)
source [file join [file dirname [info script]] .. wgacc settings.tcl]

# routing
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# clock tree
# The store macros were clocked after the registers that write them, and hold repair spent 730
# buffers on their data inputs in release 1.0, so their leaves hang one tree level higher.
set sram_leaf_rise 1

# scan
# Shift hops between flops on different clock branches took most of the hold buffers of the scan
# paths, so each chain runs through one clock net's flops before the next.
set scan_order_by_clock 1

# power
# Setup slack above 25 ps goes back to slower threshold voltages on the routed database. With 10 ps
# the egress_ready and ingress cones read 2.1 and 7.5 ps in flat timing.
set power_recovery_margin 25
