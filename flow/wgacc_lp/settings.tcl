# wgacc_lp layout settings: the released top's, with its outline held, the 1 GHz grade's hold methods and gated SRAM clocks (um, ps)
source [file join [file dirname [info script]] .. wgacc settings.tcl]

# clock tree
# Each store macro has a clock gate of its own, placed on the register tree as the partition's
# register files are.
set sram_gate_rise 2
set sram_gate_delay_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set sram_gate_leaf_buffers {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The store's inputs need 50 ps of hold, about 43 ps more than their registers give when both
# see the clock together. Within 10 ps of the registers' mean the store took 628 to 646 hold
# buffers, so it is clocked 40 ps early, as in the 1 GHz grade, which left 113.
set sram_gate_offset -40
# Hold is repaired with the shift constraints at the fast corner as well.
set shift_hold_repair 1

# scan
# Shift hops between flops on different clock branches took most of the hold buffers of the scan
# paths, so each chain runs through one clock net's flops before the next.
set scan_order_by_clock 1

# power
# Setup slack above 25 ps goes back to slower threshold voltages on the routed database, as in
# the 1 GHz grade.
set power_recovery_margin 25
