# wgacc_part_lp layout settings: the released partition's, with its outline held, the 1 GHz grade's hold methods and gated SRAM clocks (um, ps)
source [file join [file dirname [info script]] .. wgacc_part settings.tcl]

# floorplan
# The revision keeps the released outline whatever synthesis gives: 1,252 sites, 67.61 um.
set core_sites 1252

# repair
# Flat timing across both levels read 11.5 ps less setup than the partition's own run did in
# release 1.1, so setup repair keeps more than that in hand.
set setup_margin 15

# clock tree and repair
# Each register file has a clock gate of its own. The gate hangs up to two levels above the
# register leaves' parents, with a delay buffer or none in front of it and a leaf of the size
# that puts its macro nearest the offset below.
set sram_gate_rise 2
set sram_gate_delay_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set sram_gate_leaf_buffers {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The macros' inputs need 50 ps of hold. Clocked 2 to 6 ps after their registers' mean they took
# 68 hold buffers at the write data, and 6 ps before it 26, which the read paths gain.
set sram_gate_offset -6
# The bus and drain inputs have 30 ps of minimum delay, which the old margin spent again.
set hold_margin 10
# Hold is repaired with the shift constraints at the fast corner as well.
set shift_hold_repair 1

# scan
# Shift hops between flops on different clock branches took most of the hold buffers of the scan
# paths, so each chain runs through one clock net's flops before the next.
set scan_order_by_clock 1

# power
# Setup slack above 20 ps, the flat-timing margin with 5 ps to spare, goes back to slower
# threshold voltages on the routed database.
set power_recovery_margin 20
