# wgacc_lp_ram256 layout settings: the low-power top's, with the activation store on one 256x256 macro (um, ps)
source [file join [file dirname [info script]] .. wgacc_lp settings.tcl]

# store
# Every stage and check of this level finds the store by this master and fails on any other count.
set store_master fakeram7_256x256
set store_macros 1
set sram_masters $store_master

# floorplan
# The one macro is 33.25 um wide, so the logic strip takes the released channel and the second
# half's width: 2 x 16.72 + 5.0 + 28.99 - 33.25 = 34.18 um, and the partitions stay put.
set fixed_logic_strip 34.18

# The store's 512 data pins sit on its east edge every 0.144 um on M4. A cell-free strip of two
# gcell columns (0.57 um each) keeps the edge for their escape. The global route used 21 to 25% of
# M4 in each column, with no gcell full, at four columns (2.0 um) as at two.
set pin_edge_strip 1.15

# pins
# The released top's AHB-Lite pins start 2 um east of its second store half, at x = 41.562 um.
set north_pin_start 41.562

# placement
# The bus launch's read registers and the loader's line registers stand in two bands against the
# strip, in the order of the macro pins that they take or drive, two flops a row.
set band_pins {rd_out wd_in}
set band_columns 2

# clock tree
# The leaf drives one 25 fF pin, so only the strongest leaf is offered and the arrival is trimmed
# by the delay buffer ahead of the gate, which keeps the pin's slew within the register tree's.
set sram_gate_leaf_buffers {BUFx12_ASAP7_75t_L}
# The line registers stand against the write pins, so their data reach the macro sooner than in
# wgacc_lp, where the store was clocked 43 to 44 ps early. At 34.6 ps early the store took 242 hold
# buffers against wgacc_lp's 113, so it is clocked about 48 ps early.
set sram_gate_offset -48
